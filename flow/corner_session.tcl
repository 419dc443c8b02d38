# One corner of a placed or routed database, with the sign-off constraints

set odb $::env(CHECK_ODB)
set corner $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cells pads srams

# Read one corner only: with two, the forwarded clock's latency mixes them
puts "Reading $odb at the $corner corner"
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
read_db $odb
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set masters [[$inst getMaster] getName] 1 }
}
foreach master [dict keys $masters] { read_liberty $sram_lib/${master}_$srams.lib }

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/satuna.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} elseif {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "global_routing"} {
  source flow/layer_rc.tcl
  estimate_parasitics -global_routing
} else {
  source flow/layer_rc.tcl
  estimate_parasitics -placement
}

