# Spare cell check

source [file join [file dirname [info script]] scan_cells.tcl]

if {![info exists ::env(CHECK_ODB)]} {
  puts "FAIL: CHECK_ODB is not set"
  exit 1
}
set odb $::env(CHECK_ODB)
set list_path [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : [file join [file dirname $odb] spare_cells.tsv]}]
set failures 0
set shown {}

# Count each failure, and print the first ten of each kind
proc fail {kind message} {
  upvar #0 failures failures shown shown
  incr failures
  dict incr shown $kind
  if {[dict get $shown $kind] <= 10} { puts "FAIL: $message" }
}

foreach path [list $odb $list_path] {
  if {![file readable $path]} {
    puts "FAIL: cannot read $path"
    puts "check_spares: 1 failures"
    exit 1
  }
}

# Read the island list that the floorplan wrote
set expected {}
set file [open $list_path]
set number 0
set header ""
while {[gets $file line] >= 0} {
  incr number
  if {[string match "#*" $line]} continue
  set fields [split $line "\t"]
  if {$header eq ""} {
    set header $fields
    if {$header ne {instance master island x y orientation}} { fail list "$list_path:$number: unexpected header $line" }
    continue
  }
  if {[llength $fields] != 6 || ![string is integer -strict [lindex $fields 3]] || ![string is integer -strict [lindex $fields 4]]} {
    fail list "$list_path:$number: cannot read '$line'"
    continue
  }
  dict set expected [lindex $fields 0] [lrange $fields 1 end]
}
close $file
if {[dict size $expected] == 0} { fail list "no cells in $list_path" }

# Spares that a metal-only ECO used: held to master, place, orientation and status alone
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {![file readable $::env(SPARE_USED)]} {
    puts "FAIL: cannot read $::env(SPARE_USED)"
    puts "check_spares: 1 failures"
    exit 1
  }
  set file [open $::env(SPARE_USED)]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    if {![dict exists $expected $line] || [string match *.tie_* $line]} {
      fail list "$::env(SPARE_USED): $line is no spare of the island list"
      continue
    }
    dict set used $line 1
  }
  close $file
  puts "Spares used by an ECO: [dict size $used]"
}
puts "Checking $odb against [dict size $expected] spare and tie cells of $list_path"

read_db $odb
set block [ord::get_db_block]

# Each listed cell: present, same master, place, orientation, fixed and kept
set islands {}
set masters {}
set area 0.0
dict for {name entry} $expected {
  lassign $entry master island x y orient
  dict incr islands $island
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail missing "$name is missing"; continue }
  if {[[$inst getMaster] getName] ne $master} { fail master "$name is [[$inst getMaster] getName], not $master" }
  lassign [$inst getLocation] at_x at_y
  if {$at_x != $x || $at_y != $y} {
    fail moved [format "%s moved from (%d, %d) to (%d, %d) in database units" $name $x $y $at_x $at_y]
  }
  if {[$inst getOrient] ne $orient} { fail orient "$name is [$inst getOrient], not $orient" }
  if {[$inst getPlacementStatus] ne "FIRM"} { fail status "$name is [$inst getPlacementStatus], not fixed" }
  if {![dict exists $used $name] && ![$inst isDoNotTouch]} { fail keep "$name lost its dont_touch" }
  dict incr masters [[$inst getMaster] getName]
  set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}

# No other cell or net of that name
foreach inst [$block getInsts] {
  if {[string match $::spare_pattern [$inst getName]] && ![dict exists $expected [$inst getName]]} {
    fail extra "[$inst getName] is not in the island list"
  }
}

# Inputs on a tie net of the cell's own island, driven by that island's tie cell alone; outputs open
dict for {name entry} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $used $name]} continue
  set island [lindex $entry 1]
  set tie [regexp {^tie_(\d+)$} [lindex [split $name .] end] -> tie_number]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin "$name/[$mterm getName]"
    set net [$iterm getNet]
    if {$tie} {
      if {$net eq "NULL" || [$net getName] ne "spare.$island.low_$tie_number"} {
        fail tie "$pin does not drive spare.$island.low_$tie_number"
      }
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        fail output "$pin drives [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} { fail input "$pin is open"; continue }
    if {![regexp {^spare\.(.+)\.low_(\d+)$} [$net getName] -> net_island number] || $net_island ne $island} {
      fail input "$pin is on [$net getName], not a tie net of island $island"
      continue
    }
    set drivers [lmap load [$net getITerms] { if {[$load isOutputSignal]} { set load } else continue }]
    if {[llength $drivers] != 1 || [[lindex $drivers 0] getInst] ne [$block findInst "spare.$island.tie_$number"]} {
      fail input "$pin: [$net getName] is not driven by spare.$island.tie_$number alone"
    }
  }
}

# Tie nets: kept, at most 8 loads, no port, every load a spare of the island
foreach net [$block getNets] {
  if {![string match $::spare_pattern [$net getName]]} continue
  if {![regexp {^spare\.(.+)\.low_(\d+)$} [$net getName] -> island number] ||
      ![dict exists $expected "spare.$island.tie_$number"]} {
    fail net "net [$net getName] belongs to no listed tie cell"
    continue
  }
  set island_used [llength [lsearch -all -glob [dict keys $used] "spare.$island.*"]]
  if {!$island_used && ![$net isDoNotTouch]} { fail keep "net [$net getName] lost its dont_touch" }
  if {[llength [$net getBTerms]] > 0} { fail net "net [$net getName] reaches a port" }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {![string match "spare.$island.*" [[$iterm getInst] getName]]} {
      fail net "net [$net getName] reaches [[$iterm getInst] getName]"
    }
  }
  if {$loads > 8} { fail net "net [$net getName] has $loads loads" }
}

# Counts by kind, and the spares' share of the cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set dbu [$block getDbUnitsPerMicron]
puts "Spares: [dict size $islands] islands, by master: [join [lmap {master count} [lsort -stride 2 $masters] { list $master $count }] {, }]"
puts [format "Spares: %.0f um2, %.2f%% of the %.0f um2 of core cells without fill" [expr {$area / $dbu / $dbu}] \
  [expr {$cell_area > 0 ? 100.0 * $area / $cell_area : 0}] [expr {$cell_area / $dbu / $dbu}]]

if {$failures} {
  dict for {kind count} $shown { if {$count > 10} { puts "FAIL: [expr {$count - 10}] more of kind $kind" } }
  puts "check_spares: $failures failures"
  exit 1
}
puts "check_spares: passed"
