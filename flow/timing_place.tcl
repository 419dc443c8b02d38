# Timing after placement, slow corner, func mode

set results build/flow/results/ihp-sg13g2/satuna/base
if {[info exists ::env(CHECK_ODB)]} { set odb $::env(CHECK_ODB) } else { set odb $results/3_place.odb }
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_db $odb
set block [ord::get_db_block]

# Read the slow corner: cells, pads and every SRAM in the design
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set masters [[$inst getMaster] getName] 1 }
}
foreach master [dict keys $masters] { read_liberty $sram_lib/${master}_slow_1p08V_125C.lib }

set ::env(SIGNOFF_MODE) func
read_sdc flow/flow.sdc
source flow/layer_rc.tcl
estimate_parasitics -placement

# Report the cells, then slack
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isBlock] || [$master getType] in {COVER PAD PAD_SPACER} || [$master isFiller]} continue
  incr cells
  if {[string match *sdf* [$master getName]]} { incr flops }
}
puts "Cells placed: $cells, of which $flops scan flops"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay max -to [get_ports {res_data[*] res_valid res_kind}] -format end
