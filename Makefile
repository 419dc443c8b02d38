# Satuna-CSE build

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_VARIANT ?= base
FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/satuna/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/satuna/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/satuna/$(FLOW_VARIANT)

# Each step that is not a stage of the flow appends its wall time to one log
STAGE_TIMES = build/stage_times.log
timed = /usr/bin/time -a -o $(STAGE_TIMES) -f '$(1) %e s %M KB'

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan place cts route finish gds chip chip-views signoff signoff-views eco stale ci-flow check-floorplan \
  timing-place early clean-flow

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place: stale
	$(ORFS) place

cts: stale
	$(ORFS) cts

route: stale
	$(ORFS) route

finish: stale
	$(ORFS) finish

# Restart the flow from the first stage whose own scripts changed in content since its
# database was built. Each stage keeps the digest of its scripts beside its database, so that
# a fresh checkout of unchanged scripts, which only looks newer, reuses the database.
STAGE_SCRIPTS = \
  2_1_floorplan.odb:flow/outline.tcl,flow/pads.tcl,flow/scan_replace.tcl,flow/scan_cells.tcl \
  2_2_floorplan_macro.odb:flow/macros.tcl \
  2_3_floorplan_tapcell.odb:flow/rows.tcl \
  2_4_floorplan_pdn.odb:flow/pdn.tcl,flow/post_pdn.tcl,flow/pad_straps.tcl,flow/spare_cells.tcl \
  3_3_place_gp.odb:flow/scan_stitch.tcl,flow/layer_rc.tcl \
  4_1_cts.odb:flow/cts_pre.tcl,flow/cts_post.tcl,flow/cts_hold.tcl,flow/check_forward.tcl,flow/corner_session.tcl,flow/flow_tree.sdc,constraints/satuna.sdc,constraints/func.sdc,constraints/spi.sdc \
  5_1_grt.odb:flow/fastroute.tcl,flow/tracks.tcl,flow/sram_diodes.tcl

stale:
	@for entry in $(STAGE_SCRIPTS); do \
	  stage=$(FLOW_RESULTS)/$${entry%%:*}; \
	  digest=$$(cat $$(echo $${entry#*:} | tr , ' ') | sha1sum | cut -c1-40); \
	  if [ -e $$stage ] && [ -e $$stage.inputs ] && [ "$$(cat $$stage.inputs)" != "$$digest" ]; then \
	    echo "stale: the scripts of $$stage changed, the flow restarts there"; \
	    rm -f $$stage; \
	    echo $$digest > $$stage.inputs; \
	    break; \
	  fi; \
	  mkdir -p $(FLOW_RESULTS); \
	  echo $$digest > $$stage.inputs; \
	done

# Final GDS: the flow's stream with the kit's seal ring, added in the design's top cell, and the
# density fill. The kit's fill script does not end its Activ and poly step on a die of this size,
# and its metal fill left 800 um windows over the logic under the 25% minimum (run base2), so the
# kit's script fills TopMetal1 and TopMetal2 only, scripts/metal_fill.py fills Metal1 to Metal5,
# and scripts/layer_fill.py fills Activ and GatPoly.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz

gds: finish
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/satuna_chip.gds

$(FLOW_RESULTS)/satuna_chip.gds: $(FLOW_RESULTS)/6_final.gds
	@set -- $$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2/p' $(FLOW_RESULTS)/6_final.def); \
	test -n "$$2" || { echo "gds: no die area in $(FLOW_RESULTS)/6_final.def"; exit 1; }; \
	width=$$(echo "$$1 / 1000" | bc -l); height=$$(echo "$$2 / 1000" | bc -l); \
	echo "gds: seal ring around the die of $$width by $$height um"; \
	$(call timed,$(FLOW_VARIANT) gds_sealring) env $(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd input=$(FLOW_RESULTS)/6_final.gds \
	  -rd width=$$height -rd height=$$width -rd output=$(FLOW_RESULTS)/6_sealed.gds \
	  > $(FLOW_LOGS)/6_sealring.log 2>&1 || { tail $(FLOW_LOGS)/6_sealring.log; exit 1; }
	@echo "gds: TopMetal1 and TopMetal2 fill"
	$(call timed,$(FLOW_VARIANT) gds_top_fill) env $(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd output_file=$(FLOW_RESULTS)/6_top_filled.gds \
	  -rd no_activ -rd no_metal $(FLOW_RESULTS)/6_sealed.gds > $(FLOW_LOGS)/6_filler.log 2>&1 \
	  || { tail $(FLOW_LOGS)/6_filler.log; exit 1; }
	@echo "gds: Metal1 to Metal5 fill"
	$(call timed,$(FLOW_VARIANT) gds_metal_fill) timeout -k 60 1200 env $(KLAYOUT_KIT) -r scripts/metal_fill.py -rd input=$(FLOW_RESULTS)/6_top_filled.gds \
	  -rd output=$(FLOW_RESULTS)/6_filled.gds -rd threads=4 > $(FLOW_LOGS)/6_metal_fill.log 2>&1 \
	  || { echo "gds: metal fill on four workers failed or timed out (an error in a worker can hang the pool), again in one process"; \
	  $(call timed,$(FLOW_VARIANT) gds_metal_fill_retry) timeout -k 60 3600 env $(KLAYOUT_KIT) -r scripts/metal_fill.py -rd input=$(FLOW_RESULTS)/6_top_filled.gds \
	  -rd output=$(FLOW_RESULTS)/6_filled.gds -rd threads=1 > $(FLOW_LOGS)/6_metal_fill.log 2>&1; } \
	  || { tail $(FLOW_LOGS)/6_metal_fill.log; exit 1; }
	@echo "gds: Activ and GatPoly fill"
	$(call timed,$(FLOW_VARIANT) gds_layer_fill) env $(KLAYOUT_KIT) -r scripts/layer_fill.py -rd input=$(FLOW_RESULTS)/6_filled.gds \
	  -rd output=$(FLOW_RESULTS)/6_layer_filled.gds > $(FLOW_LOGS)/6_layer_fill.log 2>&1 \
	  || { tail $(FLOW_LOGS)/6_layer_fill.log; exit 1; }
	mv $(FLOW_RESULTS)/6_layer_filled.gds $@

# Views that sign-off reads. Each ECO round times the routed views of the round before with
# sign-off and repairs what that run found, with its parasitics, in a variant of its own; the
# GDS is streamed from the last round that changed the database
CHIP_DIR = build/chip
# A round only runs where sign-off still finds a miss or a setup goal below its bound after the
# one before: in run c2 the second round's hold buffers were not timed by sign-off before the
# views were written, and in run rel13c three rounds left a setup miss. Each round after the
# first reads the round before's timing, and stops once the setup goal alone is missed and
# gained less than 5 ps
ECO_ROUNDS ?= 5
RESULTS_OF = $(FLOW_WORK)/results/ihp-sg13g2/satuna/$(1)

# ECO_FIRST_ROUND takes the rounds before it as they stand in the build, to go on with a run
# whose rounds were stopped
ECO_FIRST_ROUND ?= 1

chip: finish
	from=$(FLOW_VARIANT); \
	if [ $(ECO_FIRST_ROUND) -gt 1 ]; then from=$(FLOW_VARIANT)_eco$$(($(ECO_FIRST_ROUND) - 1)); \
	  test -e $(call RESULTS_OF,$$from)/6_final.odb || { echo "chip: no round $$(($(ECO_FIRST_ROUND) - 1)) to go on from"; exit 1; }; fi; \
	for round in $$(seq $(ECO_FIRST_ROUND) $(ECO_ROUNDS)); do \
	  previous=; if [ $$round -gt 1 ]; then previous=build/signoff/$(FLOW_VARIANT)_eco$$(($$round - 1))-input/report.json; fi; \
	  $(MAKE) --no-print-directory eco ECO_FROM_VARIANT=$$from ECO_VARIANT=$(FLOW_VARIANT)_eco$$round ECO_PREVIOUS_REPORT=$$previous || exit 1; \
	  if [ -e $(call RESULTS_OF,$(FLOW_VARIANT)_eco$$round)/6_final.odb ]; then from=$(FLOW_VARIANT)_eco$$round; else break; fi; \
	done; \
	echo "chip: final database from variant $$from"; \
	if [ $$from = $(FLOW_VARIANT) ]; then $(MAKE) --no-print-directory gds || exit 1; \
	else $(ORFS) FLOW_VARIANT=$$from do-gds && \
	  $(MAKE) --no-print-directory FLOW_VARIANT=$$from $(call RESULTS_OF,$$from)/satuna_chip.gds || exit 1; fi; \
	$(MAKE) --no-print-directory chip-views VIEWS=$(call RESULTS_OF,$$from)
	$(MAKE) --no-print-directory spare-check SPARE_ODB=$(CHIP_DIR)/satuna_chip.odb

chip-views:
	mkdir -p $(CHIP_DIR)
	@echo "chip: views from $(VIEWS)"
	cp $(VIEWS)/6_final.odb $(CHIP_DIR)/satuna_chip.odb
	cp $(VIEWS)/satuna_chip.gds $(CHIP_DIR)/satuna_chip.gds
	cp $(VIEWS)/6_final.v $(CHIP_DIR)/satuna_chip.v
	cp $(FLOW_RESULTS)/1_2_yosys.v $(CHIP_DIR)/satuna_chip_synth.v

# One timing ECO round on a routed database: sign-off times its views, and flow/eco.tcl
# repairs what remains and writes the patched database to a variant of its own, only where a
# violation remains
ECO_FROM_VARIANT ?= $(FLOW_VARIANT)
ECO_VARIANT ?= $(FLOW_VARIANT)_eco1
ECO_PREVIOUS_REPORT ?=
ECO_FROM = $(call RESULTS_OF,$(ECO_FROM_VARIANT))
ECO_RESULTS = $(call RESULTS_OF,$(ECO_VARIANT))
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/satuna/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/satuna/$(ECO_VARIANT)
ECO_SIGNOFF = build/signoff/$(ECO_VARIANT)-input
ECO_VIEWS = build/chip-$(ECO_VARIANT)-input

eco:
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_VIEWS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/satuna_chip.gds
	cp $(ECO_FROM)/6_final.odb $(ECO_VIEWS)/satuna_chip.odb
	cp $(ECO_FROM)/6_final.v $(ECO_VIEWS)/satuna_chip.v
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_VIEWS)/satuna_chip_synth.v
	$(call timed,$(ECO_VARIANT) eco_signoff_timing) signoff run signoff/satuna.toml -D chip=$(ECO_VIEWS) --only timing --out $(ECO_SIGNOFF) \
	  -j $(FLOW_CORES) > $(ECO_LOGS)/input_timing.log 2>&1 || true
	grep -E '^(PASS|FAIL|ERROR) |^ +fail |^SIGNOFF' $(ECO_LOGS)/input_timing.log
	test -s $(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	$(call timed,$(ECO_VARIANT) eco_sram_antenna) env ANT_IN=$(ECO_FROM)/6_final.odb ANT_OUT=$(ECO_REPORTS)/sram_antenna.tsv \
	  openroad -python -exit flow/sram_antenna.py > $(ECO_LOGS)/sram_antenna.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/sram_antenna.log; exit 1; }
	grep '^sram-antenna:' $(ECO_LOGS)/sram_antenna.log
	$(call timed,$(ECO_VARIANT) eco_repair) env ECO_IN=$(ECO_FROM)/6_final.odb ECO_SDC=$(ECO_FROM)/6_1_fill.sdc \
	  ECO_ANTENNA=$(ECO_REPORTS)/sram_antenna.tsv ECO_PREVIOUS_REPORT=$(ECO_PREVIOUS_REPORT) \
	  ECO_SPEF_DIR=$(ECO_SIGNOFF)/parasitics ECO_TIMING=$(ECO_SIGNOFF)/timing ECO_REPORTS=$(ECO_REPORTS) \
	  ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb ECO_OUT_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	  openroad -exit -no_init -threads $(FLOW_CORES) flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco.log; exit 1; }
	grep '^eco:' $(ECO_LOGS)/eco.log
	if [ -e $(ECO_RESULTS)/6_1_fill.odb ]; then \
	  cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/; \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report; \
	fi

# Full sign-off: every stage to the final GDS and the hand-off views, then the sign-off command
# on 11 cores beside the project's own checks on 4. The own checks time the routed database
# with the views' parasitics, since sign-off empties its folder as it starts; the IR maps read
# sign-off's drop, and the check of the views sign-off's timing, so both follow it.
SIGNOFF_CORES ?= 11
SIGNOFF_OUT = build/signoff/satuna
SIGNOFF_FLAGS ?=

signoff: chip
	$(MAKE) --no-print-directory signoff-views

# The same on views already built
signoff-views:
	$(call timed,views) $(MAKE) --no-print-directory views
	@echo "signoff: sign-off run in $(SIGNOFF_OUT) (log build/signoff_run.log), own checks beside it (log build/own_checks.log)"
	@status=0; \
	( $(call timed,signoff_run) signoff run signoff/satuna.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  > build/signoff_run.log 2>&1 ) & run=$$!; \
	$(call timed,own_checks) $(MAKE) --no-print-directory own-checks OWN_CHECKS="$(filter-out ir-maps,$(OWN_CHECKS))" \
	  REVIEW_SPEF=$(VIEWS_DIR)/satuna_chip_%.spef > build/own_checks.log 2>&1 || status=1; \
	wait $$run || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS=ir-maps IR_FOLDER=$(SIGNOFF_OUT)/ir >> build/own_checks.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory check-views > build/check_views.log 2>&1 \
	  && echo "own-checks: pass check-views" || { echo "own-checks: FAIL check-views (build/check_views.log)"; status=1; }; \
	grep '^own-checks:' build/own_checks.log; \
	tail -n 1 build/signoff_run.log; \
	$(PYTHON_EXE) scripts/stage_times.py --flow $(FLOW_WORK) --variant $(FLOW_VARIANT) --times $(STAGE_TIMES) \
	  --report $(SIGNOFF_OUT)/report.json > build/stage_times.txt || status=1; \
	cat build/stage_times.txt; \
	exit $$status

# Synthesis through global placement, with the checks that CI needs
ci-flow:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	for mode in func shift mbist; do \
	  SIGNOFF_MODE=$$mode CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb openroad -exit -no_init -threads $(FLOW_CORES) flow/check_flow.tcl \
	    > $(FLOW_REPORTS)/check_flow_$$mode.log 2>&1 || { cat $(FLOW_REPORTS)/check_flow_$$mode.log; exit 1; }; \
	  grep -E '^(ok|FAIL|check_flow)' $(FLOW_REPORTS)/check_flow_$$mode.log; \
	done
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb openroad -exit -no_init flow/check_floorplan.tcl \
	  > $(FLOW_REPORTS)/check_floorplan.log 2>&1 || { cat $(FLOW_REPORTS)/check_floorplan.log; exit 1; }
	grep -E '^(ok|FAIL|check_floorplan)' $(FLOW_REPORTS)/check_floorplan.log
	$(MAKE) --no-print-directory spare-check SPARE_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

check-floorplan:
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb openroad -exit -no_init flow/check_floorplan.tcl

timing-place: place
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb openroad -exit -no_init -threads $(FLOW_CORES) flow/timing_place.tcl \
	  | tee $(FLOW_REPORTS)/timing_place.log

early: place
	signoff run signoff/satuna.toml --early $(FLOW_RESULTS)/3_place.odb

clean-flow:
	rm -rf $(FLOW_WORK)

-include mk/*.mk
