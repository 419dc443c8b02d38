# Clock tree preparation

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} { return [string match sg13g2_buf_* [[$inst getMaster] getName]] }

# Find the forwarded clock's gate and delay chain, walking back from the res_clk pad
set pad_pin [lindex [pad_core_net res_clk] 1]
set net [$pad_pin getNet]
set chain {}
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} break
  set master [[$driver getMaster] getName]
  if {![string match sg13g2_dlygate* $master] && $master ne "sg13g2_slgcp_1"} break
  set chain [linsert $chain 0 $driver]
  $net setDoNotTouch 1
  if {$master eq "sg13g2_slgcp_1"} break
  set net [[$driver findITerm A] getNet]
}
if {[llength $chain] < 2 || [[[lindex $chain 0] getMaster] getName] ne "sg13g2_slgcp_1"} {
  utl::error FLW 940 "the forwarded clock chain from the res_clk pad is not a clock gate and delay cells"
}

# Place the gate and the delay cells in a row over the res_clk pad, ending at its pin, and keep
# the delay cells and their nets: the tree and repair must not buffer or resize them, since their
# delay sets the result bus window. The gate stays free, so that the tree can drive its clock pin.
set pin_box [$pad_pin getBBox]
set width 0
foreach inst $chain { incr width [[$inst getMaster] getWidth] }
set site [expr {round(0.48 * $dbu)}]
set core [$block getCoreArea]
set x [expr {(([$pin_box xMin] + [$pin_box xMax]) / 2 - $width) / $site * $site}]
set y [expr {[$core yMin] + round(3.78 * $dbu)}]
foreach inst $chain {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
  incr x [[$inst getMaster] getWidth]
}
puts [format "Clock: forwarded clock gate and %d delay cells placed at %.2f um over the res_clk pad" \
  [expr {[llength $chain] - 1}] [expr {$y / double($dbu)}]]
set ::forward_chain $chain

# Place each result bus register over its pad, as the forwarded clock's chain is, in its double
# drive: a long wire or a weak driver slows the pad's input edge, which moves the data out of
# its window (by 0.7 ns at the slow corner)
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(res_data\[\d\]|res_valid|res_kind)$} [$bterm getName]]} continue
  lassign [pad_core_net [$bterm getName]] net pin
  set driver [$net getFirstOutput]

  # Drop the buffers that repair put between register and pad while the register was far
  # from it; over its pad the register drives the pad alone
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    puts "Clock: buffer [$buffer getName] taken out between [$bterm getName] and its register"
    $pin disconnect
    odb::dbITerm_connect $pin $input
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    set net $input
    set driver [$net getFirstOutput]
  }
  if {$driver eq "NULL" || [[$driver getInst] findITerm Q] eq "NULL"} {
    utl::error FLW 945 "[$bterm getName] is not driven straight from a register"
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} { $inst swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2] }
  set pin_box [$pin getBBox]
  set x [expr {(([$pin_box xMin] + [$pin_box xMax] - [[$inst getMaster] getWidth]) / 2) / $site * $site}]
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Clock: $moved result bus registers placed over their pads"

# Take the SRAM clock pins off the tree and hang them on the register tree once it is built,
# since the tree builder would clock them on a macro tree of their own, apart from their flops
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [string match {*\[*} $name]} continue
    set pin [get_pins -quiet [$inst getName]/$name]
    if {[llength $pin] != 1 || ![sta::is_clock $pin]} continue
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Give the registers in the channel above the second SRAM row a tree of their own below one
# buffer at the row's west end. That row blocks Metal1 to Metal4 and Metal5 runs across it, so
# a branch of the register tree that crosses it is routed round its ends, up to 0.6 ns later
# than the tree builder's straight wire. flow/cts_post.tcl hangs the buffer on the register
# tree at the net that puts these registers at the mean arrival.
set second_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} { lappend second_row $inst }
}
if {[llength $second_row] == 0} { utl::error FLW 950 "no mirrored SRAM row" }
set row_x0 [$core xMax]
set row_y1 [$core yMin]
set north_y0 [$core yMax]
foreach inst $second_row {
  set box [$inst getBBox]
  set row_x0 [expr {min($row_x0, [$box xMin])}]
  set row_y1 [expr {max($row_y1, [$box yMax])}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > $row_y1} { set north_y0 [expr {min($north_y0, [$box yMin])}] }
}

# Move the band's register clock pins from the pixel clock's root net to the tap
set pix_net [lindex [pad_core_net pix_clk] 0]
set register_net $pix_net
set tap_net [odb::dbNet_create $block clock_band]
$tap_net setSigType CLOCK
set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_band_tap]
odb::dbITerm_connect [$tap findITerm A] $register_net
odb::dbITerm_connect [$tap findITerm X] $tap_net
set x [expr {($row_x0 - round(20 * $dbu)) / $site * $site}]
set row_height [expr {round(3.78 * $dbu)}]
set y [expr {[$core yMin] + (($row_y1 + $north_y0) / 2 - [$core yMin]) / $row_height * $row_height}]
$tap setLocation $x $y
$tap setPlacementStatus PLACED
set moved 0
foreach iterm [$register_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {$inst eq $tap || [$inst findITerm Q] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
  set box [$inst getBBox]
  if {[$box xMin] < $row_x0 || [$box yMin] < $row_y1 || [$box yMax] > $north_y0} continue
  $iterm disconnect
  odb::dbITerm_connect $iterm $tap_net
  incr moved
}
puts [format "Clock: %d registers of the band above the second SRAM row (x from %.1f, y %.1f to %.1f um) on clock_band_tap at %.1f %.1f um" \
  $moved [expr {$row_x0 / double($dbu)}] [expr {$row_y1 / double($dbu)}] [expr {$north_y0 / double($dbu)}] \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
if {$moved == 0} { utl::error FLW 951 "no register in the band above the second SRAM row" }
set ::band_tap $tap
set ::band_row [list $row_x0 $row_y1]
