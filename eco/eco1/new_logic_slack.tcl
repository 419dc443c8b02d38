# Worst setup and hold slack into ECO 1's new logic (the new registers' data pins and rec_fifo's write
# data bits 15:0), timed as sign-off times it: the Liberty, database, parasitics and effective
# constraints that sign-off's timing folder of one mode and corner names. A report, not a
# check: sign-off's slack check judges every endpoint. It stops with an error when the folder
# lacks a file or no endpoint matches.
#   env ECO1_STA_DIR=build/signoff/satuna_eco1/timing/func/slow_1p08V_125C \
#     openroad -exit -no_init eco/eco1/new_logic_slack.tcl
set dir $::env(ECO1_STA_DIR)
set script [file join $dir sta.tcl]
foreach file [list $script [file join $dir effective.sdc]] {
  if {![file exists $file]} { error "eco1 slack: $file is missing" }
}
# The sign-off script names its inputs in its first lines
set text [read [open $script]]
foreach key {odb spef} {
  if {![regexp "set ::so::$key \"(\[^\"\]+)\"" $text -> $key]} { error "eco1 slack: no ::so::$key in $script" }
}
if {![regexp {set ::so::libs \[list ([^\]]+)\]} $text -> libs]} { error "eco1 slack: no ::so::libs in $script" }
foreach lib $libs { read_liberty $lib }
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
read_sdc [file join $dir effective.sdc]

set ends {}
foreach pattern {core.transmitter.cloud_pixels* core.transmitter.summary_cover* core.transmitter.written_cover*} {
  foreach cell [get_cells $pattern] { lappend ends [get_pins "[get_full_name $cell]/D"] }
}
set registers [llength $ends]
for {set bit 0} {$bit < 16} {incr bit} { lappend ends [get_pins "core.transmitter.rec_fifo.macro/A_DIN\[$bit\]"] }
if {$registers == 0} { error "eco1 slack: no new register found" }
puts "eco1 slack: $registers data pins of the new registers and 16 rec_fifo A_DIN pins in $dir"
foreach delay {max min} kind {setup hold} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -to $ends -group_path_count 1000 -endpoint_path_count 1] {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  if {$worst eq {}} { error "eco1 slack: no $kind path into the new logic" }
  set end [get_full_name [get_property $worst endpoint]]
  puts [format "eco1 slack: worst %s into the new logic: %.3f ns, at %s" $kind [get_property $worst slack] $end]
  report_checks -path_delay $delay -to [get_pins $end] -fields {cap slew fanout} -digits 3
}
