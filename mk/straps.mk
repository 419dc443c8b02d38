# Kit DRC on the supply pad regions of the floorplan, before the flow goes on from it

STRAP_DIR = build/strap_drc/$(FLOW_VARIANT)
STRAP_ODB ?= $(FLOW_RESULTS)/2_4_floorplan_pdn.odb
BITKIT_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
STRAP_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  $(foreach size,1024x16 1024x32 1024x64 512x64 512x32 256x16,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds) \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_io.gds $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds

.PHONY: strap-drc
strap-drc:
	rm -rf $(STRAP_DIR)
	mkdir -p $(STRAP_DIR)
	$(ORFS) do-klayout_tech do-klayout
	STRAP_ODB=$(STRAP_ODB) STRAP_DIR=$(STRAP_DIR) openroad -exit -no_init scripts/strap_clips.tcl \
	  > $(STRAP_DIR)/clips.log 2>&1 || { tail $(STRAP_DIR)/clips.log; exit 1; }
	GDS_ALLOW_EMPTY='$(BITKIT_CELLS)' klayout -zz -rd design_name=satuna_chip \
	  -rd in_def=$(basename $(STRAP_ODB))_straps.def -rd in_files="$(STRAP_GDS)" -rd seal_file= \
	  -rd out_file=$(STRAP_DIR)/straps.gds -rd layer_map= \
	  -rd tech_file=$(FLOW_WORK)/objects/ihp-sg13g2/satuna/$(FLOW_VARIANT)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(STRAP_DIR)/stream.log 2>&1 || { tail $(STRAP_DIR)/stream.log; exit 1; }
	$(PYTHON_EXE) scripts/strap_drc.py $(STRAP_DIR)/straps.gds $(STRAP_DIR)/clips.txt $(STRAP_DIR)
