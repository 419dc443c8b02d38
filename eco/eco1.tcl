# ECO 1: frame cloud cover

package require json

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]

# Read both corners, the release's routed database and its constraints
define_corners slow fast
foreach corner {slow fast} {
  lassign [dict get $views $corner] cells pads srams
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $platform/lib/$pads.lib
  foreach lib [glob $sram_lib/RM_IHPSG13_1P_*_$srams.lib] { read_liberty -corner $corner $lib }
}
puts "eco1: reading $::env(ECO1_IN)"
read_db $::env(ECO1_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(ECO1_SDC)
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl
source flow/scan_cells.tcl

set file [open flow/config.mk]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach key {DONT_USE_CELLS FILL_CELLS} {
  if {![regexp -line "^export $key\\s*\\??=\\s*(.*)$" $text -> value]} { utl::error FLW 960 "no $key in flow/config.mk" }
  set setting($key) [string trim $value]
}
set_dont_use $setting(DONT_USE_CELLS)

set file [open $::env(ECO1_CONE)]
set cone [json::json2dict [read $file]]
close $file
puts "eco1: [dict size [dict get $cone gates]] gates and [dict size [dict get $cone added]] registers from $::env(ECO1_CONE)"

# Most loads a clock net may carry, the fanout limit of the kit's Liberty
set clock_limit [expr {[info exists ::env(ECO1_CLOCK_LIMIT)] ? $::env(ECO1_CLOCK_LIMIT) : 8}]

# Name in the database of a name in the gate netlist
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} { utl::error FLW 961 "no instance $name in the database" }
  return $inst
}

proc is_constant {net} {
  return [regexp {^1'[bh][01]$} $net]
}

# Record every net's pins and every cell's place and master
proc snapshot {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    dict set pins [$net getName] [lsort $names]
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return [list $pins $cells]
}

remove_fillers
lassign [snapshot] pins_before cells_before
source flow/fastroute.tcl
global_route -start_incremental

set release_cells [$block getInsts]

# Map the cone's boundary nets to the release's nets, at the same register or macro pin
set net_map {}
dict for {net driver} [dict get $cone boundary] {
  if {$driver eq "null" || $driver eq ""} {
    if {![is_constant $net]} { utl::error FLW 962 "cone net $net has no driver" }
    continue
  }
  lassign $driver name pin
  set iterm [[find_instance $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 963 "no net on $name/$pin in the database" }
  dict set net_map $net [$iterm getNet]
}
puts "eco1: [dict size $net_map] boundary nets found in the database"

# Give a cone net a database net of its own
set created_nets {}
proc cone_net {net} {
  global net_map created_nets block
  if {[dict exists $net_map $net]} { return [dict get $net_map $net] }
  set name [odb_name $net]
  if {[$block findNet $name] ne "NULL"} { set name "eco1.$name" }
  set db_net [odb::dbNet_create $block $name]
  dict set net_map $net $db_net
  dict set created_nets $net $db_net
  return $db_net
}

# Tie a constant input to a tie cell of its own
set ties 0
proc tie_net {value} {
  global block db ties
  set master [expr {[string index $value end] eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
  global new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco1.tie_$ties"]
  lappend new_cells $inst
  set net [odb::dbNet_create $block "eco1.tie_net_$ties"]
  odb::dbITerm_connect [$inst findITerm $pin] $net
  incr ties
  return $net
}

# Create the cone's gates
set new_cells {}
dict for {name gate} [dict get $cone gates] {
  set master [$db findMaster [dict get $gate master]]
  if {$master eq "NULL"} { utl::error FLW 964 "no master [dict get $gate master]" }
  set inst [odb::dbInst_create $block $master "eco1.$name"]
  lappend new_cells $inst
  dict for {pin net} [dict get $gate pins] {
    set db_net [expr {[is_constant $net] ? [tie_net $net] : [cone_net $net]}]
    odb::dbITerm_connect [$inst findITerm $pin] $db_net
  }
}

# Create the new registers as scan flops, on the scan enable of their reference register
set new_registers {}
dict for {name register} [dict get $cone added] {
  set synth_master [dict get $register master]
  if {![dict exists $::scan_twin $synth_master]} { utl::error FLW 965 "no scan twin of $synth_master" }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $::scan_twin $synth_master]] [odb_name $name]]
  lappend new_cells $inst
  lappend new_registers $inst
  set reference [find_instance [dict get $cone references $name]]
  odb::dbITerm_connect [$inst findITerm SCE] [[$reference findITerm SCE] getNet]
  dict for {pin net} [dict get $register pins] {
    if {$pin eq "CLK"} continue
    if {$pin eq "RESET_B"} {
      set reset [[$reference findITerm RESET_B] getNet]
      set driver [$reset getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set reset [tie_net 1'b1]
      }
      odb::dbITerm_connect [$inst findITerm RESET_B] $reset
      continue
    }
    set db_net [expr {[is_constant $net] ? [tie_net $net] : [cone_net $net]}]
    odb::dbITerm_connect [$inst findITerm $pin] $db_net
  }
}
puts "eco1: [llength $new_cells] cells created, $ties tie cells, [dict size $created_nets] nets"

# Move the changed macro inputs to the new cones
set changed_nets {}
foreach endpoint [dict get $cone endpoints] {
  lassign $endpoint name pin
  if {[dict exists $cone added $name]} continue
  set iterm [[find_instance $name] findITerm $pin]
  set old [$iterm getNet]
  set new_net [cone_net [dict get [dict get $cone endpoint_nets] "$name/$pin"]]
  $iterm disconnect
  odb::dbITerm_connect $iterm $new_net

  # Keep the macro input's antenna diode on the pin's net
  foreach other [$old getITerms] {
    if {![string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} continue
    $other disconnect
    odb::dbITerm_connect $other $new_net
  }
  lappend changed_nets $old
}

# Sweep the gates left without a load
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}
set swept {}
set queue $changed_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[has_load $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [regexp {sg13g2_s?df|sg13g2_dl[lh]} [$master getName]]} continue
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} { set dead 0 }
  }
  if {!$dead} continue
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { lappend queue $input }
  }
  lappend swept [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
}
set destroyed_nets 0
foreach net $changed_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr destroyed_nets
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr destroyed_nets
  }
}
puts "eco1: [llength $swept] gates swept, $destroyed_nets nets left empty and removed"
set created {}
foreach inst $new_cells { dict set created [$inst getName] 1 }
set release_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $created [$inst getName]]} { lappend release_cells $inst }
}
set file [open $::env(ECO1_SWEPT) w]
foreach entry [lsort -index 0 $swept] { puts $file [join $entry "\t"] }
close $file
set file [open $::env(ECO1_RELEASE_CELLS) w]
foreach inst $release_cells { puts $file "[$inst getName]\t[[$inst getMaster] getName]" }
close $file

# Give the new nets the netlist's names where the sweep freed them
foreach {net db_net} $created_nets {
  set name [odb_name $net]
  if {[$db_net getName] ne $name && [$block findNet $name] eq "NULL"} { $db_net rename $name }
}

# Place each new cell at the mean of its nets, a few passes from the fixed pins. A net counts
# once: a release net by its driver, since its new loads go behind a buffer of their own where
# they overload it, and a new net by the mean of its other placed pins. Nets of more than 16 pins
# (reset, scan enable) are left out: in run eco1b they pulled the cone 360 um off its registers.
proc pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
foreach inst $new_cells { dict set placed [$inst getName] 0 }
for {set pass 0} {$pass < 31} {incr pass} {

  # Take the wide nets too in the last pass, for a cell that joins no other
  set wide [expr {$pass == 30}]
  foreach inst $new_cells {
    if {$wide && [dict get $placed [$inst getName]]} continue
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 16 && !$wide} continue
      set points {}
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![dict exists $placed [[$driver getInst] getName]] && $driver ne $iterm} {
        lappend points [pin_place $driver]
      } else {
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          if {[dict exists $placed [$other_inst getName]] && ![dict get $placed [$other_inst getName]]} continue
          lappend points [pin_place $other]
        }
      }
      if {[llength $points] == 0} continue
      set px 0
      set py 0
      foreach point $points {
        set px [expr {$px + [lindex $point 0]}]
        set py [expr {$py + [lindex $point 1]}]
      }
      set sx [expr {$sx + $px / double([llength $points])}]
      set sy [expr {$sy + $py / double([llength $points])}]
      incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {round($sx / double($count))}] [expr {round($sy / double($count))}]
    dict set placed [$inst getName] 1
  }
}
set unplaced 0
foreach inst $new_cells {
  if {![dict get $placed [$inst getName]]} { incr unplaced }
  $inst setPlacementStatus PLACED
}
if {$unplaced > 0} { utl::error FLW 966 "$unplaced new cells joined no placed pin" }

# Legalize the new cells with every cell of the release locked, and any others given
proc legalize {release_cells held} {
  global cells_before
  set locked {}
  foreach inst [concat $release_cells $held] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set moved 0
  foreach inst $release_cells {
    if {[lrange [dict get $cells_before [$inst getName]] 0 1] ne [$inst getLocation]} { incr moved }
  }
  if {$moved > 0} { utl::error FLW 969 "$moved cells of the release moved in legalization" }
}

# Supplies, then the new gates and registers into free sites, ahead of the clock, which follows
# their legal places
global_connect
legalize $release_cells {}

proc clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  return $loads
}
set tree_nets {}
set queue [list [lindex [pad_core_net pix_clk] 0]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $tree_nets [$net getName]]} continue
  dict set tree_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isPad] || [regexp {sg13g2_s?df|sg13g2_dl} [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}

# Group the new registers by sevens within 80 um, nearest first, and give each group a leaf buffer of its own on
# the pix_clk net above the leaves with room nearest the group, so that the new registers sit as
# deep in the tree as the release's
set group_reach 80
set groups {}
set free $new_registers
while {[llength $free] > 0} {

  # Start each group at the register farthest from the others, so that no group spans two clusters
  set sx 0
  set sy 0
  foreach inst $free {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set mx [expr {$sx / double([llength $free])}]
  set my [expr {$sy / double([llength $free])}]
  set first ""
  set farthest -1
  foreach inst $free {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$distance > $farthest} {
      set farthest $distance
      set first $inst
    }
  }
  lassign [$first getLocation] fx fy
  set ranked {}
  foreach inst $free {
    lassign [$inst getLocation] x y
    lappend ranked [list $inst [expr {abs($x - $fx) + abs($y - $fy)}]]
  }
  set ranked [lsort -integer -index 1 $ranked]
  set group {}
  foreach entry [lrange $ranked 0 6] {
    if {[lindex $entry 1] <= $group_reach * $dbu} { lappend group [lindex $entry 0] }
  }
  lappend groups $group
  set rest {}
  foreach inst $free { if {$inst ni $group} { lappend rest $inst } }
  set free $rest
}
set parents {}
dict for {name net} $tree_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
  set leaf_master ""
  set places {}
  set only_leaves 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set output [$load findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match clknet_leaf_* [[$output getNet] getName]]} {
      if {![string match sg13g2_antenna* [[$load getMaster] getName]]} { set only_leaves 0 }
      continue
    }
    set leaf_master [[$load getMaster] getName]
    lappend places [$load getLocation]
  }
  if {!$only_leaves || $leaf_master eq ""} continue
  lappend parents [list $net $leaf_master $places]
}
puts "eco1: [llength $parents] pix_clk nets above the leaves"
set leaf_count 0
foreach group $groups {
  set sx 0
  set sy 0
  foreach inst $group {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $group]}]
  set cy [expr {$sy / [llength $group]}]
  set best ""
  set best_distance 0
  foreach parent $parents {
    lassign $parent net leaf_master places
    if {[clock_loads $net] >= $clock_limit} continue
    foreach place $places {
      set distance [expr {abs([lindex $place 0] - $cx) + abs([lindex $place 1] - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $parent
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { utl::error FLW 967 "no pix_clk net above the leaves with room for a leaf buffer" }
  lassign $best net leaf_master
  set buffer [odb::dbInst_create $block [$db findMaster $leaf_master] "eco1.clock_leaf_$leaf_count"]
  set leaf [odb::dbNet_create $block "eco1.clknet_leaf_$leaf_count"]
  $leaf setSigType CLOCK
  odb::dbITerm_connect [$buffer findITerm A] $net
  odb::dbITerm_connect [$buffer findITerm X] $leaf
  $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  foreach inst $group { odb::dbITerm_connect [$inst findITerm CLK] $leaf }
  set spread 0
  foreach inst $group {
    lassign [$inst getLocation] x y
    set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}]
  }
  puts [format "eco1: leaf buffer %s (%s) on %s for %d registers within %.0f um, %.0f um from a sibling, %d loads there" \
    [$buffer getName] $leaf_master [$net getName] [llength $group] [expr {$spread / double($dbu)}] \
    [expr {$best_distance / double($dbu)}] [clock_loads $net]]
  incr leaf_count
}

# Put each tie cell beside its register, then legalize the ties and the leaf buffers, with the
# new gates and registers held where they are
set held {}
foreach inst $new_cells {
  set name [$inst getName]
  if {[string match eco1.tie_* $name]} {
    set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]]
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] ne $inst} { $inst setLocation {*}[[$iterm getInst] getLocation] }
    }
    continue
  }
  if {![string match eco1.clock_leaf_* $name]} { lappend held $inst }
}
legalize $release_cells $held

# Stitch each new register into the chain after the nearest rising-edge scan flop of the release
set scan_masters [dict values $::scan_twin]
set scan_flops {}
foreach inst $release_cells {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set scd [$inst findITerm SCD]
  if {[$scd getNet] eq "NULL"} continue
  set clock [[$inst findITerm CLK] getNet]
  set driver [$clock getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]} continue
  set hop_next 0
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set hop_next 1 }
  }
  if {!$hop_next} continue
  lappend scan_flops [list $inst {*}[$inst getLocation]]
}
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach entry $scan_flops {
    lassign $entry flop fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set hop [[$best findITerm Q] getNet]
  set next ""
  foreach iterm [$hop getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $inst} { set next $iterm }
  }
  if {$next eq ""} { utl::error FLW 968 "[$best getName] drives no scan input" }
  $next disconnect
  odb::dbITerm_connect $next [[$inst findITerm Q] getNet]
  odb::dbITerm_connect [$inst findITerm SCD] $hop
  lappend scan_flops [list $inst $x $y]
  puts [format "eco1: %s stitched after %s (%.0f um), before %s" [$inst getName] [$best getName] \
    [expr {$best_distance / double($dbu)}] [[$next getInst] getName]]
}

# Trace both chains from their scan_in pads, through buffers and hold cells on the scan hops
proc scan_hop {net end} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $end} { return done }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend queue $output }
    }
  }
  return ""
}
foreach chain {0 1} {
  set net [lindex [pad_core_net "scan_in\[$chain\]"] 0]
  set end [lindex [pad_core_net "scan_out\[$chain\]"] 1]
  set flops 0
  while {1} {
    set hop [scan_hop $net $end]
    if {$hop eq "done"} break
    if {$hop eq ""} { utl::error FLW 975 "scan chain $chain ends at net [$net getName]" }
    incr flops
    if {$flops > 100000} { utl::error FLW 974 "scan chain $chain does not reach its scan_out pad" }
    set net [[$hop findITerm Q] getNet]
  }
  puts "Scan: chain $chain holds $flops flops"
}

# Repair the new logic at placement, with every cell and net of the release held
estimate_parasitics -placement
set new_names {}
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
proc is_new {inst} {
  global new_names
  return [dict exists $new_names [$inst getName]]
}
set new_endpoints {}
foreach inst $new_registers { lappend new_endpoints [sta::find_pin [$inst getName]/D] }
foreach endpoint [dict get $cone endpoints] {
  lassign $endpoint name pin
  if {![dict exists $cone added $name]} { lappend new_endpoints [sta::find_pin "$name/$pin"] }
}
proc new_path_slack {} {
  global new_endpoints
  return [get_property [lindex [find_timing_paths -to $new_endpoints -path_delay max] 0] slack]
}
puts [format "eco1: worst setup slack into the new logic at placement, as placed: %.3f ns" [new_path_slack]]

# Put the new loads of a release net behind a buffer of their own where they overload it or lie
# over 100 um from its driver, so that the release's driver keeps its load. The buffer hangs at
# the driver, or higher up the release's buffer tree where the net has no room for a ninth load,
# and repair below sizes the long net that it drives (run eco1c: a release buffer drove 314 fF
# to a split buffer placed among the new loads, and two split nets carried nine loads).
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [sta::redirect_string_end]
set overloaded {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  dict set overloaded [[$iterm getNet] getName] 1
}
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  return $loads
}
set isolated 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [is_new [$driver getInst]]} continue
  set new_loads {}
  set far 0
  lassign [pin_place $driver] dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_new [$iterm getInst]]} continue
    lappend new_loads $iterm
    lassign [pin_place $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > 100 * $dbu} { set far 1 }
  }
  if {[llength $new_loads] == 0} continue
  set loads [load_count $net]
  if {$loads <= 8 && !$far && ![dict exists $overloaded [$net getName]]} continue

  # Find the net to hang the buffer on
  set attach $net
  set release_loads [expr {$loads - [llength $new_loads]}]
  while {$release_loads + 1 > 8} {
    set source [[$attach getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$source getMaster] getName]]} {
      utl::error FLW 976 "no room for a buffer on [$net getName] or above it"
    }
    set attach [[$source findITerm A] getNet]
    set release_loads [load_count $attach]
  }
  set pins {}
  foreach iterm $new_loads { lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
  lassign [pin_place [$attach getFirstOutput]] x y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] -load_pins $pins \
    -buffer_name eco1.split -net_name eco1.split_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set inst [sta::sta_to_db_inst $buffer]
  if {$attach ne $net} {
    set input [$inst findITerm A]
    $input disconnect
    odb::dbITerm_connect $input $attach
  }
  lappend new_cells $inst
  dict set new_names [$inst getName] 1
  puts [format "eco1: %d new loads of %s (%d loads) behind %s on %s" [llength $new_loads] [$net getName] $loads [$inst getName] [$attach getName]]
  incr isolated
}

# Repair slew, capacitance and fanout on the new nets alone. The release's nets are held, and
# its cells stay free, since a new net may end on a release pin (a scan input) that repair
# puts behind a buffer; a release cell that changes its master stops the stage below.
set held_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_new [$driver getInst]]} continue
  if {[string match eco1.* [$net getName]] || [$net isDoNotTouch]} continue
  lappend held_nets $net
  $net setDoNotTouch 1
}
set count_before [llength [$block getInsts]]
# Give new nets over 200 um repeaters. In run eco1c two nets of 260 and 380 um on the count's
# path read 58 and 84 fF at placement and 103 and 142 fF routed, which cost 1.76 ns of setup.
# A limit of 100 um took 412 buffers, and 200 um takes the 31 longest of the 487 new nets.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 200
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && ![is_new $inst]} {
    lappend new_cells $inst
    dict set new_names [$inst getName] 1
  }
}
puts "eco1: repair_design added [expr {[llength [$block getInsts]] - $count_before}] buffers on the new nets"
puts [format "eco1: worst setup slack into the new logic after repair_design: %.3f ns" [new_path_slack]]

# Upsize the new cells along the paths into the new logic, one cell at a time while it gains
# slack, since repair_timing stops on the release's own worst path (run eco1a)
proc stronger_masters {master} {
  global db
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> base drive]} { return {} }
  set stronger {}
  foreach candidate {2 4 8 16} {
    if {$candidate <= $drive} continue
    set name ${base}_$candidate
    if {[$db findMaster $name] ne "NULL" && [llength [get_lib_cells -quiet */$name]] > 0} { lappend stronger $name }
  }
  return $stronger
}
proc upsize_new_paths {target} {
  global new_endpoints db
  set resized 0
  set done {}
  for {set round 0} {$round < 400} {incr round} {
    set worst ""
    foreach path [find_timing_paths -to $new_endpoints -path_delay max -slack_max $target -group_path_count 200 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {![dict exists $done $endpoint]} { set worst $path; break }
    }
    if {$worst eq ""} break
    set endpoint [get_property $worst endpoint]
    set slack [get_property $worst slack]
    set gained 0
    foreach point [get_property $worst points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {[llength $inst] != 1 || [$pin is_top_level_port]} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {![is_new $db_inst] || [[$db_inst getMaster] isBlock]} continue
      set master [[$db_inst getMaster] getName]
      foreach stronger [stronger_masters $master] {
        replace_cell $inst $stronger
        set new_slack [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
        if {$new_slack > $slack + 0.002} {
          set slack $new_slack
          set master $stronger
          set gained 1
          incr resized
        } else {
          replace_cell $inst $master
          break
        }
      }
    }
    if {!$gained} { dict set done [get_full_name $endpoint] 1 }
  }
  return $resized
}
set resized_new [upsize_new_paths 0.40]
puts "eco1: $resized_new new cells upsized"

# Give each new endpoint below 0.1 ns of hold a chain of delay cells at its pin, with the pin's
# antenna diodes behind it. A delay cell gives about 0.25 ns at the fast corner and up to 1 ns
# at the slow one, and the release's timing rounds would otherwise mend it with every cell free.
set delay_cells 0
foreach pin $new_endpoints {
  set paths [find_timing_paths -to $pin -path_delay min]
  if {[llength $paths] == 0} continue
  set slack [get_property [lindex $paths 0] slack]
  if {$slack >= 0.1} continue
  set cells [expr {int(ceil((0.1 - $slack) / 0.25))}]
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
  if {$setup < $cells * 1.0 + 0.4} {
    puts [format "eco1: %s left at %.3f ns hold, its setup slack %.3f ns can't carry %d delay cells" [get_full_name $pin] $slack $setup $cells]
    continue
  }
  for {set cell 0} {$cell < $cells} {incr cell} {
    set iterm [sta::sta_to_db_pin $pin]
    set loads [list $pin]
    foreach other [[$iterm getNet] getITerms] {
      if {[string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]} {
        lappend loads [sta::find_pin [[$other getInst] getName]/[[$other getMTerm] getName]]
      }
    }
    lassign [pin_place $iterm] x y
    set buffer [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [sta::find_net [[$iterm getNet] getName]] -load_pins $loads \
      -buffer_name eco1.hold -net_name eco1.hold_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set inst [sta::sta_to_db_inst $buffer]
    lappend new_cells $inst
    dict set new_names [$inst getName] 1
    incr delay_cells
  }
  puts [format "eco1: %s at %.3f ns hold, %d delay cells" [get_full_name $pin] $slack $cells]
}
puts "eco1: $delay_cells delay cells on the new endpoints' hold"
legalize $release_cells {}
estimate_parasitics -placement
puts [format "eco1: worst setup slack into the new logic at placement, repaired and legal: %.3f ns" [new_path_slack]]
report_checks -to $new_endpoints -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $::env(ECO1_REPORTS)/eco1_placement_setup.rpt
report_checks -to $new_endpoints -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 3 > $::env(ECO1_REPORTS)/eco1_placement_hold.rpt
puts [format "eco1: worst hold slack into the new logic at placement: %.3f ns" \
  [get_property [lindex [find_timing_paths -to $new_endpoints -path_delay min] 0] slack]]
foreach net $held_nets { $net setDoNotTouch 0 }
if {[info exists ::env(ECO1_STOP_AT_PLACEMENT)]} {
  write_db $::env(ECO1_OUT)
  puts "eco1: stopped at placement, wrote $::env(ECO1_OUT)"
  exit 0
}

# Stop where a pix_clk net shared by registers would need a split: the timing rounds split clock
# nets over the fanout limit under buffers of their own, which delayed part of the tree in run c3
proc check_clock_loads {when} {
  set crowded {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set loads [clock_loads $net]
    if {$loads > 8} { lappend crowded "[$net getName] ($loads loads)" }
  }
  if {[llength $crowded] > 0} {
    utl::error FLW 970 "clock nets over the fanout limit of 8 $when, which a timing round would split: [join $crowded {, }]"
  }
}
check_clock_loads "after placement"

# Drop the wiring of every net whose pins changed or moved, and route those again
lassign [snapshot] pins_after cells_after
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set touched $name 1 }
}
dict for {name cell} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} continue
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
set added 0
set resized 0
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} { incr added } elseif {[lindex [dict get $cells_before $name] 2] ne [lindex $cell 2]} { incr resized }
}
if {$resized > 0} { utl::error FLW 977 "$resized cells of the release changed their master" }
puts "eco1: $added cells added, [llength $swept] removed, $resized resized; [dict size $touched] nets touched, wiring of $dropped dropped"
global_route -end_incremental
detailed_route -output_drc $::env(ECO1_REPORTS)/eco1_route_drc.rpt -verbose 1
repair_antennas
detailed_route -output_drc $::env(ECO1_REPORTS)/eco1_route_drc.rpt -verbose 1

# Check the clock loads again, with the antenna diodes
check_clock_loads "after antenna repair"

# Fill the rows again and tie every new cell to the supplies
filler_placement $setting(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO1_OUT)
write_sdc $::env(ECO1_OUT_SDC)
puts "eco1: wrote $::env(ECO1_OUT)"
