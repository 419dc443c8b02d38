# Scan chain stitching by placement

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set band_height 40.0
set dbu [$block getDbUnitsPerMicron]

# Sort scan flops into falling-edge flops and the rest; a falling-edge flop is clocked
# through an inverter. Spare flip-flops stay out of the chains.
set scan_masters [dict values $::scan_twin]
set falling {}
set rising {}
set inverted_clock {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  if {[string match $::spare_pattern [$inst getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $inverted_clock $clock]} {
    set driver [$clock getFirstOutput]
    dict set inverted_clock $clock [expr {$driver ne "NULL" && [string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]}]
  }
  set inverted [dict get $inverted_clock $clock]
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {$inverted} { lappend falling $entry } else { lappend rising $entry }
}

# Split the rising-edge flops into a southern and a northern half of equal count
set rising [lsort -real -index 2 $rising]
set total [expr {[llength $falling] + [llength $rising]}]
set half [expr {$total / 2 - [llength $falling]}]
set groups [list [lrange $rising 0 [expr {$half - 1}]] [lrange $rising $half end]]

# Order each half in bands of rows, west to east and back
proc snake {entries band_height} {
  set ordered {}
  set bands {}
  foreach entry $entries {
    dict lappend bands [expr {int([lindex $entry 2] / $band_height)}] $entry
  }
  set forward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $band]]
    if {!$forward} { set row [lreverse $row] }
    lappend ordered {*}$row
    set forward [expr {!$forward}]
  }
  return $ordered
}

# A flop whose reset pin is driven by a reset, not tied off
proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} { return 0 }
  set driver [[$reset getNet] getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# Stitch each chain from its scan_in pad to its scan_out pad
foreach chain {0 1} group $groups {
  set members [snake $group $band_height]

  # End the chain on the flop with a reset nearest its scan_out pad: in the func and mbist
  # modes the last flop drives the port, whose budget a wire across the core would take (an
  # earlier layout missed it by 0.3 ns with the snake's last flop 2 mm from the pad), and a
  # flop without a reset, such as an SRAM's read register, leaves the port unknown after reset
  set pad_box [[lindex [pad_core_net "scan_out\[$chain\]"] 1] getBBox]
  set px [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu}]
  set py [expr {([$pad_box yMin] + [$pad_box yMax]) / 2.0 / $dbu}]
  set last 0
  set best -1
  for {set index 0} {$index < [llength $members]} {incr index} {
    lassign [lindex $members $index] member mx my
    if {![has_reset $member]} continue
    set distance [expr {abs($mx - $px) + abs($my - $py)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set last $index
    }
  }
  if {$best < 0} { utl::error FLW 912 "scan chain $chain has no flop with a reset" }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  puts "Scan: chain $chain ends on [[lindex [lindex $members end] 0] getName], [format %.0f $best] um from its scan_out pad"

  # Put the falling-edge flops inside chain 0, after its rising-edge flop nearest them.
  # At either end of a chain they would take a scan port's budget in half a cycle, which
  # fails in the func and mbist modes; between two rising-edge flops each scan path has
  # half a cycle from a register nearby.
  if {$chain == 0 && [llength $falling] > 0} {
    set falling [lsort -real -index 1 $falling]
    lassign [lrange [lindex $falling 0] 1 2] fx fy
    set nearest 0
    set best -1
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      lassign [lrange [lindex $members $index] 1 2] mx my
      set distance [expr {abs($mx - $fx) + abs($my - $fy)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    set members [concat [lrange $members 0 $nearest] $falling [lrange $members [expr {$nearest + 1}] end]]
    puts "Scan: falling-edge flops follow chain position $nearest, [format %.0f $best] um away"
  }
  set previous [lindex [pad_core_net "scan_in\[$chain\]"] 0]
  foreach entry $members {
    set inst [lindex $entry 0]
    odb::dbITerm_connect [$inst findITerm SCD] $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      odb::dbITerm_connect $q [odb::dbNet_create $block "[$inst getName].scan_q"]
    }
    set previous [$q getNet]
  }

  # Drive the scan output from the last flop and drop the tie cell that held it low
  lassign [pad_core_net "scan_out\[$chain\]"] tie_net pad_pin
  $pad_pin disconnect
  odb::dbITerm_connect $pad_pin $previous
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$tie_net getITerms]] == 0} { odb::dbNet_destroy $tie_net }
  puts "Scan: chain $chain holds [llength $members] flops"
}
