# Pixel clock tree geometry for a picture

proc fail {message} {
  puts "clock-picture: FAIL $message"
  exit 1
}

foreach name {PICTURE_ODB PICTURE_TEXT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set odb $::env(PICTURE_ODB)
if {![file readable $odb]} { fail "no database at $odb" }
puts "clock-picture: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

proc pin_um {iterm} {
  set box [$iterm getBBox]
  return "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
}

# Output pin of a tree cell, when the clock enters it on a clock input
proc tree_output {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
      || [string match sg13g2_dlygate* $master]} {
    set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
  } elseif {[string match sg13g2_mux2_* $master] && $pin in {A0 A1}} {
    set output [$inst findITerm X]
  } elseif {[string match *slgcp* $master] && $pin eq "CLK"} {
    set output [$inst findITerm GCLK]
  } else {
    return ""
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return "" }
  return $output
}

# Find the pad's core net without creating one
set pad [$block findInst pad_pix_clk]
if {$pad eq "NULL"} { fail "no instance pad_pix_clk" }
set root_pin [$pad findITerm p2c]
if {$root_pin eq "NULL" || [$root_pin getNet] eq "NULL"} { fail "pad_pix_clk has no core net" }
set band_tap [$block findInst clock_band_tap]
set stars_only [expr {[info exists ::env(PICTURE_STARS)] && $::env(PICTURE_STARS) eq "1"}]

set out [open $::env(PICTURE_TEXT) w]
puts $out "die [box_um [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { puts $out "macro [$inst getName] [box_um [$inst getBBox]]" }
}
puts $out "pad [$pad getName] [box_um [$pad getBBox]]"

# Walk the tree from the pad, one net a step
set queue [list [list [$root_pin getNet] $root_pin 0 0]]
set seen {}
set counts {}
set depth 0
set routed 0
set stars 0
set segments 0
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net driver level in_band
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1

  # Sort the loads into tree cells and sinks
  set loads {}
  set next {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [$iterm isOutputSignal]} continue
    lappend loads $iterm
    set output [tree_output $iterm]
    if {$output ne ""} {
      set below [expr {$in_band || [$iterm getInst] eq $band_tap}]
      lappend next [list [$output getNet] $output [expr {$level + 1}] $below]
    }
  }
  if {$level == 0} {
    set kind root
  } elseif {[llength $next] > 0} {
    set kind [expr {$in_band ? "band_trunk" : "trunk"}]
  } else {
    set kind [expr {$in_band ? "band_leaf" : "leaf"}]
  }
  dict incr counts $kind
  set depth [expr {max($depth, $level)}]
  lappend queue {*}$next
  if {$level > 0} {
    puts $out "cell $kind $level [pin_um $driver] [[$driver getInst] getName]"
  }

  # Draw the routed segments, or a star from the driver when the net has no detailed wire or
  # a placed tree is to be compared
  set wire [$net getWire]
  if {$wire ne "NULL" && !$stars_only} {
    incr routed
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isSegment]} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {$x1 - $x0 >= $y1 - $y0} {
          set y [expr {($y0 + $y1) / 2}]
          puts $out "wire $kind $level [um $x0] [um $y] [um $x1] [um $y]"
        } else {
          set x [expr {($x0 + $x1) / 2}]
          puts $out "wire $kind $level [um $x] [um $y0] [um $x] [um $y1]"
        }
        incr segments
      }
    }
  } else {
    incr stars
    foreach iterm [linsert $loads 0 $driver] {
      if {![[$iterm getInst] isPlaced]} { fail "[[$iterm getInst] getName] on [$net getName] is not placed" }
    }
    set from [pin_um $driver]
    foreach iterm $loads {
      puts $out "line $kind $level $from [pin_um $iterm]"
    }
  }
}
close $out

if {[dict size $seen] < 2} { fail "no tree below pad_pix_clk" }
if {$band_tap ne "NULL" && ![dict exists $counts band_leaf]} { fail "clock_band_tap drives no register net" }
dict for {kind count} $counts { puts "clock-picture: $count $kind nets" }
puts "clock-picture: [dict size $seen] nets to level $depth, $routed routed ($segments segments), $stars drawn as stars"
puts "clock-picture: wrote $::env(PICTURE_TEXT)"
