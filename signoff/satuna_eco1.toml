# Satuna-CSE chip, level satuna: ECO 1 (frame cloud cover) on release 1.1's routed database
include = ["signoff/satuna.limits.toml"]
name = "satuna_eco1"
patience = 6

design = "build/eco1/src/design.json"

# Views copied by make eco1-chip from the last variant of the ECO; the GDS has seal ring and fill
[vars]
chip = "build/eco1/chip"

[files]
synth = "$chip/satuna_chip_synth.v"
odb = "$chip/satuna_chip.odb"
gds = "$chip/satuna_chip.gds"

# Corners of the kit, with the pad cells' Liberty
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Modes: one constraint file, which reads the mode
[[mode]]
name = "func"
sdc = ["constraints/satuna.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/satuna.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/satuna.sdc"]

# Port budgets that the specification leaves to the implementation
[[timing.port]]
name = ["smp_data*", "smp_valid", "smp_line", "smp_frame"]
modes = ["shift"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["res_data*", "res_valid", "res_kind"]
modes = ["shift"]
output_ns = [-1.0, 5.0]
load_ff = 10000

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_en", "spi_cs_n", "spi_mosi"]
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["spi_miso"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = ["scan_out*", "mbist_done", "mbist_fail"]
output_pct = [0.0, 5.0]
load_ff = 10000

[[timing.port]]
name = ["rst_n", "rec_hold", "test_mode", "scan_en", "mbist_en"]
driver = "sg13g2_buf_4"

# Output pads drive the 10 pF board load, beyond their Liberty limits but within their tables
[[timing.macro_pin]]
name = ["pad_res_*/pad", "res_data_pads*/pad", "pad_spi_miso/pad", "scan_pads*/pad", "pad_mbist_*/pad"]
reason = "the specification's 10 pF board load lies above the pad's max_capacitance but inside its delay tables"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["rec_hold"]
reason = "record hold from the payload computer, asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["core.spi.req_toggle", "core.registers.ack_toggle"]
reason = "SPI register requests and acknowledges cross as toggles"

[[crossing]]
scheme = "qualified"
from = ["core.spi.req_write", "core.spi.req_addr", "core.spi.req_wdata", "core.registers.ack_rdata"]
reason = "held while the request or acknowledge toggle crosses, and read once its synchronized edge arrives"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["core.spi.*"]
modes = ["func"]
reason = "the SPI shifter and bit counter are reset directly, asserted and released asynchronously while spi_cs_n is high or rst_n is low, since spi_sclk runs only inside a frame and could not release a synchronizer (architecture, Level, clocks, modes and resets); the release by spi_cs_n is timed as recovery and removal against spi_clk, and the bench makes the first SPI access after each reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
gated_by = ["core.registers.soft_reset"]
reason = "chip reset, released through the reset synchronizers; the pipeline's synchronizer also takes the soft reset pulse between its stages"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["core.spi.*"]
modes = ["mbist"]
reason = "as in func: the SPI shifter and bit counter are reset directly by rst_n or spi_cs_n high, and released by spi_cs_n, timed as recovery and removal against spi_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["mbist"]
gated_by = ["core.registers.soft_reset"]
reason = "chip reset during memory test, released through the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode passes the pad reset straight through the reset wrappers, so that shifting never resets a chain"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after the floorplan and stitched after global placement"

# Power-virus run at the typical corner, fed at the supply pins over the twelve core supply
# pads, over its imaging window only, as power-compare takes it: reset and configuration ahead
# of the window would lower the average
[power]
workload = "+test=virus +cases=build/eco1/src/tests/cases"
from_ns = "imaging_start_ns"
to_ns = "imaging_end_ns"
corner = "typ_1p20V_25C"

# Release 1.1's final database, as make chip copied it, against the ECO's. The new registers
# and their leaf buffers join the clock tree, and the gates after them are the release's gates
# of rec_fifo's old data input cone that eco/eco1.tcl sweeps, which frozen placement counts as
# removed. The grid's top metals and their vias carry no signal, so the ECO leaves them as they are.
[frozen]
start = "build/chip/satuna_chip.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# begin: generated by eco/eco1/frozen_except.py from build/eco1/swept.tsv
except = [
  "core.transmitter.cloud_pixels*", "core.transmitter.summary_cover*",
  "core.transmitter.written_cover*", "eco1.clock_leaf_*", "_135674_", "_135676_", "_135679_",
  "_135687_", "_135692_", "_135697_", "_135702_", "_135705_", "_135708_", "_135709_", "_135714_",
  "_135720_", "_135722_", "_135725_", "_135726_", "_135729_", "_135732_", "_135734_", "_135736_",
  "_135738_", "_135739_", "_135741_", "_135744_", "_135746_", "_135748_", "_135750_", "_135751_",
  "_135756_", "_135758_", "_135760_", "_135761_", "_135764_", "_135768_", "_135771_", "_135773_",
  "_135774_", "_135778_", "_135781_", "_135783_", "_135784_", "_135787_", "_135791_", "_135793_",
  "_135795_", "_135796_", "_135800_", "_135802_", "_135804_", "_135805_", "_135808_", "_135814_",
  "_135816_", "_135818_", "_135819_", "_135825_", "_135827_", "_135829_", "_135830_", "_135833_",
  "_135837_", "_135839_", "_135841_", "_135843_", "_135850_", "_135854_", "_135856_", "_135859_",
  "_135862_", "_135863_", "_135865_", "_135867_", "_135875_", "_135877_", "_135881_", "_135885_",
  "_135887_", "_135889_", "_135894_", "_135897_", "_135899_", "_135900_", "_135905_", "_135908_",
  "_135909_", "_135911_", "_135914_", "_135916_", "_135918_", "_135919_", "_135924_", "_135926_",
  "_135927_", "_135929_", "_135932_", "_135934_", "_135936_", "_135937_", "_135942_", "_135944_",
  "_135945_", "_135947_", "_135952_", "_135955_", "_135958_", "_135959_", "_135961_", "_135966_",
  "_135968_", "_135970_", "_135973_", "_135976_", "_135978_", "_135979_", "_135981_", "_135986_",
  "_135989_", "_135992_", "_135995_", "_135997_", "_135999_", "_136000_", "_136002_", "_136006_",
  "_136008_", "_136010_", "_136013_", "_136015_", "_136017_", "_136018_", "_136020_", "_136024_",
  "_136026_", "_136028_", "fanout5686", "fanout7458", "fanout8492", "hold11271", "hold11272",
  "hold11278", "hold11279", "hold11286", "hold11316", "hold11348", "hold11350", "hold11354",
  "hold11966", "load_slew7296", "load_slew8317", "wire11919", "wire3036", "wire3037", "wire3038",
  "wire3039", "wire3145", "wire3146", "wire3147", "wire3148", "wire3149", "wire3150", "wire3151",
  "wire3152", "wire3153", "wire3185", "wire3186", "wire3187", "wire3188", "wire3189", "wire3190",
  "wire5017", "wire5018", "wire5019", "wire5020", "wire5021", "wire5022", "wire5023", "wire5024"
]
# end: generated
reason = "the ECO adds 54 registers on leaf buffers of their own to the pix_clk tree, and removes the 176 gates of rec_fifo's old data input cone that no load reads any more"

# Targets of the ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1060

# The extra rules run on their own, as for the release
[decks]
extra_rules = false
