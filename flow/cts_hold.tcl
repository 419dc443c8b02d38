# Hold repair ahead of the tree stage's repair

# Repair hold alone, in rounds, until it meets the margin or stops gaining. The sample bus and
# scan inputs need three to seven delay cells a path, since the tree's insertion delay (3.3 ns at
# the slow corner) stands against 1.0 ns and 0.0 ns of minimum input delay, and an SRAM data
# input needs two at the slow corner. repair_timing adds one cell a path in each pass and ends
# after a pass in which a journal restore has zeroed its count of new buffers, which left the
# tree stage at -1.665 ns (RSZ-0064). The repair after the tree then starts with hold met and
# mends only what its setup repair disturbs.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set worst [sta::worst_slack_cmd min]
for {set round 1} {$round <= 4 && $worst < $hold_margin * 1e-9} {incr round} {
  repair_timing_helper -hold
  set before $worst
  set worst [sta::worst_slack_cmd min]
  puts [format "Hold: round %d of hold repair, worst hold slack %.3f ns" $round [expr {$worst * 1e9}]]
  if {$worst <= $before} break
}
