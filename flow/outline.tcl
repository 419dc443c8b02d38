# Die and core outline

source [file join [file dirname [info script]] scan_cells.tcl]

# Pad ring: pads 80 um wide and 180 um deep behind 140 um of bond pad and seal ring
set pad_width 80.0
set ring_start 320.0
set supply_gap 10.0
set ring_space 55.0
set site_width 0.48
set row_height 3.78

# Core height at RTL freeze, the rows that 53% of the frozen netlist filled. The outline keeps it,
# so the die does not grow with the netlist.
set frozen_rows 302

# Keep the delay chain of the forwarded clock, which buffer removal would strip: walk back from
# the res_clk pad through the delay cells
set net [lindex [pad_core_net res_clk] 0]
set chain 0
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match sg13g2_dlygate* [[$driver getMaster] getName]]} break
  $driver setDoNotTouch 1
  incr chain
  set net [[$driver findITerm A] getNet]
}
puts "Outline: $chain delay cells kept on the forwarded clock"

# Width from the south row: 44 pads, four of them supply pads with a filler on each side
set south_pads 44
set south_supplies 4
set die_width [expr {2 * $ring_start + $south_pads * $pad_width + 2 * $south_supplies * $supply_gap}]
set core_x0 [expr {ceil(($ring_start + $ring_space) / $site_width) * $site_width}]
set core_width [expr {floor(($die_width - 2 * $core_x0) / $site_width) * $site_width}]

# Area after scan insertion: flops as their scan twins, buffers from ABC left out
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isPad] || [$master getType] eq "COVER"} continue
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match sg13g2_buf_* $name]} continue
  if {[dict exists $::scan_twin $name]} {
    set twin [$db findMaster [dict get $::scan_twin $name]]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Height at the frozen netlist's rows, with the present netlist's rows at the target beside it
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set rows [expr {int(ceil(($cell_area + $macro_area) / $utilization / $core_width / $row_height))}]
set core_height [expr {$frozen_rows * $row_height}]
set core_y0 [expr {ceil(($ring_start + $ring_space) / $row_height) * $row_height}]
puts [format "Outline: %d rows at %.0f%% for this netlist, %d rows kept from the frozen netlist, %.2f%% utilization" \
  $rows [expr {$utilization * 100}] $frozen_rows [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# Check that the macro stack fits: north row, labeling channel, second row, south band
set stack [expr {336.46 + 190.0 + 191.34 + 330.0}]
if {$core_height < $stack} {
  utl::error FLW 901 [format "core height %.1f um is below the macro stack of %.1f um" $core_height $stack]
}

set die_height [expr {$core_height + 2 * $core_y0}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
puts [format "Outline: cells %.0f um2 with scan, macros %.0f um2" $cell_area $macro_area]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
