# Core supply pads to the core ring

# Hooks are sourced inside a proc: share these with the procs below
global tech strap_layers via_rule cut_size cut_space bottom_enclosure top_enclosure via_keepouts \
  dbu widest line_space narrowest side_space

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set strap_layers {TopMetal2 TopMetal1}

# Keep 5 um beside a strap, since TopMetal2 lines over 5 um wide need it over a parallel run
# of 50 um (TM2.bR), and 2 um past its ends
set side_space [expr {round(5.0 * $dbu)}]
set end_space [expr {round(2.0 * $dbu)}]
set narrowest [expr {round(10.0 * $dbu)}]

# Split a strap into lines of at most 28 um with 5 um between them, since the kit needs a slit in
# metal over 30 um wide (Slt.c) and TopMetal2 lines over 5 um wide need 5 um of space (TM2.bR)
set widest [expr {round(28.0 * $dbu)}]
set line_space [expr {round(5.0 * $dbu)}]

# TopVia2 arrays as the kit's viagen67 rule draws them
set via_rule [$tech findViaGenerateRule viagen67]
set cut_size [expr {round(0.9 * $dbu)}]
set cut_space [expr {round(1.06 * $dbu)}]
set bottom_enclosure [expr {round(0.5 * $dbu)}]
set top_enclosure [expr {round(0.55 * $dbu)}]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$ax0 >= $bx1 || $bx0 >= $ax1 || $ay0 >= $by1 || $by0 >= $ay1} { return {} }
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# Shapes on the top layers: special wires and via enclosures of every supply net, and pad pins
proc top_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lassign [$box getViaXY] x y
          foreach via_box [$via getBoxes] {
            set layer [[$via_box getTechLayer] getName]
            if {$layer in $::strap_layers} {
              set rect [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
              lappend shapes [list [$net getName] $layer $rect [$box getWireShapeType]]
            }
          }
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer in $::strap_layers} {
            lappend shapes [list [$net getName] $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$box getWireShapeType]]
          }
        }
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isPad]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        if {[$layer getName] ni $::strap_layers} continue
        lappend shapes [list [[$iterm getNet] getName] [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] PIN]
      }
    }
  }
  return $shapes
}

# Cut an interval list by a blocked interval
proc cut_intervals {intervals low high} {
  set kept {}
  foreach interval $intervals {
    lassign $interval from to
    if {$high <= $from || $low >= $to} { lappend kept $interval; continue }
    if {$low > $from} { lappend kept [list $from $low] }
    if {$high < $to} { lappend kept [list $high $to] }
  }
  return $kept
}

# Parts of a box outside another box
proc subtract {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} { return [list $box] }
  set parts {}
  if {$hy0 > $y0} { lappend parts [list $x0 $y0 $x1 $hy0] }
  if {$hy1 < $y1} { lappend parts [list $x0 $hy1 $x1 $y1] }
  set low [expr {max($y0, $hy0)}]
  set high [expr {min($y1, $hy1)}]
  if {$hx0 > $x0} { lappend parts [list $x0 $low $hx0 $high] }
  if {$hx1 < $x1} { lappend parts [list $hx1 $low $x1 $high] }
  return $parts
}

# TopVia2 cuts already drawn, each widened by the cut spacing
proc via_keepouts {} {
  set keepouts {}
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          if {[[$via_box getTechLayer] getName] ne "TopVia2"} continue
          lappend keepouts [list [expr {$x + [$via_box xMin] - $::cut_space}] [expr {$y + [$via_box yMin] - $::cut_space}] \
            [expr {$x + [$via_box xMax] + $::cut_space}] [expr {$y + [$via_box yMax] + $::cut_space}]]
        }
      }
    }
  }
  return $keepouts
}

# Via arrays over an overlap of a TopMetal1 and a TopMetal2 shape, kept clear of every cut
# already drawn: two arrays over one overlap merge their cuts into squares that break TV2.a/b
proc add_vias {swire box} {
  set parts [list $box]
  foreach keepout $::via_keepouts {
    set kept {}
    foreach part $parts { lappend kept {*}[subtract $part $keepout] }
    set parts $kept
  }
  set cuts 0
  foreach part $parts {
    lassign [add_via_array $swire $part] count cut_box
    if {$count == 0} continue
    incr cuts $count
    lassign $cut_box x0 y0 x1 y1
    lappend ::via_keepouts [list [expr {$x0 - $::cut_space}] [expr {$y0 - $::cut_space}] \
      [expr {$x1 + $::cut_space}] [expr {$y1 + $::cut_space}]]
  }
  return $cuts
}

# One via array over an overlap of a TopMetal1 and a TopMetal2 shape
proc add_via_array {swire box} {
  lassign $box x0 y0 x1 y1
  set pitch [expr {$::cut_size + $::cut_space}]
  set grid [expr {round(0.01 * $::dbu)}]
  set columns [expr {($x1 - $x0 - 2 * $::top_enclosure - $::cut_size - $grid) / $pitch + 1}]
  set rows [expr {($y1 - $y0 - 2 * $::top_enclosure - $::cut_size - $grid) / $pitch + 1}]
  if {$columns < 1 || $rows < 1} { return {0 {}} }
  set name "pad_strap_via_${columns}x${rows}"
  set via [[ord::get_db_block] findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create [ord::get_db_block] $name]
    $via setViaGenerateRule $::via_rule
    set params [$via getViaParams]
    $params setBottomLayer [$::tech findLayer TopMetal1]
    $params setCutLayer [$::tech findLayer TopVia2]
    $params setTopLayer [$::tech findLayer TopMetal2]
    $params setXCutSize $::cut_size
    $params setYCutSize $::cut_size
    $params setXCutSpacing $::cut_space
    $params setYCutSpacing $::cut_space
    $params setXBottomEnclosure $::bottom_enclosure
    $params setYBottomEnclosure $::bottom_enclosure
    $params setXTopEnclosure $::top_enclosure
    $params setYTopEnclosure $::top_enclosure
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
  }
  # Centre the array on a 10 nm grid, so that its cuts lie on the kit's 5 nm grid
  set x [expr {($x0 + $x1) / 2 / $grid * $grid}]
  set y [expr {($y0 + $y1) / 2 / $grid * $grid}]
  odb::dbSBox_create $swire $via $x $y STRIPE
  set half_width [expr {($columns * $pitch - $::cut_space) / 2}]
  set half_height [expr {($rows * $pitch - $::cut_space) / 2}]
  return [list [expr {$columns * $rows}] \
    [list [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] [expr {$y + $half_height}]]]
}

# Lines of at most the widest width across an interval, with gaps that keep clear of the net's
# own shapes inside it, since a shape left in a gap would leave notches on both sides
proc split_lines {from to inside} {
  set count [expr {int(ceil(double($to - $from + $::line_space) / ($::widest + $::line_space)))}]
  set lines {}
  set start $from
  for {set line 1} {$line < $count} {incr line} {
    set grid [expr {round(0.01 * $::dbu)}]
    set width [expr {($to - $start - ($count - $line) * $::line_space) / ($count - $line + 1) / $grid * $grid}]
    set gap_low [expr {$start + $width}]
    foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
      set low [expr {$start + $width + $step * round(0.5 * $::dbu)}]
      set high [expr {$low + $::line_space}]
      if {$low - $start > $::widest || $low - $start < $::narrowest} continue
      set clear 1
      foreach shape $inside {
        lassign $shape shape_low shape_high
        if {$shape_high + $::side_space > $low && $shape_low - $::side_space < $high} { set clear 0 }
      }
      if {$clear} { set gap_low $low; break }
    }
    lappend lines [list $start $gap_low]
    set start [expr {$gap_low + $::line_space}]
  }
  lappend lines [list $start $to]
  return $lines
}

# Core supply pads, each with the pin that its bond pad feeds
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "PAD_POWER" || ![regexp {^sg13g2_IOPad(Vdd|Vss)$} [$master getName] -> kind]} continue
  set iterm [$inst findITerm [string tolower $kind]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { utl::error FLW 933 "[$inst getName] is not on VDD or VSS" }
  lappend pads [list $inst $iterm $net]
}
if {[llength $pads] != 12} { utl::error FLW 930 "expected 12 core supply pads, found [llength $pads]" }

set die [$block getDieArea]
set core [$block getCoreArea]
set shapes [top_shapes]
set via_keepouts [via_keepouts]
set joined 0
foreach entry $pads {
  lassign $entry inst iterm net
  set name [$inst getName]
  set box [$inst getBBox]

  # Edge of the pad, and the axis along which a strap runs to the core
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set across [expr {$edge in {west east} ? "x" : "y"}]
  set outward [expr {$edge in {west south} ? -1 : 1}]

  # Pin shapes on the core side of the pad; the strip at the bond pad is left out
  set pin_shapes {}
  foreach pair [$iterm getGeometries] {
    lassign $pair layer rect
    if {[$layer getName] ni $strap_layers} continue
    set near [expr {$across eq "x" ? ($edge eq "west" ? [$rect xMax] - [$box xMax] : [$box xMin] - [$rect xMin]) :
                                   ($edge eq "south" ? [$rect yMax] - [$box yMax] : [$box yMin] - [$rect yMin])}]
    if {abs($near) > round(40.0 * $dbu)} continue
    lappend pin_shapes [list [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
  }

  # Ring segment of the net along this edge
  set ring {}
  foreach shape $shapes {
    lassign $shape shape_net layer rect type
    if {$shape_net ne [$net getName] || $type ne "RING"} continue
    lassign $rect x0 y0 x1 y1
    set long [expr {$across eq "x" ? ($y1 - $y0) > ($x1 - $x0) : ($x1 - $x0) > ($y1 - $y0)}]
    set side [expr {$across eq "x" ? (($x0 + $x1) / 2 < ([$core xMin] + [$core xMax]) / 2 ? "west" : "east")
                                   : (($y0 + $y1) / 2 < ([$core yMin] + [$core yMax]) / 2 ? "south" : "north")}]
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    if {$long && $side eq $edge && ($ring eq "" || $length > [lindex $ring 2])} { set ring [list $layer $rect $length] }
  }
  if {$ring eq "" || $pin_shapes eq ""} { utl::error FLW 931 "$name: no ring segment or core-side pin of [$net getName]" }
  lassign $ring ring_layer ring_rect

  # Try each top layer: run from the outer edge of the pin to the inner edge of the ring, over
  # the pin's width, and keep the parts clear of other nets
  set best {}
  foreach layer $strap_layers {
    set same_layer_pin [lsearch -inline -index 0 $pin_shapes $layer]
    set pin [expr {$same_layer_pin ne "" ? $same_layer_pin : [lindex $pin_shapes 0]}]
    lassign [lindex $pin 1] px0 py0 px1 py1
    lassign $ring_rect rx0 ry0 rx1 ry1
    if {$across eq "x"} {
      set run [expr {$outward < 0 ? [list $px0 $rx1] : [list $rx0 $px1]}]
      set width [list [expr {max($py0, [$box yMin])}] [expr {min($py1, [$box yMax])}]]
    } else {
      set run [expr {$outward < 0 ? [list $py0 $ry1] : [list $ry0 $py1]}]
      set width [list [expr {max($px0, [$box xMin])}] [expr {min($px1, [$box xMax])}]]
    }
    set pieces [list $width]
    foreach shape $shapes {
      lassign $shape shape_net shape_layer rect
      if {$shape_layer ne $layer || $shape_net eq [$net getName]} continue
      lassign $rect x0 y0 x1 y1
      if {$across eq "x"} {
        set along [list $x0 $x1]
        set side [list $y0 $y1]
      } else {
        set along [list $y0 $y1]
        set side [list $x0 $x1]
      }
      if {[lindex $along 1] + $end_space <= [lindex $run 0] || [lindex $along 0] - $end_space >= [lindex $run 1]} continue
      set pieces [cut_intervals $pieces [expr {[lindex $side 0] - $side_space}] [expr {[lindex $side 1] + $side_space}]]
    }

    # Keep clear of the net's own shapes that run beside the strap, which would leave a notch
    # (TM1.b, TM2.b), unless they lie wholly inside or across it
    set inside {}
    foreach shape $shapes {
      lassign $shape shape_net shape_layer rect
      if {$shape_layer ne $layer || $shape_net ne [$net getName]} continue
      lassign $rect x0 y0 x1 y1
      if {$across eq "x"} {
        set along [list $x0 $x1]
        lassign [list $y0 $y1] side_low side_high
      } else {
        set along [list $y0 $y1]
        lassign [list $x0 $x1] side_low side_high
      }
      if {[lindex $along 1] + $end_space <= [lindex $run 0] || [lindex $along 0] - $end_space >= [lindex $run 1]} continue
      set kept_pieces {}
      foreach piece $pieces {
        lassign $piece from to
        if {$side_low <= $from && $side_high >= $to} {
          lappend kept_pieces $piece
        } elseif {$side_low >= $from && $side_high <= $to} {
          lappend kept_pieces $piece
          lappend inside [list $side_low $side_high]
        } else {
          lappend kept_pieces {*}[cut_intervals [list $piece] [expr {$side_low - $side_space}] [expr {$side_high + $side_space}]]
        }
      }
      set pieces $kept_pieces
    }
    set kept {}
    set total 0
    foreach piece $pieces {
      lassign $piece from to
      if {$to - $from < $narrowest} continue
      foreach line [split_lines $from $to $inside] {
        lappend kept $line
        incr total [expr {[lindex $line 1] - [lindex $line 0]}]
      }
    }
    if {$best eq "" || $total > [lindex $best 1]} { set best [list $layer $total $kept $run $pin] }
  }
  lassign $best layer total kept run pin
  if {$total == 0} { utl::error FLW 932 "$name: no clear path from the pad to the [$net getName] ring" }

  # Draw the strap pieces, and vias where they cross the pin or the ring on the other layer
  set swire [odb::dbSWire_create $net ROUTED]
  set pad_rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set cuts 0
  foreach piece $kept {
    lassign $piece from to
    if {$across eq "x"} {
      set rect [list [lindex $run 0] $from [lindex $run 1] $to]
    } else {
      set rect [list $from [lindex $run 0] $to [lindex $run 1]]
    }
    odb::dbSBox_create $swire [$tech findLayer $layer] {*}$rect STRIPE
    foreach target [list [list $ring_layer $ring_rect] $pin] {
      lassign $target target_layer target_rect
      if {$target_layer eq $layer} continue
      set crossing [overlap $rect $target_rect]
      if {$crossing ne ""} { incr cuts [add_vias $swire $crossing] }
    }
    lappend shapes [list [$net getName] $layer $rect STRIPE]

    # Feed the net at a pin on TopMetal2 over the pad; a strap on TopMetal1 gets a landing there
    set over [overlap $rect $pad_rect]
    if {$layer ne "TopMetal2"} {
      odb::dbSBox_create $swire [$tech findLayer TopMetal2] {*}$over STRIPE
      incr cuts [add_vias $swire $over]
      lappend shapes [list [$net getName] TopMetal2 $over STRIPE]
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer TopMetal2] {*}$over
    $bpin setPlacementStatus FIRM
  }
  puts [format "Pad strap: %-15s %s %s edge, %s, %.1f um wide in %d lines, %d cuts" $name [$net getName] $edge \
    $layer [expr {$total / double($dbu)}] [llength $kept] $cuts]
  incr joined
}
puts "Pad strap: $joined core supply pads joined to the core ring"
