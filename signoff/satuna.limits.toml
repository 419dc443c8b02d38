# Satuna-CSE chip, level satuna: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 cells; ceiling at twice that
cells = 64000

# 2% (24 mV) at 1.25 times power-virus power is 1.6% at virus power
[limits]
ir_drop_pct = 1.6

# crossings and asynchronous inputs: at most one pixel clock period
[timing]
max_delay_ns = 10

# SPI clock, 10 MHz
[[timing.clock]]
name = "spi_clk"
modes = ["func", "shift", "mbist"]
optional = true
period_ns = 100
uncertainty_ns = [0.05, 0.3]

# scan shift and capture, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# pixel clock and forwarded result clock, 100 MHz
[[timing.clock]]
name = "*"
modes = ["func", "mbist"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

# sample bus, source-synchronous with pix_clk
[[timing.port]]
name = ["smp_data*", "smp_valid", "smp_line", "smp_frame"]
modes = ["func", "mbist"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"

# result bus against the forwarded res_clk: 5.0 ns setup, 1.0 ns hold
[[timing.port]]
name = ["res_data*", "res_valid", "res_kind"]
modes = ["func", "mbist"]
output_ns = [-1.0, 5.0]
load_ff = 10000

# forwarded clock output
[[timing.port]]
name = ["res_clk"]
modes = ["func", "shift", "mbist"]
load_ff = 10000

# SPI inputs
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"

# SPI output
[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_ns = [0.0, 45.0]
load_ff = 10000

# clock inputs
[[timing.port]]
name = ["pix_clk", "spi_sclk"]
modes = ["func", "shift", "mbist"]
driver = "sg13g2_buf_4"

# signals on Metal1 to Metal5; the grid also uses TopMetal1 and TopMetal2
[routing]
top_layer = "Metal5"

# the chip is delivered filled
[decks]
density = true

# one pixel per three cycles: 6,144 cycles a line for any mask
[[goal]]
figure = "bench_max_line_cycles"
max = 6144

# outline at RTL freeze: 4,240 um wide, as the south pad row sets it, by the height that
# 53% core utilization of the frozen netlist gives (1,897.56 um); closure does not grow the die
[[goal]]
figure = "die_area_um2"
max = 8050000
