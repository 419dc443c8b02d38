# Satuna-CSE flow settings

export DESIGN_NAME = satuna_chip
export DESIGN_NICKNAME = satuna
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = flow/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 10000

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = 1024x16 1024x32 1024x64 512x64 512x32 256x16
SRAM_NAMES = $(foreach size,$(SRAMS),RM_IHPSG13_1P_$(size)_c2_bm_bist)

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                        sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*

# Floorplan
export FOOTPRINT_TCL = flow/pads.tcl
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL = flow/rows.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/post_pdn.tcl
export CORE_UTILIZATION_TARGET = 53
export DONT_BUFFER_PORTS = 1

# Routing layers for signals
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree: leaves of at most 7 registers, so that an SRAM clock pin hung on a leaf after the
# tree is built stays within the fanout limit of 8
export CTS_CLUSTER_SIZE = 7
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SATUNA_SDC = flow/flow_tree.sdc
export HOLD_SLACK_MARGIN = 0.1

# Wire parasitics fitted to sign-off's extraction: the platform's values read long nets, mostly
# on Metal5, at half their capacitance, so that two ECO rounds had to mend 1.2 ns after routing
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

# Repair margins: pins over their capacitance limit had passed repair in an earlier run. The
# setup margin lies above release 1.1's target of +0.170 ns at sign-off, since the routed
# database reads about what the flow's repair reached: +0.100 ns on a margin of 0.1 in run rel13e
export SETUP_SLACK_MARGIN = 0.25
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing: antenna diodes beside the SRAM inputs, which the macro abstracts hide from antenna repair
export PRE_GLOBAL_ROUTE_TCL = flow/sram_diodes.tcl

# Routing: fill cells without decaps, which break M1.b beside some cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Repair antennas after detailed routing only: at global route, repair_antennas ran on one
# thread for over 35 minutes without ending
export SKIP_ANTENNA_REPAIR = 1
