# Insertion delay and skew of pix_clk

proc fail {message} {
  puts "clock-targets: FAIL $message"
  exit 1
}

foreach name {CLOCK_ODB CLOCK_CORNER CLOCK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CLOCK_CORNER)
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "extracted"}]

# Views of the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow { lassign {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} cells pads srams }
  fast { lassign {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C} cells pads srams }
  typ { lassign {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} cells pads srams }
  default { fail "unknown corner $corner" }
}
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
foreach size {1024x16 1024x32 1024x64 512x64 512x32 256x16} {
  lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$srams.lib
}
foreach library $libraries {
  if {![file readable $library]} { fail "missing Liberty $library" }
  puts "clock-targets: reading $library"
  read_liberty $library
}

# Read the routed database with the functional constraints
if {![file readable $::env(CLOCK_ODB)]} { fail "missing database $::env(CLOCK_ODB)" }
puts "clock-targets: reading $::env(CLOCK_ODB)"
read_db $::env(CLOCK_ODB)
set ::env(SIGNOFF_MODE) func
puts "clock-targets: reading constraints/satuna.sdc in mode func"
read_sdc constraints/satuna.sdc
set_propagated_clock [all_clocks]
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
if {$parasitics eq "extracted"} {
  if {![file readable $rules]} { fail "missing extraction rules $rules" }
  puts "clock-targets: extracting parasitics with $rules"
  define_process_corner -ext_model_index 0 nominal
  file delete -force $::env(CLOCK_SPEF)
  extract_parasitics -ext_model_file $rules
  write_spef $::env(CLOCK_SPEF)
  if {![file exists $::env(CLOCK_SPEF)]} { fail "extraction wrote no parasitics, so $::env(CLOCK_ODB) is not routed" }
  read_spef $::env(CLOCK_SPEF)

  # Every driven net must carry its parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "unparsed annotation report: $annotation" }
  # Leave out the spare cells' open outputs, which drive no wire until an ECO uses them
  set spare_drivers 0
  foreach line [split $annotation "\n"] {
    if {[string match "spare.*" [string trim $line]]} { incr spare_drivers }
  }
  set unannotated [expr {$unannotated - $spare_drivers}]
  puts "clock-targets: $spare_drivers spare cell outputs without parasitics left out"
  puts "clock-targets: wrote and read $::env(CLOCK_SPEF), $unannotated drivers without parasitics"
  if {$unannotated > 0.01 * [llength [get_nets *]]} { fail "$unannotated drivers have no parasitics" }
} elseif {$parasitics eq "placement"} {
  puts "clock-targets: NOTE parasitics estimated from placement, not extracted"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  fail "unknown CLOCK_PARASITICS $parasitics"
}

# Count the tree's cells from the clock pad, through buffers, inverters, gates and muxes
set block [ord::get_db_block]
set pad_pin [[$block findInst pad_pix_clk] findITerm p2c]
if {$pad_pin eq "NULL" || [$pad_pin getNet] eq "NULL"} { fail "no core net on the pix_clk pad" }
set nets [list [$pad_pin getNet]]
set seen [dict create]
set tree_cells 0
set widest 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp|mux2)} [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
    incr tree_cells
  }
  set widest [expr {max($widest, $loads)}]
}
puts "clock-targets: pix_clk tree of $tree_cells buffers, inverters, gates and muxes, widest net $widest loads"

# A built tree splits the thousands of sinks into clusters far smaller than this
set cluster_limit 64
if {$widest > $cluster_limit} { fail "pix_clk has no clock tree in $::env(CLOCK_ODB): one net drives $widest loads" }

# Insertion delay at each register and macro clock pin, taken from the timing check that the pin closes
set clock_pins [dict create]
foreach pin [all_registers -clock pix_clk -clock_pins] { dict set clock_pins [get_full_name $pin] 1 }
set latency [dict create]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
  if {![$end is_check]} continue
  set edge [$end target_clk_edge]
  if {$edge eq "NULL" || [get_name [$edge clock]] ne "pix_clk"} continue
  set clock_path [$end target_clk_path]
  if {$clock_path eq "NULL"} continue
  set pin [$clock_path pin]
  if {![dict exists $clock_pins [get_full_name $pin]]} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  dict set latency [get_full_name $pin] [list [expr {[$end target_clk_delay] * 1e9}] [[$inst getMaster] isBlock]]
}

# Split registers from macros
set registers {}
set macros {}
dict for {name entry} $latency {
  lassign $entry delay macro
  if {$macro} { lappend macros [list $delay $name] } else { lappend registers [list $delay $name] }
}
if {[llength $registers] == 0} { fail "no register is timed against pix_clk" }
if {[llength $macros] == 0} { fail "no macro is timed against pix_clk" }

# List the clock pins that no timed check reached
puts "clock-targets: $corner corner, $parasitics parasitics, [dict size $latency] of [dict size $clock_pins] pix_clk pins reached by a timed check"
set unreached 0
foreach name [dict keys $clock_pins] {
  if {[dict exists $latency $name]} continue
  if {[incr unreached] <= 5} { puts "clock-targets:   not reached: $name" }
}

proc summary {label entries} {
  set sorted [lsort -real -index 0 $entries]
  set total 0.0
  foreach entry $sorted { set total [expr {$total + [lindex $entry 0]}] }
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set mean [expr {$total / [llength $sorted]}]
  puts [format "clock-targets: %-9s %5d pins, insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
          $label [llength $sorted] [lindex $first 0] [lindex $last 0] $mean [expr {[lindex $last 0] - [lindex $first 0]}]]
  puts "clock-targets:   earliest [lindex $first 1], latest [lindex $last 1]"
  return [list [lindex $first 0] $mean [lindex $last 0]]
}
lassign [summary registers $registers] register_min register_mean register_max
lassign [summary macros $macros] macro_min macro_mean macro_max
puts [format "FIGURE clock_insertion_%s_ns %.3f" $corner $register_mean]
puts [format "FIGURE clock_spread_%s_ns %.3f" $corner [expr {$register_max - $register_min}]]
set window_min [expr {min($register_min, $macro_min)}]
set window_max [expr {max($register_max, $macro_max)}]
puts [format "FIGURE clock_window_%s_ns %.3f" $corner [expr {$window_max - $window_min}]]

# The plan clocks no macro ahead of the registers
if {$macro_min < $register_min} {
  fail [format "a macro is clocked %.3f ns before the earliest register" [expr {$register_min - $macro_min}]]
}
if {[info exists ::env(CLOCK_SPREAD_MAX_NS)] && $::env(CLOCK_SPREAD_MAX_NS) ne ""} {
  if {$window_max - $window_min > $::env(CLOCK_SPREAD_MAX_NS)} {
    fail [format "registers and SRAM clock pins arrive over %.3f ns, more than %s ns" [expr {$window_max - $window_min}] $::env(CLOCK_SPREAD_MAX_NS)]
  }
} else {
  puts "clock-targets: window of registers and SRAM clock pins reported, not judged"
}
puts "clock-targets: PASS"
