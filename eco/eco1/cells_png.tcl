# Geometry of ECO 1's cells and nets for a picture (eco/eco1/cells_png.py draws it): the die,
# the macros, every cell of the ECO's final database that is not one of the release's cells
# (build/eco1/release_cells.tsv, written by the stage), and each net with a new cell on it,
# drawn from driver to loads. Fill, tap and decap cells are left out.
proc fail {message} { puts "eco1-picture: FAIL $message"; exit 1 }
foreach name {PICTURE_ODB PICTURE_RELEASE PICTURE_TEXT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {PICTURE_ODB PICTURE_RELEASE} {
  if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
set release {}
set file [open $::env(PICTURE_RELEASE)]
while {[gets $file line] >= 0} { dict set release [lindex [split $line \t] 0] 1 }
close $file
if {[dict size $release] == 0} { fail "no release cell in $::env(PICTURE_RELEASE)" }

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [format %.3f [expr {$value / $::dbu}]] }
proc centre {box} {
  return "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}
set out [open $::env(PICTURE_TEXT) w]
set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
set new {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    continue
  }
  set name [$inst getName]
  set cell [$master getName]
  if {[dict exists $release $name] || [regexp {fill|decap|tap} $cell]} continue
  if {[string match eco1.clock_leaf_* $name]} { set kind clock } elseif {[regexp {sdfrbp|dfrbp} $cell]} { set kind register } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
    set kind buffer } elseif {[string match sg13g2_tiehi* $cell] || [string match sg13g2_tielo* $cell]} { set kind tie } else {
    set kind gate }
  puts $out "cell $kind $name [centre $box]"
  dict incr counts $kind
  dict set new $name 1
}
if {[dict size $new] == 0} { fail "no new cell in $::env(PICTURE_ODB)" }
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set loads {}
  set touched 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new [[$iterm getInst] getName]]} { set touched 1 }
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {!$touched || $driver eq ""} continue
  set from [centre [[$driver getInst] getBBox]]
  foreach load $loads { puts $out "line net [$net getName] $from [centre [[$load getInst] getBBox]]" }
  incr nets
}
close $out
puts "eco1-picture: [join [lmap {kind count} $counts {set _ "$count $kind"}] {, }] and $nets nets to $::env(PICTURE_TEXT)"
