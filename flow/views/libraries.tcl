# Liberty of one corner

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Pad and SRAM views of each corner; the kit's SRAMs have their fast view at -55 C only
set corner_views [dict create \
  slow_1p08V_125C {sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ_1p20V_25C {sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast_1p32V_m40C {sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_views $corner] pad_view sram_view

puts "views: Liberty of the $corner corner"
read_liberty $platform_lib/sg13g2_stdcell_$corner.lib
read_liberty $platform_lib/$pad_view.lib

# Read the SRAMs that the database places
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set sram_masters [[$inst getMaster] getName] 1 }
}
foreach master [lsort [dict keys $sram_masters]] {
  read_liberty $sram_lib/${master}_$sram_view.lib
}
