# Strict antenna markers by net

set report $::env(ANTENNA_REPORT)
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "antenna-strict: FAIL $message"
  exit 1
}

# Read the report database, and fail on one that the deck did not finish
set file [open $report]
set text [read $file]
close $file
if {![regexp {<top-cell>satuna_chip</top-cell>} $text]} { fail "$report is not a report on satuna_chip" }
if {![regexp {<name>Ant\.i</name>} $text]} { fail "$report lacks the deck's last rule, Ant.i" }
set total [regexp -all {<item>} $text]

# Group the markers by gate and the gates by net: every gate of a net carries the net's values
set gates {}
set gates_ratio {}
set gates_net {}
set rules {}
foreach {whole body} [regexp -all -inline {<item>(.*?)</item>} $text] {
  if {![regexp {<category>'?([^<']+)'?</category>} $body -> rule]} { fail "a marker without a rule in $report" }
  if {![regexp {<value>(?:polygon|box): \(([^)]*)\)</value>} $body -> points]} {
    fail "a $rule marker with no polygon or box in $report"
  }
  set xs {}
  set ys {}
  foreach point [split $points ";"] {
    lassign [split $point ","] x y
    lappend xs $x
    lappend ys $y
  }
  set key [format "%.3f %.3f %.3f %.3f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set ratio 0.0
  set values {}
  foreach {match name value} [regexp -all -inline {\[#([a-z0-9_]+)\] float: ([-0-9.e+]+)} $body] {
    if {[string match sum_* $name]} { set ratio [expr {max($ratio, $value)}] }
    dict set values $name $value
  }
  dict lappend gates $key $rule
  dict set gates_ratio $key $ratio
  dict set gates_net $key [lsort -stride 2 -index 0 $values]
  dict incr rules $rule
}
set parsed [tcl::mathop::+ 0 {*}[dict values $rules]]
if {$parsed != $total} { fail "$parsed of $total markers read from $report" }
puts "antenna-strict: $total markers at [dict size $gates] gates ([join [lmap {rule count} $rules {list $rule $count}] {, }])"

# Name each net: inside a macro by the macro and its input nearest to the gates, which is a
# guess, since the report holds no net name; elsewhere by the cell over the gate
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set nets {}
dict for {key values} $gates_net {
  dict lappend nets [list [dict get $gates_ratio $key] $values] $key
}
set at_sram 0
set sram_gates 0
set others 0
foreach net [lsort -real -decreasing -index 0 [dict keys $nets]] {
  set keys [dict get $nets $net]
  set ratio [lindex $net 0]
  lassign [lindex $keys 0] x0 y0 x1 y1
  set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
  set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
  set place ""
  foreach inst $macros {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set best ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      set pin [$iterm getBBox]
      set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $iterm] }
    }
    set place "inside [$inst getName]"
    if {$best ne ""} {
      set iterm [lindex $best 1]
      append place ", nearest input [[$iterm getMTerm] getName] (net [[$iterm getNet] getName])"
    }
  }
  if {$place ne ""} {
    incr at_sram
    incr sram_gates [llength $keys]
  } else {
    incr others
    set place "outside the SRAMs"
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] getType] ne "CORE" || $x < [$box xMin] || $x > [$box xMax] ||
          $y < [$box yMin] || $y > [$box yMax]} continue
      set inputs [lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        list "[[$iterm getMTerm] getName] [[$iterm getNet] getName]"
      }]
      set place "at cell [$inst getName] ([[$inst getMaster] getName]), inputs [join $inputs {, }]"
    }
  }
  set markers 0
  set steps {}
  set where {}
  foreach key $keys {
    incr markers [llength [dict get $gates $key]]
    lappend steps {*}[dict get $gates $key]
    lappend where [format "%.2f %.2f" {*}[lrange $key 0 1]]
  }
  puts [format "antenna-strict: ratio %.1f, %d markers (%s) at %d gates (%s), %s" $ratio $markers \
    [join [lsort -unique $steps] " "] [llength $keys] [join $where ", "] $place]
}

if {$others} {
  puts "antenna-strict: $others nets outside the SRAMs are listed only: the kit's deck and sign-off's antenna check judge standard cells"
}
if {$at_sram} {
  fail "$at_sram nets with $sram_gates gates inside the SRAMs"
}
puts "antenna-strict: PASS no marker at an SRAM input"
