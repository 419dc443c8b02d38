# Flow constraints before the clock tree

source constraints/satuna.sdc

# Give the forwarded clock the delay of its gate, delay chain and pad, which an ideal clock
# lacks before the tree; the clock tree step reads constraints/satuna.sdc alone
set_clock_latency -source 7.1 [get_clocks res_clk]

# Leave the test inputs free in the flow, so that repair buffers the scan enable (5,434 loads)
# and the other nets that the modes hold constant, and times the shift paths as well
unset_case_analysis [get_ports {test_mode scan_en mbist_en}]

# Tighter slew than the cells' own limit (2.5 ns at the slow corner), so that repair buffers the
# long nets on which the extracted layout read slews over 3 ns where placement estimated less
set_max_transition 1.5 [current_design]

# Scan enable against the test clock, so that repair sees its hold in shift mode (the tester
# may change it at the clock edge); its setup there has four times this period
set_input_delay -clock pix_clk -max 2.5 [get_ports scan_en]
set_input_delay -clock pix_clk -min 0.0 [get_ports scan_en]
