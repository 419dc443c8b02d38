# Spare cell islands

source [file join [file dirname [info script]] scan_cells.tcl]

# Hooks are sourced inside a proc: share these with the procs below
global rows obstacles island_boxes targets island_width island_height site row_height halo reach core_x0 core_y0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set halo [expr {round(5.0 * $dbu)}]
set reach [expr {round(60.0 * $dbu)}]

proc um {value} { return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]] }

# Island layout, bottom row first: name in the island, master, and the tie cell that holds the
# inputs low. Each tie cell drives at most 8 inputs, the Liberty's default fanout limit.
set layout {
  {{sdfrbpq_1 sg13g2_sdfrbpq_1 1} {tie_1 sg13g2_tielo -} {inv_1 sg13g2_inv_4 1} {inv_2 sg13g2_inv_4 1}
   {buf_1 sg13g2_buf_4 1} {o21ai_1 sg13g2_o21ai_1 5}}
  {{sdfrbpq_2 sg13g2_sdfrbpq_1 2} {tie_2 sg13g2_tielo -} {buf_2 sg13g2_buf_4 2} {and2_1 sg13g2_and2_2 2}
   {tie_5 sg13g2_tielo -} {or2_1 sg13g2_or2_2 5} {dly_1 sg13g2_dlygate4sd3_1 4}}
  {{nand2_1 sg13g2_nand2_2 3} {nand2_2 sg13g2_nand2_2 3} {tie_3 sg13g2_tielo -} {nor2_1 sg13g2_nor2_2 3}
   {nor2_2 sg13g2_nor2_2 3} {xor2_1 sg13g2_xor2_1 4} {tie_4 sg13g2_tielo -} {xnor2_1 sg13g2_xnor2_1 4}
   {a21oi_1 sg13g2_a21oi_2 4} {mux2_1 sg13g2_mux2_2 5}}
}
set max_fanout 8

# Check the layout: widths, and the inputs on each tie cell
set island_width 0
set tie_loads {}
set spare_count 0
set tie_count 0
foreach row $layout {
  set width 0
  foreach entry $row {
    lassign $entry name master_name tie
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 980 "no master $master_name" }
    incr width [$master getWidth]
    if {$tie eq "-"} {
      incr tie_count
      continue
    }
    incr spare_count
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { dict incr tie_loads $tie }
    }
  }
  set island_width [expr {max($island_width, $width)}]
}
set island_width [expr {($island_width + $site - 1) / $site * $site}]
set island_height [expr {[llength $layout] * $row_height}]
dict for {tie loads} $tie_loads {
  if {$loads > $max_fanout} { utl::error FLW 981 "tie_$tie of an island would drive $loads inputs" }
}
puts [format "Spares: island of %d spare and %d tie cells, %s x %s um, %d inputs on %d tie cells" \
  $spare_count $tie_count [um $island_width] [um $island_height] [::tcl::mathop::+ {*}[dict values $tie_loads]] \
  [dict size $tie_loads]]

# Rows by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Macros by instance name
proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*.$name.*" [$inst getName]]} { return $inst }
  }
  utl::error FLW 982 "no macro named $name"
}
foreach name {parent_cloud feat_cloud feat_shadow proj_table rec_fifo} {
  set box [[find_macro $name] getBBox]
  set macro($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign $macro(proj_table) second_x0 second_y0 - second_y1
lassign $macro(parent_cloud) north_x0 north_y0
lassign $macro(feat_shadow) - - north_x1
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Places that an island must leave free: macros with their halo, blockages, the place of the
# band's clock tap (flow/cts_pre.tcl, 20 um west of proj_table in the middle of the channel),
# and the two lowest rows over the result bus pads, where the result bus registers and the
# forwarded clock's delay chain are placed at the tree stage
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [lindex [split [$inst getName] .] end-1] \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list "a placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channel_y [expr {($second_y1 + $north_y0) / 2}]
set tap_x [expr {$second_x0 - round(20.0 * $dbu)}]
set keep [expr {round(10.0 * $dbu)}]
lappend obstacles [list "the place of clock_band_tap" [expr {$tap_x - $keep}] [expr {$channel_y - $keep}] \
  [expr {$tap_x + $keep}] [expr {$channel_y + $keep}]]
set result_x {}
foreach bterm [$block getBTerms] {
  if {![regexp {^res_} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isPad]} continue
    set box [[$iterm getInst] getBBox]
    lappend result_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[llength $result_x] != 11} { utl::error FLW 983 "expected 11 result bus pads, found [llength $result_x]" }
set result_low [tcl::mathfunc::min {*}$result_x]
set result_high [tcl::mathfunc::max {*}$result_x]
lappend obstacles [list "the result bus registers' rows" [expr {$result_low - $reach}] $core_y0 \
  [expr {$result_high + $reach}] [expr {$core_y0 + 2 * $row_height}]]

# Free place for an island with its lower left corner here: rows under all of it, no obstacle
# and no other island within the halo. Returns what is in the way.
proc blocked {x0 y0} {
  upvar #0 rows rows obstacles obstacles island_boxes island_boxes island_width width island_height height row_height row_height
  set x1 [expr {$x0 + $width}]
  set y1 [expr {$y0 + $height}]
  foreach obstacle [concat $obstacles $island_boxes] {
    lassign $obstacle what bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return $what }
  }
  for {set y $y0} {$y < $y1} {incr y $row_height} {
    set covered 0
    if {[dict exists $rows $y]} {
      foreach segment [dict get $rows $y] {
        lassign $segment from to
        if {$from <= $x0 && $to >= $x1} { set covered 1 }
      }
    }
    if {!$covered} { return "the end of a row" }
  }
  return ""
}

# Lower left corner on the site and row grid nearest a centre
proc snap {x y} {
  upvar #0 core_x0 core_x0 core_y0 core_y0 site site row_height row_height island_width width island_height height
  set x0 [expr {$core_x0 + round(($x - $width / 2.0 - $core_x0) / $site) * $site}]
  set y0 [expr {$core_y0 + round(($y - $height / 2.0 - $core_y0) / $row_height) * $row_height}]
  return [list $x0 $y0]
}

# Nearest free place within reach of a centre: every grid place within reach, by distance, and
# at equal distance from south to north, then from west to east
proc nearest_free {x y} {
  upvar #0 site site row_height row_height reach reach island_width width island_height height
  lassign [snap $x $y] x_start y_start
  set steps_x [expr {$reach / $site + 1}]
  set steps_y [expr {$reach / $row_height + 1}]
  set places {}
  for {set j -$steps_y} {$j <= $steps_y} {incr j} {
    set y0 [expr {$y_start + $j * $row_height}]
    set dy [expr {$y0 + $height / 2.0 - $y}]
    for {set i -$steps_x} {$i <= $steps_x} {incr i} {
      set x0 [expr {$x_start + $i * $site}]
      set dx [expr {$x0 + $width / 2.0 - $x}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance <= $reach} { lappend places [list $distance $y0 $x0] }
    }
  }
  foreach place [lsort -real -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $places]]] {
    lassign $place distance y0 x0
    if {[blocked $x0 $y0] eq ""} { return [list $x0 $y0 $distance] }
  }
  return ""
}

# Island targets: name, centre and the reason for the place
proc target {name x y reason} {
  upvar #0 targets targets
  lappend targets [list $name [expr {round($x)}] [expr {round($y)}] $reason]
}
set targets {}

# Strips west and east of the north row
set north_y [expr {($north_y0 + $core_y1) / 2}]
target west [expr {($core_x0 + $north_x0) / 2}] $north_y "strip west of the north row"
target east [expr {($north_x1 + $core_x1) / 2}] $north_y "strip east of the north row"

# Channel above the second row, at the midpoints of the base columns over proj_table and rec_fifo
set column [expr {($core_x1 - $core_x0) / 12.0}]
lassign $macro(rec_fifo) - - fifo_x1
set band 0
for {set i 1} {$i < 12} {incr i} {
  set x [expr {$core_x0 + $i * $column}]
  if {$x < $second_x0 || $x > $fifo_x1} continue
  target band[incr band] $x $channel_y "channel above the second row"
}

# Transmitter: below rec_fifo, and over the result bus pads above their registers' rows
lassign $macro(rec_fifo) fifo_x0
set below_second [expr {$second_y0 - $halo - $island_height / 2.0 - $row_height}]
target tx1 [expr {($fifo_x0 + $fifo_x1) / 2}] $below_second "transmitter, below rec_fifo"
target tx2 [expr {($result_low + $result_high) / 2}] [expr {$core_y0 + 4 * $row_height + $island_height / 2.0}] \
  "transmitter, over the result bus pads"

# Labeler control, west of proj_table at the second row's mid height
set second_mid [expr {($second_y0 + $second_y1) / 2}]
target label [expr {$second_x0 - $halo - $island_width / 2.0}] $second_mid "labeler control, west of proj_table"

# Features, in the channel under the east half of feat_cloud
lassign $macro(feat_cloud) feat_x0 - feat_x1
target feat [expr {$feat_x0 + 0.75 * ($feat_x1 - $feat_x0)}] $channel_y "features, under feat_cloud's east half"

# Shadow match control, below proj_table
lassign $macro(proj_table) - - proj_x1
target match [expr {($second_x0 + $proj_x1) / 2}] $below_second "shadow match, below proj_table"

# SPI register file, in the south band at the east end of the span from bt_lut to proj_table
set band_height [expr {$second_y0 - $core_y0}]
target spi [expr {$second_x0 - $island_width / 2.0}] [expr {$core_y0 + 0.6 * $band_height}] \
  "SPI register file, between bt_lut and proj_table"

# Base grid: 12 columns, two rows in the south band, one in the second row where it is free
# (west of proj_table), one in the channel
set grid_rows [list \
  r0 [expr {$core_y0 + 0.25 * $band_height}] \
  r1 [expr {$core_y0 + 0.75 * $band_height}] \
  r2 $second_mid \
  r3 $channel_y]
foreach {row y} $grid_rows {
  for {set i 0} {$i < 12} {incr i} {
    set x [expr {$core_x0 + ($i + 0.5) * $column}]
    if {$row eq "r2" && $x >= $second_x0} {
      puts [format "Spares: c%02dr2 left out, its place (%s, %s) um lies in the second SRAM row" $i [um $x] [um $y]]
      continue
    }
    target [format c%02d%s $i $row] $x $y "base grid"
  }
}

# Place the islands
set island_boxes {}
set islands {}
set dropped {}
foreach entry $targets {
  lassign $entry name x y reason
  lassign [snap $x $y] x0 y0
  set in_way [blocked $x0 $y0]
  set moved ""
  if {$in_way ne ""} {
    set free [nearest_free $x $y]
    if {$free eq ""} {
      puts [format "Spares: %-6s DROPPED, no free place within %s um of (%s, %s) um, taken by %s" \
        $name [um $reach] [um $x] [um $y] $in_way]
      lappend dropped $name
      continue
    }
    lassign $free x0 y0 distance
    set moved [format "moved %s um off %s" [um $distance] $in_way]
  }
  lappend island_boxes [list "island $name" [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
    [expr {$x0 + $island_width + $halo}] [expr {$y0 + $island_height + $halo}]]
  lappend islands [list $name $x0 $y0 $reason $moved]
}

# Create the cells of each island on its rows, in the rows' orientation, and tie the inputs low
set created {}
foreach island $islands {
  lassign $island name x0 y0
  set y $y0
  set ties {}
  set loads {}
  foreach row $layout {
    set orient ""
    foreach segment [dict get $rows $y] {
      lassign $segment from to row_orient
      if {$from <= $x0 && $to >= $x0 + $island_width} { set orient $row_orient }
    }
    set x $x0
    foreach entry $row {
      lassign $entry cell master_name tie
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master "spare.$name.$cell"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend created $inst
      incr x [$master getWidth]
      if {$tie eq "-"} {
        set number [lindex [split $cell _] end]
        set net [odb::dbNet_create $block "spare.$name.low_$number"]
        odb::dbITerm_connect [$inst findITerm L_LO] $net
        dict set ties $number $net
      } else {
        dict lappend loads $tie $inst
      }
    }
    incr y $row_height
  }
  dict for {number insts} $loads {
    set net [dict get $ties $number]
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { odb::dbITerm_connect $iterm $net }
      }
    }
  }
}

# Tie the cells to the supplies, then keep them: global_connect skips kept cells
global_connect
foreach inst $created {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 984 "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply"
    }
  }
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match $::spare_pattern [$net getName]]} { $net setDoNotTouch 1 }
}

# Write the island list beside the database, for flow/check_spares.tcl
set list_path [file join $::env(RESULTS_DIR) spare_cells.tsv]
set file [open $list_path w]
puts $file "# Generated by flow/spare_cells.tcl in the floorplan's power grid stage: every spare and tie cell, location in database units"
puts $file [join {instance master island x y orientation} "\t"]
foreach inst $created {
  lassign [$inst getLocation] x y
  puts $file [join [list [$inst getName] [[$inst getMaster] getName] [lindex [split [$inst getName] .] 1] $x $y [$inst getOrient]] "\t"]
}
close $file

# Report each island
set area 0
foreach inst $created {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
foreach island $islands {
  lassign $island name x0 y0 reason moved
  puts [format "Spares: %-6s centre (%8s, %8s) um, %d spare and %d tie cells, %s%s" $name \
    [um [expr {$x0 + $island_width / 2}]] [um [expr {$y0 + $island_height / 2}]] $spare_count $tie_count $reason \
    [expr {$moved eq "" ? "" : ", $moved"}]]
}
puts [format "Spares: %d islands, %d spare cells, %d tie cells, %.0f um2, %d dropped, written to %s" [llength $islands] \
  [expr {[llength $islands] * $spare_count}] [expr {[llength $islands] * $tie_count}] [expr {$area / $dbu / $dbu}] \
  [llength $dropped] $list_path]

# Measure the largest distance from a free site of the core to the nearest island's centre, on
# a 10 um grid
set step [expr {round(10.0 * $dbu)}]
set centres [lmap island $islands {
  lassign $island name x0 y0
  list [expr {$x0 + $island_width / 2}] [expr {$y0 + $island_height / 2}]
}]
set row_ys [lsort -integer [dict keys $rows]]
set farthest {0 0 0}
for {set y [expr {$core_y0 + $step / 2}]} {$y < $core_y1} {incr y $step} {
  set row_y [expr {$core_y0 + ($y - $core_y0) / $row_height * $row_height}]
  if {![dict exists $rows $row_y]} continue
  for {set x [expr {$core_x0 + $step / 2}]} {$x < $core_x1} {incr x $step} {
    set on_row 0
    foreach segment [dict get $rows $row_y] {
      lassign $segment from to
      if {$from <= $x && $x < $to} { set on_row 1 }
    }
    if {!$on_row} continue
    set nearest Inf
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > [lindex $farthest 0]} { set farthest [list $nearest $x $y] }
  }
}
lassign $farthest distance x y
puts [format "Spares: largest distance from a free site to an island's centre %s um, at (%s, %s) um" \
  [um $distance] [um $x] [um $y]]
