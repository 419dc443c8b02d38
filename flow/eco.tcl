# Timing ECO on the routed database

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]

# Read both corners, the routed database and the flow's constraints
define_corners slow fast
foreach corner {slow fast} {
  lassign [dict get $views $corner] cells pads srams
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $platform/lib/$pads.lib
  foreach lib [glob $sram_lib/RM_IHPSG13_1P_*_$srams.lib] { read_liberty -corner $corner $lib }
}
puts "eco: reading $::env(ECO_IN)"
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl

# Cells barred and fill cells, as the flow's settings give them
set file [open flow/config.mk]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach key {DONT_USE_CELLS FILL_CELLS} {
  if {![regexp -line "^export $key\\s*\\??=\\s*(.*)$" $text -> value]} { utl::error FLW 950 "no $key in flow/config.mk" }
  set setting($key) [string trim $value]
}
set_dont_use $setting(DONT_USE_CELLS)

# Parasitics of the routed layout, from sign-off's extraction where it exists and is newer than
# the database
set spef_names {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef}
set extracted 1
foreach corner {slow fast} {
  set spef [file join $::env(ECO_SPEF_DIR) [dict get $spef_names $corner]]
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(ECO_IN)]} { set extracted 0 }
}
if {$extracted} {
  foreach corner {slow fast} { read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) [dict get $spef_names $corner]] }
  puts "eco: parasitics from $::env(ECO_SPEF_DIR)"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  puts "eco: parasitics extracted here, one set for both corners"
}

# Hold margin of every round, in the ECO's view and in sign-off's tables. The ECO's view, both
# corners in one session with sign-off's parasitics, read func hold never more than 0.0001 ns
# above sign-off's (8,775 endpoints of base_eco1), but a round moves sign-off's hold slack of
# endpoints that it does not touch: by up to 0.024 ns from base_eco1 to base_eco2, and by
# 0.027 ns on a scan hop from the SPI flip-flops, whose tree's root net the first round split. The
# specification's 0.02 ns at sign-off and that move need 0.047 ns, so 0.05 ns.
set hold_margin 0.05

# Hold checks that sign-off finds below the margin in any mode and corner (shift mode times the
# SPI flip-flops on the test clock, which the flow's constraints leave out, and sign-off also
# times the typical corner), and each pin's worst setup slack, for the delay cells below
set other_mode_pins {}
set setup_slacks {}
if {[info exists ::env(ECO_TIMING)] && [file isdirectory $::env(ECO_TIMING)] && $extracted} {
  set tables [glob -nocomplain [file join $::env(ECO_TIMING) * * sta.tsv]]
  if {[llength $tables] == 0} { utl::error FLW 951 "no sta.tsv under $::env(ECO_TIMING)" }
  foreach table $tables {
    set view [join [lrange [file split $table] end-2 end-1] /]
    set file [open $table]
    while {[gets $file line] >= 0} {
      set fields [split $line "\t"]
      if {[lindex $fields 0] ne "slack"} continue
      lassign [lrange $fields 1 5] side check - slack name
      if {$side eq "max" && $check eq "setup"} {
        if {![dict exists $setup_slacks $name] || $slack < [dict get $setup_slacks $name]} {
          dict set setup_slacks $name $slack
        }
      }
      if {$side ne "min" || $check ne "hold" || $slack >= $hold_margin} continue
      if {![dict exists $other_mode_pins $name] || $slack < [lindex [dict get $other_mode_pins $name] 0]} {
        dict set other_mode_pins $name [list $slack $view [lindex $fields 6]]
      }
    }
    close $file
  }
}

# SRAM inputs that flow/sram_antenna.py flags on this database: metal that reaches the pin with
# no driver or diode joined on the steps below it
if {![info exists ::env(ECO_ANTENNA)] || ![file exists $::env(ECO_ANTENNA)]} { utl::error FLW 955 "no SRAM antenna table (ECO_ANTENNA)" }
set antenna_pins {}
set file [open $::env(ECO_ANTENNA)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "instance\t*" $line]} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 7} { utl::error FLW 956 "unread line in $::env(ECO_ANTENNA): $line" }
  if {[lindex $fields 6] eq "yes"} { lappend antenna_pins [lrange $fields 0 5] }
}
close $file
puts "eco: [llength $antenna_pins] SRAM inputs flagged by flow/sram_antenna.py"

# Stop here unless a violation, a hold check below the margin or a flagged SRAM input remains
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "eco: worst setup slack %.3f ns, worst hold slack %.3f ns" [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance violations, the pads' board loads among them"
puts "eco: [dict size $other_mode_pins] hold checks of sign-off below [format %.2f $hold_margin] ns in any mode and corner"

# Take sign-off's verdicts where its run is given: the pads' board loads, which sign-off
# holds to their tables' range, always count here
set judged 0
set short {}
if {$extracted && [info exists ::env(ECO_TIMING)]} {
  set report_path [file join [file dirname $::env(ECO_TIMING)] report.json]
  if {![file exists $report_path]} { utl::error FLW 953 "no $report_path" }
  package require json
  set file [open $report_path]
  set report [json::json2dict [read $file]]
  close $file
  set failing {}
  foreach check {slack electrical clocks} {
    if {![dict exists $report checks $check status]} { utl::error FLW 954 "no $check verdict in $report_path" }
    if {[dict get $report checks $check status] ne "pass"} { lappend failing $check }
  }
  puts "eco: sign-off's timing checks that fail: [expr {[llength $failing] ? $failing : "none"}]"
  set judged 1

  # Sign-off's setup goals (signoff/satuna.toml), release 1.1's target at the slow corner: a
  # round also runs while a goal's figure lies below its bound, since the slack check passes at 0
  # (run rel13e stopped at +0.165 ns against +0.170 ns)
  set file [open signoff/satuna.toml]
  set text [read $file]
  close $file
  set goals [regexp -all -inline {\[\[goal\]\]\s*figure\s*=\s*"(setup_slack_[^"]+)"\s*min\s*=\s*([-+0-9.]+)} $text]
  if {[llength $goals] == 0} { utl::error FLW 959 "no setup goal in signoff/satuna.toml" }
  set short {}
  set lowest ""
  foreach {- figure bound} $goals {
    if {![dict exists $report figures $figure]} { utl::error FLW 964 "no figure $figure in $report_path" }
    set value [dict get $report figures $figure]
    if {$lowest eq "" || $value < $lowest} { set lowest $value }
    if {$value < $bound} { lappend short [format "%s %.3f ns, at least %.3f ns" $figure $value $bound] }
  }
  puts "eco: sign-off's setup goals missed: [expr {[llength $short] ? [join $short {; }] : "none"}]"

  # Where a missed goal is all that is left, and the round before gained less than 5 ps on it, a
  # further round of sizing would do no better: the rounds stop, and sign-off reports the miss
  if {[llength $short] && [llength $failing] == 0 && [dict size $other_mode_pins] == 0 && [llength $antenna_pins] == 0 &&
      [info exists ::env(ECO_PREVIOUS_REPORT)] && $::env(ECO_PREVIOUS_REPORT) ne ""} {
    set file [open $::env(ECO_PREVIOUS_REPORT)]
    set previous [json::json2dict [read $file]]
    close $file
    set before ""
    foreach {- figure bound} $goals {
      if {![dict exists $previous figures $figure]} { utl::error FLW 965 "no figure $figure in $::env(ECO_PREVIOUS_REPORT)" }
      set value [dict get $previous figures $figure]
      if {$before eq "" || $value < $before} { set before $value }
    }
    if {$lowest - $before < 0.005} {
      puts [format "eco: setup goal missed at %.3f ns, %+.3f ns over the round before: the rounds stop" $lowest [expr {$lowest - $before}]]
      exit 0
    }
  }
}
if {[dict size $other_mode_pins] == 0 && [llength $antenna_pins] == 0 && (($judged && [llength $failing] == 0 && [llength $short] == 0) ||
    (!$judged && $setup >= 0 && $hold >= 0 && $electrical == 0))} {
  puts "eco: no violation, nothing to do"
  exit 0
}

# Record every net's pins and every cell's place and master
proc snapshot {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    dict set pins [$net getName] [lsort $names]
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return [list $pins $cells]
}

# Hold slack of a pin in this session, or nothing where it times no hold check there
proc hold_slack {name} {
  set paths [find_timing_paths -to [get_pins $name] -path_delay min]
  if {[llength $paths] == 0} { return "" }
  return [get_property [lindex $paths 0] slack]
}

# Repair with the routed wires held, then legalize the new and resized cells
set view_before {}
dict for {name entry} $other_mode_pins { dict set view_before $name [hold_slack $name] }
remove_fillers
lassign [snapshot] pins_before cells_before
source flow/fastroute.tcl
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# Setup to 0.22 ns in the ECO's view: at 0.15 ns release 1.0 came out at +0.170 ns in sign-off,
# the least that the specification's setup target of release 1.1 allows. Only sizing is used,
# because the other moves rewire nets whose parasitics come from sign-off's extraction: in run
# rel13c two pin swaps a round gained about 0.15 ns in this view and none in sign-off's, three
# rounds in a row on one matcher path, and a new buffer on that path then stopped repair with
# RSZ-0074 (a global route that reached one of the net's two pins)
repair_timing -setup_margin 0.22 -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_buffering -verbose

# Mend the hold checks that repair leaves below the margin (RSZ-0064) with a delay cell at each pin
set mended 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port]} continue
  set net [get_nets -of_objects $pin]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $pin -buffer_name eco_hold_$mended
  incr mended
}
puts "eco: $mended hold misses mended with a delay cell"

# Mend the hold checks that sign-off found below the margin, with a chain of delay cells at the
# pin. Each cell gives about 0.25 ns at the fast corner and up to 1 ns at the slow one; one left a
# miss of 0.294 ns at -0.049 ns, so a chain covers the miss with 0.1 ns to spare, and a pin gets
# no chain that its own setup slack in sign-off's worst mode can't carry.
set mended 0
set refused 0
dict for {name entry} $other_mode_pins {
  lassign $entry slack view start
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { utl::error FLW 952 "no single pin $name" }

  # Count what repair has already given the pin in this session's view, for a miss in the
  # functional mode that this session times. A shift-mode miss is taken as sign-off found it:
  # in run c2 repair mended scan_en to read_addr[8]/SCE in this view, and shift mode kept
  # -0.035 ns
  set before [dict get $view_before $name]
  set after [hold_slack $name]
  if {$before ne "" && $after ne "" && [string match func/* $view]} { set slack [expr {$slack + $after - $before}] }
  if {$slack >= $hold_margin} continue
  set cells [expr {int(ceil((0.1 - $slack) / 0.25))}]
  set setup_slack [expr {[dict exists $setup_slacks $name] ? [dict get $setup_slacks $name] : 1e9}]
  if {$setup_slack < $cells * 1.0 + 0.15} {
    puts [format "eco: %s left at %.3f ns hold (%s), its setup slack %.3f ns can't carry %d delay cells" \
      $name $slack $view $setup_slack $cells]
    incr refused
    continue
  }
  for {set cell 0} {$cell < $cells} {incr cell} {
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $pin -buffer_name eco_mode_hold_$mended
    incr mended
  }
  puts [format "eco: %s from %s at %.3f ns hold (%s, after repair), %d delay cells" $name $start $slack $view $cells]
}
puts "eco: $mended delay cells on hold checks of sign-off below the margin, $refused left"

# Give a register that the tree hangs far from its clock buffer a buffer of its own beside it,
# since the long wire slows its clock edge past the limit (one register 400 um from a trunk
# buffer read 320 ps at the typical corner, against 150 ps)
set far 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set origin [[$driver getInst] getLocation]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set place [[$iterm getInst] getLocation]
    set distance [expr {(abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])) / double([$block getDbUnitsPerMicron])}]
    if {$distance < 200} continue
    set name "[[$iterm getInst] getName]/CLK"
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins [get_pins $name] -buffer_name eco_sink_$far \
      -location [list [expr {[lindex $place 0] / double([$block getDbUnitsPerMicron])}] [expr {[lindex $place 1] / double([$block getDbUnitsPerMicron])}]]
    puts [format "eco: %s buffered, %.0f um from its clock buffer" $name $distance]
    incr far
  }
}

# Buffer each macro input over its slew limit at its driver, with the pin's antenna diodes on
# the buffer's side: repair_design left rec_fifo's A_DIN[15] behind an o21ai_1 at 0.617 ns
# against 0.595 ns through two rounds of run r13a
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set buffered_inputs 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || [$iterm isOutputSignal]} continue
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads [list $name]
  foreach load [$net getITerms] {
    if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} { lappend loads [[$load getInst] getName]/[[$load getMTerm] getName] }
  }
  set box [$driver getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins [get_pins $loads] \
    -buffer_name eco_macro_input_$buffered_inputs \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  puts "eco: $name over its slew limit, buffered at its driver [[$driver getInst] getName] with [expr {[llength $loads] - 1}] diodes"
  incr buffered_inputs
}

# Buffer each macro output over its capacitance limit beside its pin, since repair leaves
# macro pins alone (SRAM outputs of 64 fF drove up to 87 fF of extracted wire)
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set text [sta::redirect_string_end]
set buffered 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} continue
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -buffer_name eco_macro_$buffered \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  puts "eco: $name buffered beside the macro"
  incr buffered
}

# Give each flagged SRAM input a buffer beside its pin, outside the macro on the pin's side, with
# the pin's diodes on its output: the net from the buffer to the pin is a few micrometres long,
# and the long wire ends at the buffer's input, a standard cell that the flow's and sign-off's
# antenna checks read. A clock pin is left as it is, and listed.
set antenna_buffered 0
foreach entry $antenna_pins {
  lassign $entry inst_name pin_name net_name estimate
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { utl::error FLW 957 "no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} { utl::error FLW 958 "$inst_name/$pin_name is not on net $net_name" }
  if {[$net getSigType] eq "CLOCK"} {
    puts "eco: $inst_name/$pin_name left unbuffered, a clock pin, estimate $estimate"
    continue
  }
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set sides [list \
    [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north] \
    [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east]]
  set step [expr {5.0 * $dbu}]
  switch [lindex [lsort -integer -index 0 $sides] 0 1] {
    south { set y [expr {[$box yMin] - $step}] }
    north { set y [expr {[$box yMax] + $step}] }
    west { set x [expr {[$box xMin] - $step}] }
    east { set x [expr {[$box xMax] + $step}] }
  }
  set loads [list $inst_name/$pin_name]
  foreach load [$net getITerms] {
    if {[[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
    set near [[$load getInst] getBBox]
    if {abs(([$near xMin] + [$near xMax]) / 2 - $x) + abs(([$near yMin] + [$near yMax]) / 2 - $y) < 30 * $dbu} {
      lappend loads [[$load getInst] getName]/[[$load getMTerm] getName]
    }
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [get_pins $inst_name/$pin_name]] \
    -load_pins [get_pins $loads] -buffer_name eco_sram_antenna_$antenna_buffered \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts "eco: $inst_name/$pin_name buffered beside its pin with [expr {[llength $loads] - 1}] diodes, estimate $estimate"
  incr antenna_buffered
}

# Split clock nets over the fanout limit of 8 under buffers of their own, so that every load
# keeps the same number of stages
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  if {[llength $loads] <= 8} continue
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set pins {}
    foreach name [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      lappend pins [get_pins $name]
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $pins \
      -buffer_name [$net getName]_split$group
  }
  puts "eco: clock net [$net getName] with [llength $loads] loads split under $groups buffers"
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $cells_before $name] 2] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Drop the wiring of every net whose pins changed or moved, and route those again
lassign [snapshot] pins_after cells_after
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set touched $name 1 }
}
dict for {name cell} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} continue
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, wiring of $destroyed dropped"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
repair_antennas
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

# Fill the rows again and tie every new cell to the supplies
filler_placement $setting(FILL_CELLS)
global_connect
check_placement

# Write the database before extraction, which drops the router's patches (a database written
# after it read 15,086 Metal2 minimum-area violations in sign-off's routing check)
write_db $::env(ECO_OUT)
write_sdc $::env(ECO_OUT_SDC)
puts "eco: wrote $::env(ECO_OUT)"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
