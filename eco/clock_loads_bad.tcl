# Bad input for the clock load check

read_db $::env(ECO1_IN)
set block [ord::get_db_block]

# Hang one more register on a pix_clk leaf that already carries eight loads
set full ""
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set loads 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
  if {$loads == 8} {
    set full $net
    break
  }
}
if {$full eq ""} { utl::error FLW 973 "no leaf with eight loads" }
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] bad_clock_load]
odb::dbITerm_connect [$flop findITerm CLK] $full
puts "clock-loads-bad: [$flop getName] on [$full getName]"
write_db $::env(ECO1_OUT)
