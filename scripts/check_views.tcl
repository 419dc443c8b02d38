# Port timing of the final database for the view check

read_db $::env(CHECK_ODB)
set corner $::env(CHECK_CORNER)
set conditions $::env(CHECK_CONDITIONS)
source flow/views/libraries.tcl

# List each bond pad with the net on its pin
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "COVER"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    puts "bondpad [[$iterm getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Read the constraints: as sign-off reads them, or as the timing model was written, without
# board drivers, derates, uncertainty and the forwarded clock, with the sample bus at the pins
set sdc $::env(CHECK_SDC)
if {$conditions eq "model"} {
  set from [open $sdc]
  set sdc $::env(CHECK_OUT)/undriven_$corner.sdc
  set to [open $sdc w]
  foreach line [split [read $from] \n] {
    if {![string match set_driving_cell* $line]} { puts $to $line }
  }
  close $from
  close $to
}
read_sdc $sdc
set sample_bus [get_ports {smp_data[*] smp_valid smp_line smp_frame}]
if {$conditions eq "model"} {
  delete_generated_clock [get_clocks res_clk]
  unset_timing_derate
  unset_clock_uncertainty [all_clocks]
  set_input_delay 0 -clock pix_clk $sample_bus
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(CHECK_SPEF)
puts "check-views: $corner corner, $conditions conditions, [llength [all_clocks]] clocks"

proc worst_slack {side args} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] 0]
  if {$path eq ""} { return "none" }
  return [format %.6f [get_property $path slack]]
}

# Report the sample bus against pix_clk
set period [get_property [get_clocks pix_clk] period]
foreach port [lsort [lmap one $sample_bus { get_full_name $one }]] {
  set setup [worst_slack max -from [get_ports $port]]
  set hold [worst_slack min -from [get_ports $port]]
  if {$conditions eq "model"} {
    puts "timing setup_margin $port [format %.6f [expr {$period - $setup}]]"
    puts "timing hold_margin $port [format %.6f [expr {-$hold}]]"
  } else {
    puts "timing setup_slack $port $setup"
    puts "timing hold_slack $port $hold"
  }
}

# Report the result bus and spi_miso
set outputs [lmap one [get_ports {res_data[*] res_valid res_kind spi_miso}] { get_full_name $one }]
if {$conditions eq "signoff"} {
  foreach port [lsort $outputs] {
    puts "timing output_setup_slack $port [worst_slack max -to [get_ports $port]]"
    puts "timing output_hold_slack $port [worst_slack min -to [get_ports $port]]"
  }
}

# Find the arrival of each output edge after the clock edge that launches it
proc arrival {port transition side clock edge} {
  set found ""
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> tag_clock tag_edge]} continue
    if {$tag_clock ne $clock || $tag_edge ne $edge} continue
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]) * 1e9}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
  }
  $paths finish
  if {$found eq ""} { return "none" }
  return [format %.6f $found]
}
sta::worst_slack_cmd max
if {$conditions eq "model"} {
  foreach port [lsort $outputs] {
    set launch [expr {$port eq "spi_miso" ? "spi_clk ^" : "pix_clk v"}]
    foreach transition {rise fall} {
      puts "timing clock_to_output $port $transition [arrival $port $transition max {*}$launch]"
    }
  }
  puts "timing clock_to_output res_clk rise [arrival res_clk rise max pix_clk ^]"
  puts "timing clock_to_output res_clk fall [arrival res_clk fall max pix_clk v]"
} else {
  # Sign-off gives the forwarded clock's latency at its pin midway between early and late
  set early [arrival res_clk rise min res_clk ^]
  set late [arrival res_clk rise max res_clk ^]
  if {$early eq "none" || $late eq "none"} {
    puts "timing res_clk_latency res_clk none"
  } else {
    puts "timing res_clk_latency res_clk [format %.6f [expr {($early + $late) / 2}]]"
  }
}
puts "check-views: done"
