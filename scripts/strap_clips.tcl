# Supply pad regions for the strap DRC

set odb_file $::env(STRAP_ODB)
set out_dir $::env(STRAP_DIR)
if {![file exists $odb_file]} { error "strap_clips: no database $odb_file" }
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the floorplan's DEF beside its database, since the flow's layer map finds the LEFs from
# the DEF's folder
set def_file [file rootname $odb_file]_straps.def
write_def $def_file

# Clip each core supply pad with the ring and 60 um of core beyond it
set core [$block getCoreArea]
set margin [expr {round(60.0 * $dbu)}]
set clips [open $out_dir/clips.txt w]
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_IOPad(Vdd|Vss)$} [[$inst getMaster] getName]]} continue
  # From the pad's supply pins, 60 um inside its core-side edge, to the core; the bond pad
  # stays out
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  if {$x1 <= [$core xMin]} { set x0 [expr {$x1 - $margin}]; set x1 [expr {[$core xMin] + $margin}] }
  if {$x0 >= [$core xMax]} { set x1 [expr {$x0 + $margin}]; set x0 [expr {[$core xMax] - $margin}] }
  if {$y1 <= [$core yMin]} { set y0 [expr {$y1 - $margin}]; set y1 [expr {[$core yMin] + $margin}] }
  if {$y0 >= [$core yMax]} { set y1 [expr {$y0 + $margin}]; set y0 [expr {[$core yMax] - $margin}] }
  set grid [expr {5 * $dbu}]
  if {[$box xMax] - [$box xMin] < [$box yMax] - [$box yMin]} {
    set x0 [expr {$x0 - $margin}]; set x1 [expr {$x1 + $margin}]
  } else {
    set y0 [expr {$y0 - $margin}]; set y1 [expr {$y1 + $margin}]
  }
  puts $clips [format "%s %d %d %d %d" [$inst getName] [expr {$x0 / $grid * 5}] [expr {$y0 / $grid * 5}] \
    [expr {($x1 + $grid - 1) / $grid * 5}] [expr {($y1 + $grid - 1) / $grid * 5}]]
  incr count
}
close $clips
puts "strap_clips: $def_file and $count pad regions"
if {$count != 12} { error "strap_clips: expected 12 core supply pads, found $count" }
