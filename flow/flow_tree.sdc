# Flow constraints once the tree is built

source constraints/satuna.sdc

# Leave the test inputs free, as before the tree, so that repair keeps the scan enable buffered
# and times the shift paths as well
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]

# Leave the result bus to the single-corner check and to sign-off: with both corners in one
# session the forwarded clock's latency mixes them (slow data against a fast strobe), and repair
# would chase a violation that does not exist
set_false_path -to [get_ports {res_data[*] res_valid res_kind}]

# Tighter slew than the cells' own limit, as before the tree
set_max_transition 1.5 [current_design]

# Scan enable against the test clock, as before the tree
set_input_delay -clock pix_clk -max 2.5 [get_ports scan_en]
set_input_delay -clock pix_clk -min 0.0 [get_ports scan_en]

# In shift mode the tester drives spi_mosi against pix_clk, which reaches the SPI flip-flops
# through the test clock mux about 2.5 ns after the pad at the slow corner. The flow times those
# flip-flops on spi_clk only, so their hold is asked here with 2.5 ns to spare against spi_clk,
# which covers the later test clock; setup against spi_clk keeps 60 ns
set_input_delay -clock spi_clk -min -2.5 [get_ports spi_mosi]

# Keep spi_cs_n at its minimum input delay of mode func. It reaches only the resets of the SPI
# flip-flops, which the reset wrappers block in test mode, so sign-off times its removal in func
# alone; with the 2.5 ns above the flow asked 45 removal checks for up to 2.3 ns that sign-off
# never makes
