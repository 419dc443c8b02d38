# Hold cells of a routed database

if {![info exists ::env(HOLD_ODB)] || ![file exists $::env(HOLD_ODB)]} {
  puts "hold-cells: FAIL no database (HOLD_ODB)"
  exit 1
}
read_db $::env(HOLD_ODB)

# Count the cells that hold repair and the ECO rounds added, by their names: repair_timing
# names its hold buffers holdN, flow/eco.tcl its delay cells eco_hold_N and eco_mode_hold_N
set origins {hold {^hold[0-9]+$} eco {^eco_(mode_)?hold_[0-9]+}}
set counts {}
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  foreach {origin pattern} $origins {
    if {![regexp $pattern $name]} continue
    set master [$inst getMaster]
    dict incr counts "$origin [$master getName]"
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
set total 0
foreach key [lsort [dict keys $counts]] {
  puts [format "hold-cells: %-32s %5d" $key [dict get $counts $key]]
  incr total [dict get $counts $key]
}
puts [format "FIGURE hold_cells %d" $total]
puts [format "FIGURE hold_cells_area_um2 %.1f" $area]
puts "hold-cells: PASS"
