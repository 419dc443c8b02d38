# Review timing of the pins and macro inputs

source flow/corner_session.tcl

proc worst_slack_to {side pins} {
  set path [lindex [find_timing_paths -path_delay $side -to $pins -group_path_count 1] 0]
  if {$path eq ""} { return "" }
  return [get_property $path slack]
}

# Collect the SRAM input pins, clocks aside
set sram_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getMTerm] getName]
    if {[string match *CLK $name]} continue
    lappend sram_inputs [get_pins "[$inst getName]/$name"]
  }
}
puts "review-timing: [llength $sram_inputs] SRAM input pins"

# Check each finding's pins
set checks [list \
  spi_miso_setup max [get_ports spi_miso] \
  spi_miso_hold min [get_ports spi_miso] \
  result_setup max [get_ports {res_data[*] res_valid res_kind}] \
  result_hold min [get_ports {res_data[*] res_valid res_kind}] \
  sram_input_hold min $sram_inputs]
set failures 0
foreach {name side pins} $checks {
  set slack [worst_slack_to $side $pins]
  if {$slack eq ""} {
    puts "review-timing: FAIL $name has no timed path at the $corner corner"
    incr failures
    continue
  }
  puts [format "FIGURE %s_slack_%s_ns %.3f" $name $corner $slack]
  if {$slack < 0} { incr failures }
}
report_checks -path_delay min -to $sram_inputs -digits 3 -format end -group_path_count 5

if {$failures} {
  puts "review-timing: FAIL at the $corner corner"
  exit 1
}
puts "review-timing: PASS at the $corner corner"
