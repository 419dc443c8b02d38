# Clock net loads

read_db $::env(ECO1_IN)
set block [ord::get_db_block]
set limit [expr {[info exists ::env(ECO1_CLOCK_LIMIT)] ? $::env(ECO1_CLOCK_LIMIT) : 8}]

# Count the loads of every clock net, antenna diodes too, as sign-off's fanout check does
set checked 0
set crowded {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![regexp {clknet_} [$net getName]]} continue
  set loads 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {[regexp {sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  incr checked
  if {$loads > $limit} { lappend crowded "[$net getName] ($loads loads, $registers registers)" }
}
if {$checked == 0} { utl::error FLW 972 "no clock net in $::env(ECO1_IN)" }
puts "clock-loads: $checked clock nets read, limit $limit"

# Stop ahead of a timing round, which would split such a net under buffers of its own
if {[llength $crowded] > 0} {
  utl::error FLW 970 "clock nets over $limit loads, which a timing round would split: [join $crowded {, }]"
}
puts "clock-loads: no clock net over $limit loads"
