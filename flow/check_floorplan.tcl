# Floorplan and scan check

set results build/flow/results/ihp-sg13g2/satuna/base
if {[info exists ::env(CHECK_ODB)]} { set odb $::env(CHECK_ODB) } else { set odb $results/3_3_place_gp.odb }
if {[info exists ::env(CHECK_CONFIG)]} { set config $::env(CHECK_CONFIG) } else { set config flow/config.mk }
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

proc micron {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

puts "Checking $odb against the floorplan targets"
read_db $odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]

# Settings of the flow
set settings {}
set file [open $config]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} { dict set settings $key [string trim $value] }
}
close $file

# Utilization: cells after scan and the macros over the core, at 53% within a margin for placement buffers
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master getType] in {COVER PAD PAD_SPACER} || [$master isCover]} continue
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
}
set utilization [expr {100.0 * ($cells + $macros) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
if {[dict get $settings CORE_UTILIZATION_TARGET] != 53} {
  fail "the flow sizes the core for [dict get $settings CORE_UTILIZATION_TARGET]%, not 53%"
}
if {$utilization < 50.0 || $utilization > 58.0} {
  fail [format "utilization %.1f%% lies outside 50 to 58%%" $utilization]
} else {
  puts [format "ok: utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cells $macros]
}

# Macros by instance name
set expected {
  parent_cloud  R0 north
  parent_shadow R0 north
  row_buf       R0 north
  feat_cloud    R0 north
  cloud_stat    R0 north
  feat_shadow   R0 north
  proj_table    MX second
  rec_fifo      MX second
  bt_lut        R0 south
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [lindex [split [$inst getName] .] end-1]
  dict set macro $name $inst
}
foreach {name orient row} $expected {
  if {![dict exists $macro $name]} { fail "no macro $name"; continue }
  set inst [dict get $macro $name]
  set box [$inst getBBox]
  dict set left $name [micron [$box xMin]]
  dict set right $name [micron [$box xMax]]
  dict set bottom $name [micron [$box yMin]]
  dict set top $name [micron [$box yMax]]
  if {[$inst getOrient] ne $orient} { fail "$name is [$inst getOrient], not $orient" }

  # Pin side: the signal pins lie along one edge, facing the logic
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    lappend pin_y [micron [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
  set middle [expr {([micron [$box yMin]] + [micron [$box yMax]]) / 2.0}]
  set side [expr {[tcl::mathfunc::max {*}$pin_y] < $middle ? "down" : "up"}]
  set wanted [expr {$row eq "second" ? "up" : "down"}]
  if {$side ne $wanted} { fail "$name has its pins $side, not $wanted" }
}

# North row along the north edge, in order, about 60 um from the west and east edges
set north {parent_cloud parent_shadow row_buf feat_cloud cloud_stat feat_shadow}
foreach name $north {
  if {[dict get $top $name] < $core_y1 - 10.0} { fail "$name is not along the north core edge" }
}
foreach name [lrange $north 0 end-1] next [lrange $north 1 end] {
  if {[dict get $left $next] <= [dict get $right $name]} { fail "$next is not east of $name" }
}
set west_margin [expr {[dict get $left parent_cloud] - $core_x0}]
set east_margin [expr {$core_x1 - [dict get $right feat_shadow]}]
foreach margin [list $west_margin $east_margin] {
  if {$margin < 50.0 || $margin > 70.0} { fail [format "north row margin %.1f um, not about 60" $margin] }
}

# Keep-outs: the gaps of the north row are blocked, channel and south band keep their height
foreach name [lrange $north 0 end-1] next [lrange $north 1 end] {
  set gap_x [expr {([dict get $right $name] + [dict get $left $next]) / 2.0}]
  set blocked 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[micron [$b xMin]] <= $gap_x && $gap_x <= [micron [$b xMax]] && [micron [$b yMax]] >= [dict get $top $name] - 1.0} { set blocked 1 }
  }
  if {!$blocked} { fail "the gap between $name and $next is not blocked" }
}
set channel [expr {[dict get $bottom row_buf] - [dict get $top proj_table]}]
if {abs($channel - 190.0) > 10.0} { fail [format "labeling channel %.1f um, not about 190" $channel] }
if {[dict get $left proj_table] > [dict get $right cloud_stat] || [dict get $right proj_table] < [dict get $left feat_shadow]} {
  fail "proj_table is not under cloud_stat and feat_shadow"
}
if {[dict get $left rec_fifo] < [dict get $right proj_table]} { fail "rec_fifo is not east of proj_table" }
set band [expr {[dict get $bottom proj_table] - $core_y0}]
if {$band < 320.0} { fail [format "south band %.1f um, under 330" $band] }
if {[dict get $top bt_lut] > $core_y0 + 335.0} { fail "bt_lut is not in the south band" }
set halo 5.0
set crossed 0
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach name [dict keys $macro] {
    set m [[dict get $macro $name] getBBox]
    if {[micron [$r xMax]] > [micron [$m xMin]] - $halo + 0.01 && [micron [$r xMin]] < [micron [$m xMax]] + $halo - 0.01 &&
        [micron [$r yMax]] > [micron [$m yMin]] - $halo + 0.01 && [micron [$r yMin]] < [micron [$m yMax]] + $halo - 0.01} {
      incr crossed
    }
  }
}
if {$crossed} { fail "$crossed rows reach into a macro or its halo of $halo um" }
puts "ok: macro rows, orientation, pin sides and keep-outs checked"

# Band above the second row: its registers get a tree of their own at the tree stage, whose
# tap stands 20 um west of proj_table in the middle of the channel, on free rows
set before $failures
set tap_x [expr {[dict get $left proj_table] - 20.0}]
set tap_y [expr {([dict get $top proj_table] + [dict get $bottom row_buf]) / 2.0}]
foreach name [dict keys $macro] {
  set m [[dict get $macro $name] getBBox]
  if {$tap_x > [micron [$m xMin]] - 5.0 && $tap_x < [micron [$m xMax]] + 5.0 && $tap_y > [micron [$m yMin]] - 5.0 && $tap_y < [micron [$m yMax]] + 5.0} {
    fail [format "the band's tap place (%.1f, %.1f) um lies in %s" $tap_x $tap_y $name]
  }
}
foreach blockage [$block getBlockages] {
  set b [$blockage getBBox]
  if {$tap_x >= [micron [$b xMin]] && $tap_x <= [micron [$b xMax]] && $tap_y >= [micron [$b yMin]] && $tap_y <= [micron [$b yMax]]} {
    fail [format "the band's tap place (%.1f, %.1f) um lies in a placement blockage" $tap_x $tap_y]
  }
}
set on_row 0
foreach row [$block getRows] {
  set r [$row getBBox]
  if {$tap_x >= [micron [$r xMin]] && $tap_x <= [micron [$r xMax]] && $tap_y >= [micron [$r yMin]] && $tap_y <= [micron [$r yMax]]} { set on_row 1 }
}
if {!$on_row} { fail [format "no row under the band's tap place (%.1f, %.1f) um" $tap_x $tap_y] }
set pix_net ""
set pix_pad [$block findBTerm pix_clk]
if {$pix_pad ne "NULL"} {
  foreach iterm [[$pix_pad getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm p2c]
    if {$core_pin ne "NULL"} { set pix_net [$core_pin getNet] }
  }
}
if {$pix_net eq "" || $pix_net eq "NULL"} { fail "no core net on the pix_clk pad" }
set band_registers 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm Q] eq "NULL" || [$clock_pin getNet] ne $pix_net} continue
  set b [$inst getBBox]
  if {[micron [$b xMin]] >= [dict get $left proj_table] && [micron [$b yMin]] >= [dict get $top proj_table] &&
      [micron [$b yMax]] <= [dict get $bottom row_buf]} { incr band_registers }
}
if {$band_registers < 500 || $band_registers > 1500} {
  fail "$band_registers registers in the band above the second row, outside 500 to 1500"
}
if {$failures == $before} {
  puts [format "ok: band above the second row holds %d registers, tap place (%.1f, %.1f) um free" $band_registers $tap_x $tap_y]
}

# Pad order on each edge
set pads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad] || ![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
  set name [string map {\\ {}} [$inst getName]]
  set die [$block getDieArea]
  set distance [dict create south $y north [expr {[micron [$die yMax]] - $y}] west $x east [expr {[micron [$die xMax]] - $x}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  dict lappend pads $edge [list $name [expr {$edge in {south north} ? $x : $y}]]
}
set order {
  south {pad_iovss_south0 pad_smp_frame pad_smp_line pad_smp_valid
    smp_data_pads[0].pad smp_data_pads[1].pad smp_data_pads[2].pad smp_data_pads[3].pad
    smp_data_pads[4].pad smp_data_pads[5].pad smp_data_pads[6].pad smp_data_pads[7].pad
    smp_data_pads[8].pad smp_data_pads[9].pad smp_data_pads[10].pad smp_data_pads[11].pad
    pad_pix_clk
    smp_data_pads[12].pad smp_data_pads[13].pad smp_data_pads[14].pad smp_data_pads[15].pad
    smp_data_pads[16].pad smp_data_pads[17].pad smp_data_pads[18].pad smp_data_pads[19].pad
    smp_data_pads[20].pad smp_data_pads[21].pad smp_data_pads[22].pad smp_data_pads[23].pad
    pad_iovdd_south0 pad_rec_hold pad_iovss_south1 pad_res_valid pad_res_kind
    res_data_pads[0].pad res_data_pads[1].pad res_data_pads[2].pad res_data_pads[3].pad
    pad_res_clk
    res_data_pads[4].pad res_data_pads[5].pad res_data_pads[6].pad res_data_pads[7].pad
    pad_iovdd_south1}
  west {pad_vss_west0 pad_vdd_west0 pad_vss_west1 pad_vdd_west1 pad_rst_n pad_test_mode pad_scan_en
    scan_pads[0].pad_in scan_pads[1].pad_in pad_mbist_en pad_mbist_done pad_mbist_fail}
  east {pad_vss_east0 pad_vdd_east0 pad_vss_east1 pad_vdd_east1 pad_spi_sclk pad_spi_cs_n pad_spi_mosi
    pad_spi_miso scan_pads[0].pad_out scan_pads[1].pad_out}
  north {pad_vdd_north0 pad_vss_north0 pad_vdd_north1 pad_vss_north1}
}
dict for {edge names} $order {
  set found {}
  if {[dict exists $pads $edge]} {
    foreach entry [lsort -real -index 1 [dict get $pads $edge]] { lappend found [lindex $entry 0] }
  }
  if {$found ne [list {*}$names]} { fail "$edge pads out of order: $found" } else { puts "ok: [llength $found] pads on the $edge edge in order" }
}
set die_width [micron [[$block getDieArea] dx]]
foreach {name fraction} {pad_vdd_north0 0.3333 pad_vdd_north1 0.6667} {
  foreach entry [dict get $pads north] {
    if {[lindex $entry 0] eq $name && abs([lindex $entry 1] / $die_width - $fraction) > 0.05} { fail "$name is not at about $fraction of the width" }
  }
}

# Routing layers of signals: Metal1 to Metal5 in the settings and on the placed pins and wires
if {[dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} { fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER]" }
set fastroute [open [dict get $settings FASTROUTE_TCL]]
set text [read $fastroute]
close $fastroute
if {![regexp {set_routing_layers -signal Metal\d-Metal5\M} $text]} { fail "global routing is not held to Metal5" }
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > 5} { incr high }
  }
}
if {$high} { fail "$high signal wire shapes above Metal5" }
puts "ok: signals held to Metal1 to Metal5"

# Scan chains, once stitched: every flop but the first synchronizer stages and the spares is a scan
# flop, two balanced chains
source [file join [file dirname [info script]] scan_cells.tcl]
set scan_masters [dict values $::scan_twin]
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $::spare_pattern [$inst getName]]} continue
  if {$master in $scan_masters} {
    dict set scan_flops [$inst getName] 0
  } elseif {[dict exists $::scan_twin $master] && ![regexp $::sync_first_stage [$inst getName]]} {
    fail "[$inst getName] is not a scan flop"
  }
}
# Follow a scan net, through any buffers that repair inserted, to the next SCD pin or the scan_out pad
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found $inst }
      if {[string match sg13g2_buf_* $master] && [[$inst findITerm X] getNet] ne "NULL"} { lappend nets [[$inst findITerm X] getNet] }
      if {[[$inst getMaster] isPad]} { lappend found pad:[$inst getName] }
    }
  }
  return $found
}

set lengths {}
foreach chain {0 1} {
  set net [lindex [pad_core_net "scan_in\[$chain\]"] 0]
  set out [lindex [pad_core_net "scan_out\[$chain\]"] 1]
  set length 0
  set ended 0
  while {1} {
    set loads [scan_loads $net]
    set next [lsearch -inline -not -glob $loads pad:*]
    if {"pad:[[$out getInst] getName]" in $loads} { set ended 1 }
    if {$next eq ""} break
    if {[dict get $scan_flops [$next getName]]} { fail "[$next getName] sits in two chains"; break }
    dict set scan_flops [$next getName] 1
    if {[[[$next findITerm SCE] getNet] getName] ne [[lindex [pad_core_net scan_en] 0] getName]} {
      fail "[$next getName] takes no scan_en"
    }
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$length == 0} {
    fail "chain $chain is not stitched"
  } elseif {!$ended} {
    fail "chain $chain does not end on scan_out\[$chain\]"
  }
  lappend lengths $length
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
if {$loose} { fail "$loose scan flops are in no chain" }
if {abs([lindex $lengths 0] - [lindex $lengths 1]) > 1} { fail "chains are unbalanced: $lengths" }
if {!$loose && [llength $lengths] == 2} { puts "ok: chains of $lengths flops from scan_in to scan_out" }

# Spare islands: 44 of the base grid (12 columns in four rows, less the four places in the second
# SRAM row east of its west end), the two strips beside the north row and ten where late changes
# are likely, each of 18 spare and 5 tie cells
set extra {west east band1 band2 band3 band4 tx1 tx2 label feat match spi}
set island_cells {}
foreach inst [$block getInsts] {
  if {[string match $::spare_pattern [$inst getName]]} { dict incr island_cells [lindex [split [$inst getName] .] 1] }
}
set before $failures
set grid 0
dict for {island count} $island_cells {
  if {[regexp {^c\d\dr\d$} $island]} {
    incr grid
  } elseif {$island ni $extra} {
    fail "spare cells of an unknown island $island"
  }
  if {$count != 23} { fail "island $island holds $count cells, not 23" }
}
foreach island $extra {
  if {![dict exists $island_cells $island]} { fail "no spare island $island" }
}
if {$grid != 44} { fail "$grid spare islands of the base grid, not 44" }
if {$failures == $before} { puts "ok: [dict size $island_cells] spare islands of 23 cells" }

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
