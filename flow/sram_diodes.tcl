# Antenna diodes at the SRAM inputs

# Every macro input gets a diode. The macro abstracts give each input's gate area, but the
# SRAM's own wire behind the pin takes up to 82.4 of the limit of 200 (ANTENNAMAXAREACAR), which
# the flow's antenna repair and sign-off's check do not add. Tied inputs get one too: their tie
# cells sit 10 to 50 um away, and a diode on a constant costs no timing. Each gate that a macro
# drives gets one beside it as well. A diode counts only from the metal at which the route joins
# it, which the router does not choose for it, so the ECO stage reads each SRAM input's route
# (flow/sram_antenna.py) and gives a pin whose metal still reaches the flag a buffer beside it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {20.0 * $dbu}]

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} { utl::error FLW 960 "no sg13g2_antennanp in the libraries" }
set diode_mterm ""
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} { set diode_mterm [$mterm getName] }
}
set diode_width [$diode_master getWidth]

# Collect the macro inputs that carry a signal net, with the side that their pins face
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set sides [list \
      [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north] \
      [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east]]
    set side [lindex [lsort -integer -index 0 $sides] 0 1]
    lappend pins [list $x $y $side $iterm]
  }
}
puts "Diodes: [llength $pins] macro inputs with a net"

# Give each macro a buffer of its own, for at most four of its pins, on a signal net that the
# diodes would take over the Liberty's fanout limit of 8, so that repair, when it splits such a
# net, cannot part a diode from its pin
set max_fanout 8
set by_net {}
foreach entry $pins {
  set net [[lindex $entry 3] getNet]
  if {[$net getSigType] ne "CLOCK"} { dict lappend by_net $net $entry }
}
set buffered 0
dict for {net entries} $by_net {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads + [llength $entries] <= $max_fanout} continue
  set by_macro {}
  foreach entry [lsort -integer -index 0 $entries] { dict lappend by_macro [[lindex $entry 3] getInst] $entry }
  dict for {macro group} $by_macro {
    set room [expr {$max_fanout / 2}]
    for {set first 0} {$first < [llength $group]} {incr first $room} {
      set chunk [lrange $group $first [expr {$first + $room - 1}]]
      lassign [lindex $chunk 0] x y side
      set step [expr {10.0 * $dbu}]
      switch $side {
        south { set y [expr {[[$macro getBBox] yMin] - $step}] }
        north { set y [expr {[[$macro getBBox] yMax] + $step}] }
        west { set x [expr {[[$macro getBBox] xMin] - $step}] }
        east { set x [expr {[[$macro getBBox] xMax] + $step}] }
      }
      set loads [lmap entry $chunk {sta::find_pin "[$macro getName]/[[[lindex $entry 3] getMTerm] getName]"}]
      set net_option [expr {[llength $loads] > 1 ? [list -net [get_nets -of_objects [lindex $loads 0]]] : {}}]
      insert_buffer -buffer_cell sg13g2_buf_2 {*}$net_option -load_pins $loads -buffer_name sram_buffer_$buffered \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr buffered
    }
  }
}
puts "Diodes: $buffered buffers for nets that the diodes would take over the fanout limit"

# Rows within reach of a macro's pins
set reach {}
foreach entry $pins {
  set macro [[lindex $entry 3] getInst]
  dict set reach [$macro getName] [$macro getBBox]
}
set rows {}
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {name macro} $reach {
    if {[$box yMin] - [$macro yMax] < $limit && [$macro yMin] - [$box yMax] < $limit &&
        [$box xMin] - [$macro xMax] < $limit && [$macro xMin] - [$box xMax] < $limit} {
      lappend rows $row
      dict lappend rows_at [$box yMin] $row
      break
    }
  }
}

# Mark the sites that cells and hard blockages take in those rows. Fixed cells, such as the spare
# cells, and the clock tree's cells, which stay in place below, count as blockages, since the
# legalizer cannot move them aside for a diode.
set taken {}
set obstacles {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
}
foreach row $rows {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  foreach rect $obstacles {
    if {[$rect yMax] <= [$box yMin] || [$rect yMin] >= [$box yMax]} continue
    if {[$rect xMax] <= [$box xMin] || [$rect xMin] >= [$box xMax]} continue
    set first [expr {max(0, ([$rect xMin] - [$box xMin]) / $site_width)}]
    set last [expr {min([$row getSiteCount] - 1, ([$rect xMax] - [$box xMin] - 1) / $site_width)}]
    for {set site $first} {$site <= $last} {incr site} { dict set taken $row $site fixed }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  if {![dict exists $rows_at [$cell yMin]]} continue
  set kind [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} ? "fixed" : "cell"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set kind fixed }
  }
  foreach row [dict get $rows_at [$cell yMin]] {
    set box [$row getBBox]
    if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} continue
    set site_width [[$row getSite] getWidth]
    set first [expr {max(0, ([$cell xMin] - [$box xMin]) / $site_width)}]
    set last [expr {min([$row getSiteCount] - 1, ([$cell xMax] - [$box xMin] - 1) / $site_width)}]
    for {set site $first} {$site <= $last} {incr site} { dict set taken $row $site $kind }
  }
}

# Place each diode on the free sites nearest its pin, outside the macro on the pin's side.
# Where no free site lies within reach, it goes on the nearest sites that no blockage or other
# diode takes, and the legalizer moves the cells there aside.
set placed {}
set count 0
set crowded 0
foreach entry [lsort -integer -index 0 $pins] {
  lassign $entry x y side iterm
  set macro [[$iterm getInst] getBBox]
  foreach blocking {{cell fixed} fixed} {
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set span [expr {($diode_width + $site_width - 1) / $site_width}]
      switch $side {
        south { set outside [expr {[$box yMax] <= [$macro yMin]}] }
        north { set outside [expr {[$box yMin] >= [$macro yMax]}] }
        west { set outside [expr {[$box xMax] <= [$macro xMin]}] }
        east { set outside [expr {[$box xMin] >= [$macro xMax]}] }
      }
      if {!$outside} continue
      set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$dy >= $limit} continue
      set last [expr {[$row getSiteCount] - $span}]
      set center [expr {round(($x - $diode_width / 2.0 - [$box xMin]) / double($site_width))}]
      set center [expr {min(max($center, 0), $last)}]
      set offset [expr {max(0, abs([$box xMin] + $center * $site_width + $diode_width / 2 - $x) - $site_width)}]
      for {set step 0} {$step <= $last} {incr step} {
        set dx [expr {$offset + max(0, $step - 1) * $site_width}]
        if {$dx + $dy >= $limit || ($best ne "" && $dx + $dy >= [lindex $best 0])} break
        foreach site [list [expr {$center - $step}] [expr {$center + $step}]] {
          if {$site < 0 || $site > $last} continue
          set free 1
          for {set i 0} {$i < $span} {incr i} {
            set key [expr {$site + $i}]
            if {[dict exists $taken $row $key] && [dict get $taken $row $key] in $blocking} { set free 0; break }
          }
          if {!$free} continue
          set left [expr {[$box xMin] + $site * $site_width}]
          set cost [expr {abs($left + $diode_width / 2 - $x) + $dy}]
          if {$cost < $limit && ($best eq "" || $cost < [lindex $best 0])} { set best [list $cost $row $site $span $left] }
        }
      }
    }
    if {$best ne ""} break
    incr crowded
  }
  if {$best eq ""} {
    utl::error FLW 961 [format "no site within %.0f um of %s/%s" [expr {$limit / $dbu}] \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  lassign $best cost row site span left
  for {set i 0} {$i < $span} {incr i} { dict set taken $row [expr {$site + $i}] fixed }
  set diode [odb::dbInst_create $block $diode_master sram_diode_$count]
  $diode setOrient [$row getOrient]
  $diode setLocation $left [[$row getBBox] yMin]
  $diode setPlacementStatus FIRM
  odb::dbITerm_connect [$diode findITerm $diode_mterm] [$iterm getNet]
  lappend placed [list $diode $iterm $x $y]
  incr count
}
puts "Diodes: $crowded of $count placed over cells, for the legalizer to clear"

# The clock leaves stay within the Liberty's fanout limit of 8 with the diodes: flow/cts_post.tcl
# leaves room for a diode beside each SRAM clock pin that it hangs on the tree. No register is
# moved to another leaf here, since a register far from its new leaf's buffer arrives late.
foreach entry $placed {
  set net [[lindex $entry 1] getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads > $max_fanout} {
    utl::error FLW 963 "clock net [$net getName] has $loads loads with its diodes, over the fanout limit of $max_fanout"
  }
}

# A diode beside each gate that an SRAM output drives, on the load's own spot, for the legalizer
# to set beside it: the SRAM's output wire and the route to the gate make one antenna, and a new
# route can leave that gate's part of the net with no driver joined below its top metal
set load_diodes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isOutputSignal] || [[$load getInst] getMaster] eq $diode_master} continue
      if {[[[$load getInst] getMaster] isBlock]} continue
      set cell [[$load getInst] getBBox]
      set pin [$load getBBox]
      set diode [odb::dbInst_create $block $diode_master sram_load_diode_[llength $load_diodes]]
      $diode setOrient [[$load getInst] getOrient]
      $diode setLocation [expr {min(max([$pin xMin] - $diode_width / 2, [$cell xMin]), [$cell xMax] - $diode_width)}] [$cell yMin]
      $diode setPlacementStatus PLACED
      odb::dbITerm_connect [$diode findITerm $diode_mterm] [$output getNet]
      lappend load_diodes [list $diode $load]
    }
  }
}
puts "Diodes: [llength $load_diodes] beside the gates that the SRAMs drive"

# Tie the diodes to the supplies and legalize. The diodes stay firm, so that this and every
# later legalization moves other cells, such as hold buffers at the macro pins, and not them.
# The clock tree's cells (buffers, inverters and gates that drive a clock net) are held in place
# while the legalizer clears the diodes' sites, and set free again after: in run rel13e this step
# moved one tree buffer by 18 um. Registers may move aside on their leaves, since the diodes
# need the sites beside the SRAM pins where the read registers lie; the largest move is printed.
global_connect
set held {}
set clocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[$iterm isOutputSignal]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    } else {
      dict set clocked $inst [$inst getLocation]
    }
    break
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
set moved 0
set farthest 0
dict for {inst place} $clocked {
  lassign $place x y
  lassign [$inst getLocation] x1 y1
  set distance [expr {(abs($x1 - $x) + abs($y1 - $y)) / double($dbu)}]
  if {$distance > 0} { incr moved }
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "Diodes: %d clock tree cells held in place during legalization; %d of %d clocked cells moved, the farthest %.1f um" \
  [llength $held] $moved [dict size $clocked] $farthest]

# Check the distance of each diode from its pin after legalization
set farthest {}
set per_macro {}
foreach entry $placed {
  lassign $entry diode iterm x y
  set box [$diode getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  set macro [[$iterm getInst] getName]
  if {$distance > $limit} {
    utl::error FLW 962 [format "diode %s of %s/%s is %.1f um from its pin after legalization" \
      [$diode getName] $macro [[$iterm getMTerm] getName] [expr {$distance / double($dbu)}]]
  }
  dict incr per_macro $macro
  if {![dict exists $farthest $macro] || $distance > [dict get $farthest $macro]} {
    dict set farthest $macro $distance
  }
}
dict for {macro number} $per_macro {
  puts [format "Diodes: %3d beside %s, the farthest %.1f um from its pin" $number $macro \
    [expr {[dict get $farthest $macro] / double($dbu)}]]
}
puts "Diodes: $count placed"
set farthest 0
set beyond 0
foreach entry $load_diodes {
  lassign $entry diode load
  set box [$diode getBBox]
  set pin [$load getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) +
    abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $limit} {
    incr beyond
    puts [format "Diodes: %s of %s/%s is %.1f um from its pin" [$diode getName] [[$load getInst] getName] \
      [[$load getMTerm] getName] [expr {$distance / double($dbu)}]]
  }
}
puts [format "Diodes: %d beside the gates that the SRAMs drive, the farthest %.1f um from its pin, %d over %.0f um" \
  [llength $load_diodes] [expr {$farthest / double($dbu)}] $beyond [expr {$limit / $dbu}]]
