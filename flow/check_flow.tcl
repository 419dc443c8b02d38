# Flow checks after global placement

set results build/flow/results/ihp-sg13g2/satuna/base
if {[info exists ::env(CHECK_ODB)]} { set odb $::env(CHECK_ODB) } else { set odb $results/3_3_place_gp.odb }
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

puts "Checking $odb"
read_db $odb
set block [ord::get_db_block]

# Read the slow corner: cells, pads and every SRAM in the design
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set masters [[$inst getMaster] getName] 1 }
}
foreach master [dict keys $masters] { read_liberty $sram_lib/${master}_slow_1p08V_125C.lib }

# Constraints of the mode: every name matches, every endpoint is constrained
if {![info exists ::env(SIGNOFF_MODE)]} { set ::env(SIGNOFF_MODE) func }
set mode $::env(SIGNOFF_MODE)
sta::redirect_string_begin
if {[info exists ::env(CHECK_SDC)]} { set sdc $::env(CHECK_SDC) } else { set sdc constraints/satuna.sdc }
read_sdc $sdc
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {not found|matches no|no objects} $line]} { fail "$mode: $line" }
}
# A synchronizer's first stage takes an asynchronous input, which set_max_delay bounds, and a
# clock output is a clock source; neither has a clocked requirement
source [file join [file dirname [info script]] scan_cells.tcl]
set exempt {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set exempt [get_full_name $source] 1 }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
set problems {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name] || [dict exists $exempt $name]} continue
  if {[regexp "$::sync_first_stage.*/D\$" $name]} continue
  # A spare flip-flop's clock pin is tied low until an ECO uses it; flow/check_spares.tcl holds
  # every spare input to its island's tie net
  if {[string match $::spare_pattern $name] && [string match */CLK $name]} continue
  lappend problems $name
}
if {[llength $problems]} {
  fail "$mode: check_setup finds [llength $problems] items, first: [join [lrange $problems 0 5] { | }]"
  puts $report
} else {
  puts "ok: $mode constraints match and constrain every endpoint"
}

# Macros: placed and fixed, inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed ([$inst getPlacementStatus])" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "ok: [expr {[llength $boxes] / 2}] macros checked for legal placement"

# Supplies: every supply pin of every instance is on a supply net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr open
      if {$open <= 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
    }
  }
}
if {$open} { fail "$open supply pins are unconnected" } else { puts "ok: every supply pin is connected" }
# Grid: every fixed instance reaches it; standard cells join their rails at detailed placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "$net grid: $message" } else { puts "ok: $net grid connected" }
}

# Supply pads: trace each core supply pad's pin over TopMetal1 and TopMetal2 to its core ring
proc top_items {net} {
  set items {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] x y
        set parts {}
        foreach via_box [$via getBoxes] {
          set layer [[$via_box getTechLayer] getName]
          if {$layer in {TopMetal1 TopMetal2}} {
            lappend parts [list $layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
        }
        if {[llength $parts] == 2} { lappend items [list VIA $parts] }
      } elseif {[[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        lappend items [list [$box getWireShapeType] [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
      }
    }
  }
  return $items
}

proc touches {parts others} {
  foreach a $parts {
    lassign $a la ax0 ay0 ax1 ay1
    foreach b $others {
      lassign $b lb bx0 by0 bx1 by1
      if {$la eq $lb && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} { return 1 }
    }
  }
  return 0
}

set supply_pads 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_IOPad(Vdd|Vss)$} [[$inst getMaster] getName] -> kind]} continue
  incr supply_pads
  set iterm [$inst findITerm [string tolower $kind]]
  set net [$iterm getNet]
  if {![info exists items([$net getName])]} { set items([$net getName]) [top_items $net] }
  set pin {}
  foreach pair [$iterm getGeometries] {
    lassign $pair layer rect
    if {[$layer getName] in {TopMetal1 TopMetal2}} {
      lappend pin [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }

  # Walk outwards from the pin until a ring shape is reached
  set remaining $items([$net getName])
  set front [list $pin]
  set path {}
  set reached 0
  while {[llength $front] && !$reached} {
    set next {}
    set left {}
    foreach item $remaining {
      lassign $item type parts
      set found 0
      foreach parts_before $front {
        if {[touches $parts $parts_before]} { set found 1; break }
      }
      if {$found} {
        lappend next $parts
        lappend path $type
        if {$type eq "RING"} { set reached 1 }
      } else {
        lappend left $item
      }
    }
    set remaining $left
    set front $next
  }
  if {$reached} {
    puts "ok: [$inst getName] reaches the [$net getName] ring over [llength $path] shapes"
  } else {
    fail "[$inst getName] does not reach the [$net getName] ring on TopMetal1 or TopMetal2"
  }
}
if {$supply_pads != 12} { fail "$supply_pads core supply pads, not 12" }

if {$failures} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: passed"
