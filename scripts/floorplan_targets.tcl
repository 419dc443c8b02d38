# Floorplan outline and south pad order

proc fail {message} {
  puts "floorplan-targets: FAIL $message"
  exit 1
}

foreach name {FLOORPLAN_ODB FROZEN_DIE_UM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file readable $::env(FLOORPLAN_ODB)]} { fail "missing database $::env(FLOORPLAN_ODB)" }
puts "floorplan-targets: reading $::env(FLOORPLAN_ODB)"
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Add up cells and macros inside the core; pads, corners and bond pads lie outside it
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells 0
set macros 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master isCore] && [string match spare.* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0 || $core_area <= 0} { fail "no cells or no core in $::env(FLOORPLAN_ODB)" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "floorplan-targets: core %.1f x %.1f um, %.3f mm2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] \
        [expr {$core_area / 1e6}]]
puts [format "floorplan-targets: %d cells %.3f mm2, %d macros %.3f mm2" $cells [expr {$cell_area / 1e6}] \
        $macros [expr {$macro_area / 1e6}]]
puts [format "floorplan-targets: cells fill %.1f%% of the core that the macros leave free" $free_utilization]
# The spare islands are a reserve for later ECOs, placed on top of the logic's starting
# utilization, so they are reported beside it and not counted in it
puts [format "floorplan-targets: %d spare and tie cells %.3f mm2, %.2f%% of the core with them" $spares \
        [expr {$spare_area / 1e6}] [expr {100.0 * ($cell_area + $macro_area + $spare_area) / $core_area}]]
puts [format "FIGURE floorplan_utilization_pct %.2f" $utilization]

# Compare the die with the outline of RTL freeze, which 53% utilization of the frozen netlist
# set. The present netlist's utilization in that outline is the figure above.
set errors 0
if {[llength $::env(FROZEN_DIE_UM)] != 2} { fail "FROZEN_DIE_UM is '$::env(FROZEN_DIE_UM)', not a width and a height" }
lassign $::env(FROZEN_DIE_UM) frozen_width frozen_height
set die_width [expr {[[$block getDieArea] dx] / $dbu}]
set die_height [expr {[[$block getDieArea] dy] / $dbu}]
if {abs($die_width - $frozen_width) > 0.005 || abs($die_height - $frozen_height) > 0.005} {
  puts [format "floorplan-targets: FAIL die %.2f x %.2f um, the outline at RTL freeze is %.2f x %.2f um" \
          $die_width $die_height $frozen_width $frozen_height]
  incr errors
} else {
  puts [format "floorplan-targets: die %.2f x %.2f um (%.0f um2), the outline at RTL freeze; utilization %.2f%% in it" \
          $die_width $die_height [expr {$die_width * $die_height}] $utilization]
}

# Name each pad by the port on its pad pin, or by its supply
proc pad_label {inst} {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    sg13g2_IOPadIOVdd { return IOVDD }
    sg13g2_IOPadIOVss { return IOVSS }
    sg13g2_IOPadVdd { return VDD }
    sg13g2_IOPadVss { return VSS }
  }
  set iterm [$inst findITerm pad]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "pad [$inst getName] has no pad net" }
  set bterms [[$iterm getNet] getBTerms]
  if {[llength $bterms] != 1} { fail "pad [$inst getName] reaches [llength $bterms] ports" }
  return [[lindex $bterms 0] getName]
}

# Sort the pads of each edge along it
set die [$block getDieArea]
set edges {south {} west {} east {} north {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} { fail "pad [$inst getName] is not placed" }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMax] <= [$core yMin]} {
    dict lappend edges south [list $x [pad_label $inst]]
  } elseif {[$box yMin] >= [$core yMax]} {
    dict lappend edges north [list $x [pad_label $inst]]
  } elseif {[$box xMax] <= [$core xMin]} {
    dict lappend edges west [list $y [pad_label $inst]]
  } elseif {[$box xMin] >= [$core xMax]} {
    dict lappend edges east [list $y [pad_label $inst]]
  } else {
    fail "pad [$inst getName] lies inside the core"
  }
}
foreach edge {south west east north} {
  set order {}
  foreach entry [lsort -real -index 0 [dict get $edges $edge]] { lappend order [lindex $entry 1] }
  dict set edges $edge $order
  puts "floorplan-targets: $edge, [llength $order] pads: [join $order " "]"
}

# South row, west to east, from the specification, section Floorplan
set expected {IOVSS smp_frame smp_line smp_valid}
for {set bit 0} {$bit < 12} {incr bit} { lappend expected "smp_data\[$bit\]" }
lappend expected pix_clk
for {set bit 12} {$bit < 24} {incr bit} { lappend expected "smp_data\[$bit\]" }
lappend expected IOVDD rec_hold IOVSS res_valid res_kind
for {set bit 0} {$bit < 4} {incr bit} { lappend expected "res_data\[$bit\]" }
lappend expected res_clk
for {set bit 4} {$bit < 8} {incr bit} { lappend expected "res_data\[$bit\]" }
lappend expected IOVDD

set south [dict get $edges south]
if {[llength $expected] != 44} { fail "the expected south row holds [llength $expected] pads, not 44" }
set mismatches 0
for {set index 0} {$index < max([llength $south], [llength $expected])} {incr index} {
  set found [lindex $south $index]
  set wanted [lindex $expected $index]
  if {$found ne $wanted} {
    puts "floorplan-targets: FAIL south pad [expr {$index + 1}] is '$found', the specification has '$wanted'"
    incr mismatches
  }
}
if {$mismatches == 0} {
  puts "floorplan-targets: south row matches the specification, 44 pads"
} else {
  incr errors
}

if {$errors > 0} { fail "$errors of 2 targets missed" }
puts "floorplan-targets: PASS"
