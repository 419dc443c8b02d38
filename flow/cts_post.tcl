# Clock tree completion and timing repair

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set max_fanout 8

# Loads of a net against the fanout limit. A macro input counts twice, since flow/sram_diodes.tcl
# puts an antenna diode on its net after the tree is built, and a leaf must keep room for it.
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr count
    if {[[[$iterm getInst] getMaster] isBlock]} { incr count }
  }
  return $count
}

proc is_buffer {inst} { return [string match sg13g2_buf_* [[$inst getMaster] getName]] }

# Clock root of a net: follow the drivers back through the tree's buffers and inverters
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} { return $net }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
    set net [$input getNet]
  }
}

proc distance_um {iterm net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 1e6 }
  set a [$iterm getBBox]
  set b [[$driver getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax])) / 2.0 / $dbu}]
}

# Leaves of the built tree: clock nets driven by a tree buffer
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
  lappend leaves $net
}

# Hang each SRAM clock pin on a leaf that clocks the macro's read registers, where that leaf has
# room for the pin and its diode. Where none has, the pin gets a leaf of its own: a new buffer on
# the parent net of the read register leaf nearest the pin, beside that leaf's buffer, so that the
# macro keeps its read registers' arrival and no register leaves the leaf that the tree gave it.
# In run rel13e the pins filled their leaves to the limit, and the diodes then moved 16 registers
# to other leaves, one of them 238 um away. A pin whose macro drives no register goes on the
# nearest leaf of its root with room.
set hung 0
set own_leaves {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  set inst [$iterm getInst]
  set root [clock_root [$block findNet $root_name]]
  set preferred {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      dict set preferred [[$clock_pin getNet] getName] 1
    }
  }
  set best ""
  set nearest_read ""
  foreach net [concat $leaves [dict keys $own_leaves]] {
    if {[clock_root $net] ne $root} continue
    set read [expr {[dict exists $preferred [$net getName]] ||
      ([dict exists $own_leaves $net] && [dict get $own_leaves $net] eq $inst)}]
    set distance [distance_um $iterm $net]
    if {$read && ![dict exists $own_leaves $net] && ($nearest_read eq "" || $distance < [lindex $nearest_read 0])} {
      set nearest_read [list $distance $net]
    }
    if {[load_count $net] > $max_fanout - 2} continue
    if {[dict size $preferred] && !$read} continue
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  if {$best ne ""} {
    set leaf [lindex $best 1]
    set how [expr {[dict exists $own_leaves $leaf] ? "its macro's own leaf" :
      [dict size $preferred] ? "read register leaf" : "nearest leaf"}]
  } elseif {$nearest_read ne ""} {
    set sibling [lindex $nearest_read 1]
    set driver [[$sibling getFirstOutput] getInst]
    set parent [[$driver findITerm A] getNet]
    if {[load_count $parent] >= $max_fanout} {
      utl::error FLW 943 "no room on [$parent getName] for a leaf of [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set index [dict size $own_leaves]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_sram_$index]
    set leaf [odb::dbNet_create $block clknet_sram_$index]
    $leaf setSigType CLOCK
    odb::dbITerm_connect [$buffer findITerm A] $parent
    odb::dbITerm_connect [$buffer findITerm X] $leaf
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    dict set own_leaves $leaf $inst
    set how "leaf of its own beside [$driver getName]"
  } else {
    utl::error FLW 941 "no leaf of $root_name with room for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  odb::dbITerm_connect $iterm $leaf
  puts [format "Clock: %s/%s on %s (%s, %.0f um from its buffer)" [$inst getName] [[$iterm getMTerm] getName] \
    [$leaf getName] $how [distance_um $iterm $leaf]]
  incr hung
}
puts "Clock: $hung SRAM clock pins hung on the register tree, [dict size $own_leaves] on leaves of their own"

# Size each leaf buffer of the tree to its load. The tree builder uses sg13g2_buf_16 at every
# level, and a leaf drives seven flip-flops within 50 um, about 30 fF, which a buffer of a
# quarter the size drives with a clean edge. Internal and input power of the leaves was about
# a third of the tree's. The load is counted as 3 fF a pin and 0.2 fF a micron of the net's
# half perimeter.
set sized {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set net [$output getNet]
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} { set leaf 0 }
  }
  if {!$leaf} continue
  set box [$net getTermBBox]
  set load_ff [expr {3.0 * [load_count $net] + 0.2 * ([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
  if {$load_ff < 45} {
    set size sg13g2_buf_4
  } elseif {$load_ff < 90} {
    set size sg13g2_buf_8
  } else {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $size]
  dict incr sized $size
}
foreach size {sg13g2_buf_4 sg13g2_buf_8} {
  if {![dict exists $sized $size]} { dict set sized $size 0 }
}
puts "Clock: leaf buffers sized to their load: [dict get $sized sg13g2_buf_4] to sg13g2_buf_4, [dict get $sized sg13g2_buf_8] to sg13g2_buf_8"

# Put the registers that the tree builder hung on a net a level short of the leaves, among its
# buffers, behind one more buffer. Dummy loads, gates and muxes stay where the tree put them. They arrived 0.12 ns ahead of the rest at global route, at
# the bottom of the clock window.
proc buffer_depth {net} {
  set depth 0
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer [$driver getInst]]} {
    incr depth
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $depth
}
set pix_net [lindex [pad_core_net pix_clk] 0]
set shallow {}
set deepest 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![is_buffer $inst]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [string match *clock_band* [$net getName]] || [clock_root $net] ne $pix_net} continue
  set buffers 0
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
      lappend others $iterm
    }
  }
  set depth [buffer_depth $net]
  if {$buffers == 0} { set deepest [expr {max($deepest, $depth)}] }
  if {$buffers > 0 && [llength $others] > 0} { dict set shallow [$net getName] [list $depth $others] }
}
set deepened 0
set index 0
dict for {name entry} $shallow {
  lassign $entry depth loads
  if {$depth >= $deepest} continue
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_deeper_$index]
  set output [odb::dbNet_create $block clknet_deeper_$index]
  incr index
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    odb::dbITerm_connect $iterm $output
  }
  odb::dbITerm_connect [$buffer findITerm A] $net
  odb::dbITerm_connect [$buffer findITerm X] $output
  set box [$driver getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr deepened [llength $loads]
}
global_connect
puts "Clock: $deepened sinks on nets short of the leaves ($deepest buffers deep) put behind one more buffer"

# Check that the forwarded clock chain came through whole
foreach inst [lrange $::forward_chain 1 end] {
  if {![$inst isDoNotTouch]} { utl::error FLW 942 "[$inst getName] lost its keep" }
}

# Time the built tree: read the constraints again, now with propagated clocks and the forwarded
# clock's real latency in place of the estimate that the placement constraints give it
set ::clock_tree_built 1
source $::env(SATUNA_SDC)
unset_clock_latency -source [get_clocks res_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of a pin's rising edge at a corner (the slow one unless named), in ns
proc arrival_ns {iterm clock {corner slow}} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} { return "" }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} { return "" }
  return [expr {[dict get $times $clock $corner] * 1e9}]
}

proc mean_arrival {iterms clock} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set time [arrival_ns $iterm $clock]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Register clock pins below a net, through buffers and inverters
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# The pixel clock tree: its nets, whether each reaches a register or SRAM, and the sinks that
# are neither a register nor an SRAM
set pix_root [lindex [pad_core_net pix_clk] 0]
set tree_nets {}
set special {}
set nets [list $pix_root]
while {[llength $nets]} {
  set nets [lassign $nets net]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    } elseif {$master eq "sg13g2_slgcp_1" || [string match sg13g2_mux2_* $master]} {
      lappend special $iterm
    }
  }
}
set serving {}
foreach net [lreverse $tree_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [dict exists $serving [$output getName]]} { dict set serving [$net getName] 1 }
    } elseif {$iterm ni $special} {
      dict set serving [$net getName] 1
    }
  }
}

# Mean arrival over the pixel clock registers, and the arrival at the driver of each tree net
# that reaches registers
lassign [::clock_arrival::measure pix_clk] name pins means
set mean [expr {[dict get $means slow] * 1e9}]
set candidates {}
foreach net $tree_nets {
  if {![dict exists $serving [$net getName]] || [$net getFirstOutput] eq "NULL"} continue
  if {![is_buffer [[$net getFirstOutput] getInst]]} continue
  set time [arrival_ns [$net getFirstOutput] pix_clk]
  if {$time ne ""} { lappend candidates [list $net $time] }
}
puts [format "Clock: pix_clk registers arrive at %.3f ns on average (slow)" $mean]

# Hang the band's tap on the register tree ahead of the mean: only nets whose driver lies west
# of the second SRAM row or north of it qualify, since a wire from behind the row to the tap is
# routed round the row's end. Tree buffers then delay the tap, one at a time, so that the band
# follows the tree at every corner, until the band's registers arrive 0.1 ns after the mean of
# the others. Paths into the band from south of the row run round its ends (1.3 ns of
# repeaters on the worst), while paths out of the band had over 0.9 ns to spare at global route.
set band_lead 0.1
set tap_input [$::band_tap findITerm A]
set band_nets {}
set nets [list [[$::band_tap findITerm X] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  dict set band_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![is_buffer [$iterm getInst]]} continue
    set output [[$iterm getInst] findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
  }
}
set band_registers [registers_below [[$::band_tap findITerm X] getNet]]
set band_pins {}
foreach iterm $band_registers { dict set band_pins $iterm 1 }
set other_registers {}
foreach iterm [registers_below $pix_root] {
  if {![dict exists $band_pins $iterm]} { lappend other_registers $iterm }
}
set others_mean [mean_arrival $other_registers pix_clk]
set band_mean [mean_arrival $band_registers pix_clk]
set tap_now [arrival_ns $tap_input pix_clk]
set target [expr {$tap_now + $others_mean + $band_lead - $band_mean}]
lassign $::band_row row_x0 row_y1
set dbu [$block getDbUnitsPerMicron]
set best ""
foreach candidate $candidates {
  lassign $candidate net time
  if {[dict exists $band_nets [$net getName]] || [load_count $net] >= $max_fanout || $time > $target} continue
  set box [[[$net getFirstOutput] getInst] getBBox]
  if {[$box xMax] > $row_x0 && [$box yMax] < $row_y1} continue
  set cost [expr {$target - $time + 0.001 * [distance_um $tap_input $net]}]
  if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $time] }
}
if {$best eq ""} { utl::error FLW 952 "no net of the register tree for clock_band_tap" }
lassign $best cost net time
$tap_input disconnect
odb::dbITerm_connect $tap_input $net
puts [format "Clock: clock_band_tap/A moved from %.3f to %s at %.3f ns, %.0f um away, for %d band registers (target %.3f ns)" \
  $tap_now [$net getName] $time [distance_um $tap_input $net] [llength $band_registers] $target]
estimate_parasitics -placement
sta::worst_slack_cmd max
set box [$::band_tap getBBox]
set stage 0
set step 0.1
while {1} {
  set others_mean [mean_arrival $other_registers pix_clk]
  set band_mean [mean_arrival $band_registers pix_clk]
  puts [format "Clock: band registers at %.3f ns, the others at %.3f ns, after %d delay buffers (slow)" $band_mean $others_mean $stage]
  if {$stage == 0 && $band_mean - $others_mean - $band_lead > 0.1} {
    utl::error FLW 954 [format "the band's registers arrive %.3f ns after the mean on the tap's net" [expr {$band_mean - $others_mean}]]
  }
  if {$others_mean + $band_lead - $band_mean < $step / 2} break
  if {$stage >= 8} { utl::error FLW 953 "the band's registers stay early after $stage delay buffers" }
  set before $band_mean
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$tap_input getNet] getName]] \
    -load_pins [get_pins clock_band_tap/A] -buffer_name clock_band_delay_$stage \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
sta::worst_slack_cmd max
  set step [expr {[mean_arrival $band_registers pix_clk] - $before}]
  incr stage
}
global_connect
lassign [::clock_arrival::measure pix_clk] name pins means
set mean [expr {[dict get $means slow] * 1e9}]
set candidates [lmap candidate $candidates {
  lassign $candidate net
  if {[dict exists $band_nets [$net getName]]} continue
  list $net [arrival_ns [$net getFirstOutput] pix_clk]
}]
# Their names, since buffers that are left without loads are removed below
set candidate_names [lmap candidate $candidates { [lindex $candidate 0] getName }]

# A sink that reaches its tree net only over a long wire takes the net through a buffer of its
# own beside the net's driver, so that the long wire and any antenna diodes on it load that
# buffer alone. In run c3 two of the result bus registers' clock inverters (sg13g2_inv_1) hung
# on a tree net 700 um away; detailed routing put 11 antenna diodes on that net, sign-off
# counted them against the fanout limit of 8, and the ECO's split of the net put one more
# buffer (0.214 ns at the slow corner) ahead of 605 registers and of the forwarded clock's
# gate. From the tree net's driver to the sink, a private buffer (sg13g2_buf_8) and its wire of
# d um took 0.124 + 1.04e-4 d + 8.6e-8 d^2 ns at the slow corner and 0.0506 + 4.33e-5 d +
# 8.7e-8 d^2 ns at the fast one (within 5 ps), in single-corner timing of the tree stage from run
# c3's placement (12 buffers, 183 to 1,150 um). The wire's share does not scale with the corner:
# a sink 1,150 um away saw a slow-to-fast ratio of 1.65, one 183 um away 2.35.
set ::far_um 150
set ::far_max_um 1200
set ::private_delay {slow {0.124 1.04e-4 8.6e-8} fast {0.0506 4.33e-5 8.7e-8}}
set ::private_count 0
proc hang_sink {iterm net} {
  set block [ord::get_db_block]
  set far [expr {[distance_um $iterm $net] > $::far_um}]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  if {!$far} {
    odb::dbITerm_connect $iterm $net
    return ""
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_private_$::private_count]
  set output [odb::dbNet_create $block clknet_private_$::private_count]
  incr ::private_count
  $output setSigType CLOCK
  odb::dbITerm_connect [$buffer findITerm A] $net
  odb::dbITerm_connect [$buffer findITerm X] $output
  odb::dbITerm_connect $iterm $output
  set box [[[$net getFirstOutput] getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Take a sink off its private buffer, if it has one, and remove the buffer
proc unhang_sink {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  set driver [$net getFirstOutput]
  $iterm disconnect
  if {$driver eq "NULL" || ![string match clock_private_* [[$driver getInst] getName]]} return
  if {[load_count $net] > 0} return
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
}

# Arrival that a sink would see on a tree net: the net's own, and a private buffer's if far
proc arrival_for {iterm net time {corner slow}} {
  set distance [distance_um $iterm $net]
  if {$distance <= $::far_um} { return $time }
  lassign [dict get $::private_delay $corner] base linear square
  return [expr {$time + $base + $linear * $distance + $square * $distance * $distance}]
}

# Result bus registers, found back from the pads through buffers
set result_clocks {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(res_data\[\d\]|res_valid|res_kind)$} [$bterm getName]]} continue
  set net [lindex [pad_core_net [$bterm getName]] 0]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[$inst findITerm Q] ne "NULL"} { lappend result_clocks [$inst findITerm CLK]; break }
    if {![is_buffer $inst]} break
    set net [[$inst findITerm A] getNet]
  }
}

# Move the result bus registers' clock inverters up the register tree, so that their falling
# edge reaches them at the mean arrival. The clock pad passes the falling edge 0.6 ns later than
# the rising one at the slow corner, and on a leaf these registers were 1.3 ns behind the mean,
# over the port registers' skew limit of 0.5 ns. The forwarded clock's gate follows them below.
set inverters {}
foreach clock_pin $result_clocks {
  set net [$clock_pin getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      if {$inst ni $inverters} { lappend inverters $inst }
      break
    }
    if {![is_buffer $inst]} break
    set net [[$inst findITerm A] getNet]
  }
}
if {[llength $inverters] == 0} { utl::error FLW 947 "no clock inverter ahead of the result bus registers" }
# Each inverter is placed for its own register, so that the ten registers arrive together: the
# result bus's window at the pins narrows by their spread. Up to three passes, each correcting
# what the one before missed (the long wire's slew slows the inverter too).
foreach pass {1 2 3} {
  set lates {}
  foreach inverter $inverters {
    set registers [registers_below [[$inverter findITerm Y] getNet]]
    dict set lates $inverter [expr {[mean_arrival $registers pix_clk] - $mean}]
  }
  set worst [tcl::mathfunc::max {*}[lmap late [dict values $lates] { expr {abs($late)} }]]
  if {$pass > 1 && $worst < 0.03} break
  set times {}
  foreach name $candidate_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set time [arrival_ns [$net getFirstOutput] pix_clk]
    if {$time ne ""} { dict set times $name $time }
  }
  foreach inverter $inverters {
    set late [dict get $lates $inverter]
    if {abs($late) < 0.03} continue
    set input [$inverter findITerm A]
    set now [arrival_ns $input pix_clk]
    set target [expr {$now - $late}]
    # The tree net that the inverter hangs on now stays a candidate even when full, since the
    # move frees its place
    set tap_net [$input getNet]
    set tap_driver [[$tap_net getFirstOutput] getInst]
    if {[string match clock_private_* [$tap_driver getName]]} { set tap_net [[$tap_driver findITerm A] getNet] }
    set best ""
    dict for {name time} $times {
      set net [$block findNet $name]
      if {$net eq "NULL" || [distance_um $input $net] > $::far_max_um} continue
      if {$net ne $tap_net && [load_count $net] >= $max_fanout} continue
      set cost [expr {abs([arrival_for $input $net $time] - $target) + 0.0001 * [distance_um $input $net]}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $time] }
    }
    if {$best eq ""} { utl::error FLW 948 "no net of the register tree for [$inverter getName]" }
    lassign $best cost net time
    if {$net eq $tap_net && $pass > 1} continue
    set distance [distance_um $input $net]
    unhang_sink $input
    set buffer [hang_sink $input $net]
    puts [format "Clock: pass %d, %s/A moved from %.3f to a net at %.3f ns, %.0f um away%s, for its register %.3f ns behind the mean" \
      $pass [$inverter getName] $now $time $distance [expr {$buffer eq "" ? "" : " through [$buffer getName]"}] $late]
  }
  global_connect
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals [lmap iterm $result_clocks { arrival_ns $iterm pix_clk }]
  puts [format "Clock: result bus registers now at %.3f to %.3f ns, mean %.3f ns (slow)" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
}

# Measure the private buffers' delay at both corners, for the forwarded clock's gate below
set measured {}
foreach inst [$block getInsts] {
  if {![string match clock_private_* [$inst getName]]} continue
  foreach corner {slow fast} {
    set in [arrival_ns [$inst findITerm A] pix_clk $corner]
    set out [arrival_ns [$inst findITerm X] pix_clk $corner]
    if {$in ne "" && $out ne ""} { dict lappend measured $corner [expr {$out - $in}] }
  }
}
foreach corner {slow fast} {
  set values [expr {[dict exists $measured $corner] ? [dict get $measured $corner] : {}}]
  puts [format "Clock: %d private buffers at the %s corner, %s ns" [llength $values] $corner \
    [join [lmap value $values { format %.3f $value }] " "]]
}

# Lead of the forwarded clock's gate tap over the result bus registers, in this session's
# arrivals, with one delay cell ahead of the gate. The window at the pins narrows with the pad's
# fall delay, 0.6 ns over its rise at the slow corner and 0.25 ns at the fast one; this lead put
# about 0.2 ns of slack on both sides of the window at both corners in single-corner timing of
# the built tree, where the registers' own tap with two delay cells missed hold by 0.66 ns
set ::forward_gate_lead 0.3

# Move the clock gates, the forwarded clock's gate and the test clock input of the SPI clock
# mux off the shallow tree that the tree builder gives them, up to 1.2 ns ahead of the registers,
# onto the register tree net whose arrival puts their registers (for the forwarded clock, the
# result bus registers) at the mean. A far net costs 0.5 ps a micron for the wire to the pin.
set forward_gate [lindex $::forward_chain 0]
foreach iterm $special {
  set inst [$iterm getInst]
  set now [arrival_ns $iterm pix_clk]
  if {$inst eq $forward_gate} {
    set target [expr {[mean_arrival $result_clocks pix_clk] - $::forward_gate_lead}]
    set what "result bus registers, less the gate's lead"
  } elseif {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    set below [registers_below [[$inst findITerm X] getNet]]
    set spi_mean [mean_arrival $below spi_clk]
    set spi_mux [arrival_ns [$inst findITerm A0] spi_clk]
    set target [expr {$spi_mean eq "" || $spi_mux eq "" ? "" : $mean - ($spi_mean - $spi_mux)}]
    set what "SPI registers in test mode"
  } else {
    set below [registers_below [[$inst findITerm GCLK] getNet]]
    set target [expr {$mean - ([mean_arrival $below pix_clk] - $now)}]
    set what "[llength $below] gated registers"
  }
  if {$target eq "" || $now eq ""} { utl::error FLW 944 "no clock arrival for [$inst getName] or its registers" }
  set best ""
  foreach candidate $candidates {
    lassign $candidate net time
    if {[load_count $net] >= $max_fanout} continue
    set cost [expr {abs([arrival_for $iterm $net $time] - $target) + 0.0001 * [distance_um $iterm $net]}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $time] }
  }
  if {$best eq ""} { utl::error FLW 943 "no net of the register tree for [$inst getName]" }
  lassign $best cost net time
  set distance [distance_um $iterm $net]
  set buffer [hang_sink $iterm $net]
  puts [format "Clock: %s/%s moved from %.3f to a net at %.3f ns, %.0f um away%s, for %s (target %.3f ns)" \
    [$inst getName] [[$iterm getMTerm] getName] $now $time $distance \
    [expr {$buffer eq "" ? "" : " through [$buffer getName]"}] $what $target]
}
global_connect

# Remove the tree buffers that drive nothing now
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || ![is_buffer $inst]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [load_count $output] > 0} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      incr removed
      set again 1
    }
  }
  return $removed
}
puts "Clock: [remove_idle_buffers] tree buffers left without loads removed"
estimate_parasitics -placement

# Delay the forwarded clock's gate by one more delay cell, whose slow-to-fast ratio (2.5) is
# closer than the tree buffers' (1.9) to that of the window's other side
set gate_pin [$forward_gate findITerm CLK]
set box [$forward_gate getBBox]
set dbu [$block getDbUnitsPerMicron]
foreach stage {0} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [[$gate_pin getNet] getName]] \
    -load_pins [get_pins "[$forward_gate getName]/CLK"] -buffer_name forward_gate_delay_$stage \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
# Tie the new cells to the supplies before keeping them: global_connect skips kept cells
global_connect
set pin $gate_pin
foreach stage {0} {
  set inst [[[$pin getNet] getFirstOutput] getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_dlygate4sd3_1"} {
    utl::error FLW 946 "no delay cell ahead of the forwarded clock's gate"
  }
  $inst setDoNotTouch 1
  set pin [$inst findITerm A]
}
puts "Clock: one delay cell ahead of the forwarded clock's gate"
estimate_parasitics -placement

# Place the forwarded clock's tap by the result bus slack itself. This session holds both corners,
# and a generated clock's latency then mixes them, so the slack at the result pins comes from
# flow/check_forward.tcl run on this database one corner a session, as sign-off times it. A tap
# that moves the delay cell's input by ds (slow) and df (fast) moves setup by +ds and +df and hold
# by -ds and -df, with both read from this session's pix_clk arrivals, which are the corner's own.
# The tap that gives the largest smallest slack of the four is taken. The allowance is the mean
# move of each slack from this stage to sign-off in two runs. Release 1.0 (run rel1): setup
# 1.332 to 1.154 and hold 0.079 to 0.287 ns at the slow corner, setup 0.421 to 0.390 and hold
# 1.998 to 2.123 ns at the fast one. Run c3, less the ECO's split of the gate's tree net (0.214
# ns on the gate's path at the slow corner, 0.093 ns at the fast one by the tree's ratio of
# 2.3): 0.985 to 1.060, 0.253 to 0.377, 0.270 to 0.335 and 2.103 to 2.160 ns. Global route
# reads the slow corner's hold 0.14 to 0.19 ns below sign-off in both runs.
set forward_allowance {setup_slow -0.052 hold_slow 0.166 setup_fast 0.017 hold_fast 0.091}
set ::forward_repo [file dirname [file dirname [file normalize [info script]]]]
set ::forward_pdk [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) :
  [file dirname [file dirname [file dirname [file dirname [file dirname [lindex $::env(ADDITIONAL_SLOW_LIBS) 0]]]]]]}]
set ::forward_openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]
proc forward_slacks {label} {
  set dir [file normalize [file join $::env(RESULTS_DIR) forward_tap]]
  file mkdir $dir
  set odb [file join $dir tree.odb]
  write_db $odb
  set jobs {}
  foreach corner {slow fast} {
    lappend jobs "CHECK_ODB=$odb CHECK_CORNER=$corner FLOW_HOME=$::env(FLOW_HOME) PDK_ROOT=$::forward_pdk\
      $::forward_openroad -threads 1 -exit -no_init flow/check_forward.tcl > $dir/${label}_$corner.log 2>&1 &"
  }
  exec sh -c "cd $::forward_repo && [join $jobs { }] wait"
  set slacks {}
  foreach corner {slow fast} {
    set file [open $dir/${label}_$corner.log]
    set text [read $file]
    close $file
    foreach side {setup hold} {
      if {![regexp "FIGURE result_${side}_slack_${corner}_ns (\\S+)" $text -> value]} {
        utl::error FLW 955 "no result bus $side slack at the $corner corner in $dir/${label}_$corner.log"
      }
      dict set slacks ${side}_$corner $value
    }
  }
  file delete $odb
  puts [format "Clock: result bus %s, setup / hold %.3f / %.3f ns slow, %.3f / %.3f ns fast (single corner)" $label \
    [dict get $slacks setup_slow] [dict get $slacks hold_slow] [dict get $slacks setup_fast] [dict get $slacks hold_fast]]
  return $slacks
}
proc forward_score {slacks ds df allowance} {
  return [tcl::mathfunc::min \
    [expr {[dict get $slacks setup_slow] + $ds + [dict get $allowance setup_slow]}] \
    [expr {[dict get $slacks hold_slow] - $ds + [dict get $allowance hold_slow]}] \
    [expr {[dict get $slacks setup_fast] + $df + [dict get $allowance setup_fast]}] \
    [expr {[dict get $slacks hold_fast] - $df + [dict get $allowance hold_fast]}]]
}
set delay_input [[[[$gate_pin getNet] getFirstOutput] getInst] findITerm A]
for {set round 0} {$round < 3} {incr round} {
  set slacks [forward_slacks tap$round]
  sta::worst_slack_cmd max
  # The tap net now, and its arrival by the same estimate as the candidates'
  set tap_net [$delay_input getNet]
  set tap_driver [[$tap_net getFirstOutput] getInst]
  if {[string match clock_private_* [$tap_driver getName]]} { set tap_net [[$tap_driver findITerm A] getNet] }
  foreach corner {slow fast} {
    set now_$corner [arrival_for $delay_input $tap_net [arrival_ns [$tap_net getFirstOutput] pix_clk $corner] $corner]
  }
  set here [forward_score $slacks 0 0 $forward_allowance]
  set best [list $here "" 0 0]
  foreach name $candidate_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq $tap_net || [load_count $net] >= $max_fanout || [distance_um $delay_input $net] > $::far_max_um} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set slow [arrival_ns $driver pix_clk slow]
    set fast [arrival_ns $driver pix_clk fast]
    if {$slow eq "" || $fast eq ""} continue
    set ds [expr {[arrival_for $delay_input $net $slow slow] - $now_slow}]
    set df [expr {[arrival_for $delay_input $net $fast fast] - $now_fast}]
    set score [forward_score $slacks $ds $df $forward_allowance]
    if {$score > [lindex $best 0] + 0.005} { set best [list $score $net $ds $df] }
  }
  lassign $best score net ds df
  if {$net eq ""} {
    puts [format "Clock: forwarded clock tap kept, smallest result bus slack %.3f ns with the allowance" $here]
    break
  }
  set delay_cell [$delay_input getInst]
  $delay_cell setDoNotTouch 0
  unhang_sink $delay_input
  set buffer [hang_sink $delay_input $net]
  $delay_cell setDoNotTouch 1
  global_connect
  puts [format "Clock: forwarded clock tap moved by %+.3f / %+.3f ns (slow / fast) to %s%s, smallest slack %.3f ns expected" \
    $ds $df [$net getName] [expr {$buffer eq "" ? "" : " through [$buffer getName]"}] $score]
  puts "Clock: [remove_idle_buffers] tree buffers left without loads removed"
  estimate_parasitics -placement
}
if {$round == 3} { set slacks [forward_slacks tap$round] }

puts "Clock: latency and skew before repair"
report_clock_skew -setup
report_clock_skew -hold
foreach iterm $special {
  set inst [$iterm getInst]
  if {$inst eq $forward_gate} {
    puts [format "Clock: forwarded clock gate at %.3f ns, result bus registers at %.3f ns" \
      [arrival_ns $iterm pix_clk] [mean_arrival $result_clocks pix_clk]]
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    puts [format "Clock: %s registers at %.3f ns" [$inst getName] \
      [mean_arrival [registers_below [[$inst findITerm GCLK] getNet]] pix_clk]]
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair hold in rounds of its own, then setup and hold at both corners, then legalize
source [file join [file dirname [info script]] cts_hold.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Clock: timing after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
