# Final netlists

read_db $::env(VIEWS_ODB)
set out $::env(VIEWS_DIR)/satuna_chip

# Group the masters by what each netlist leaves out
set physical {}
set empty {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {[regexp {^(COVER|PAD_SPACER|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} $type]} {
      lappend physical [$master getName]
    }
    if {[regexp {^(COVER|CORE_SPACER)} $type]} { lappend empty [$master getName] }
  }
}

# Write the logic netlist without physical-only cells, as the flow writes its final netlist
puts "views: netlist $out.v"
write_verilog -remove_cells $physical $out.v

# Write the supply netlist with every cell that holds a device: pad fillers and corners carry
# substrate taps and the antenna cells diodes, while core fill and bond pads hold none
puts "views: netlist with supply pins $out.pg.v"
write_verilog -include_pwr_gnd -remove_cells $empty $out.pg.v
