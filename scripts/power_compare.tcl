# Imaging and power-virus power

proc fail {message} {
  puts "power-compare: FAIL $message"
  exit 1
}

# Compare the figures of earlier sessions, one a run
if {[info exists ::env(POWER_RESULTS)]} {
  set figures [dict create]
  foreach path $::env(POWER_RESULTS) {
    if {![file readable $path]} { fail "missing result $path" }
    set source [open $path r]
    set line [string trim [read $source]]
    close $source
    if {![regexp {^(\w+) ([0-9.eE+-]+) ([0-9.eE+-]+) ([0-9.eE+-]+) (\w+)$} $line -> run core pad total parasitics]} {
      fail "unparsed result '$line' in $path"
    }
    dict set figures $run [list $core $pad $total]
    puts [format "FIGURE power_%s_core_mw %.2f" $run [expr {$core * 1000.0}]]
    puts [format "power-compare: %s core %.2f mW, pads %.2f mW, total %.2f mW, typical corner, %s parasitics" \
            $run [expr {$core * 1000.0}] [expr {$pad * 1000.0}] [expr {$total * 1000.0}] $parasitics]
  }
  foreach run {workload virus} {
    if {![dict exists $figures $run]} { fail "no figure for run $run" }
  }
  set imaging [lindex [dict get $figures workload] 0]
  set virus [lindex [dict get $figures virus] 0]
  if {$virus <= $imaging} {
    fail [format "the virus draws %.2f mW of core power, imaging %.2f mW" [expr {$virus * 1000}] [expr {$imaging * 1000}]]
  }
  puts [format "power-compare: the virus draws %.2f times the core power of imaging" [expr {$virus / $imaging}]]
  puts "power-compare: PASS"
  exit 0
}

# Otherwise find the power of one run, in a session of its own so that no activity is left over
foreach name {POWER_ODB POWER_RUN POWER_SAIF POWER_FROM_NS POWER_TO_NS POWER_SPEF POWER_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set run $::env(POWER_RUN)
set parasitics [expr {[info exists ::env(POWER_PARASITICS)] ? $::env(POWER_PARASITICS) : "extracted"}]

# Typical corner views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach size {1024x16 1024x32 1024x64 512x64 512x32 256x16} {
  lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}
foreach library $libraries {
  if {![file readable $library]} { fail "missing Liberty $library" }
  puts "power-compare: reading $library"
  read_liberty $library
}

# Read the database and the functional constraints
if {![file readable $::env(POWER_ODB)]} { fail "missing database $::env(POWER_ODB)" }
puts "power-compare: reading $::env(POWER_ODB)"
read_db $::env(POWER_ODB)
set ::env(SIGNOFF_MODE) func
puts "power-compare: reading constraints/satuna.sdc in mode func"
read_sdc constraints/satuna.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires with the platform's rules, which are the typical ones, or read
# the parasitics that the first run of this check extracted
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set spef $::env(POWER_SPEF)
if {$parasitics eq "extracted" && [info exists ::env(POWER_SPEF_READ)]} {
  if {![file readable $spef]} { fail "missing parasitics $spef" }
  puts "power-compare: reading $spef"
  read_spef $spef
} elseif {$parasitics eq "extracted"} {
  if {![file readable $rules]} { fail "missing extraction rules $rules" }
  puts "power-compare: extracting parasitics with $rules"
  define_process_corner -ext_model_index 0 typ
  file delete -force $spef
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  if {![file exists $spef]} { fail "extraction wrote no parasitics, so $::env(POWER_ODB) is not routed" }
  read_spef $spef
} elseif {$parasitics eq "placement"} {
  puts "power-compare: NOTE parasitics estimated from placement, not extracted"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  fail "unknown POWER_PARASITICS $parasitics"
}

# Every driven net must carry its parasitics
if {$parasitics eq "extracted"} {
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
  puts "power-compare: $spare_drivers spare cell outputs without parasitics left out"
  puts "power-compare: $unannotated drivers without parasitics"
  if {$unannotated > 0.01 * [llength [get_nets *]]} { fail "$unannotated drivers have no parasitics" }
}

# Verilator writes the end time of the run as DURATION, so give it the window's length
set saif $::env(POWER_SAIF)
set from_ns $::env(POWER_FROM_NS)
set to_ns $::env(POWER_TO_NS)
if {![file readable $saif]} { fail "missing activity $saif" }
set source [open $saif r]
set text [read $source]
close $source
if {![regexp {\(TIMESCALE\s+1\s*(ps|ns)\)} $text -> unit]} { fail "$saif has no TIMESCALE of 1 ps or 1 ns" }
if {![regexp {\(DURATION\s+(\d+)\)} $text -> duration]} { fail "$saif has no DURATION" }
set scale [expr {$unit eq "ps" ? 1000 : 1}]
if {$duration != $to_ns * $scale} { fail "$saif ends at $duration $unit, not at $to_ns ns" }
regsub {\(DURATION\s+\d+\)} $text "(DURATION [expr {($to_ns - $from_ns) * $scale}])" text
set patched [file rootname $saif].window.saif
set output [open $patched w]
puts -nonewline $output $text
close $output
unset text
puts "power-compare: reading $patched, $from_ns to $to_ns ns of run $run"
read_saif -scope power_trace/bench/dut $patched

# Take activity from the run for nearly every pin, as signoff's own power check does
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set counts [dict create]
foreach line [split [string trim $annotation] "\n"] {
  if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} { fail "unparsed annotation line '$line'" }
  dict set counts $origin $count
}
if {![dict exists $counts unannotated]} { fail "no unannotated count in the annotation report" }
set pins [tcl::mathop::+ {*}[dict values $counts]]
puts "power-compare: pin activity by origin: $counts"
if {[dict get $counts unannotated] > 0.05 * $pins} {
  fail "$run leaves [dict get $counts unannotated] of $pins pins without activity"
}

# Totals by group: the total comes first, then sequential, combinational, clock, macro and pad
report_power
set values [sta::design_power [sta::cmd_scene]]
if {[llength $values] != 24} { fail "unexpected power report of [llength $values] values" }
set total [lindex $values 3]
set parts 0.0
foreach index {7 11 15 19 23} { set parts [expr {$parts + [lindex $values $index]}] }
if {$total <= 0 || abs($parts - $total) > 0.01 * $total} { fail "groups add to $parts W, total $total W" }
set pad [lindex $values 23]
set core [expr {$total - $pad}]
set output [open $::env(POWER_RESULT) w]
puts $output "$run $core $pad $total $parasitics"
close $output
puts [format "power-compare: %s core %.2f mW, pads %.2f mW, written to %s" $run [expr {$core * 1000.0}] \
        [expr {$pad * 1000.0}] $::env(POWER_RESULT)]
