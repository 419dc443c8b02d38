# ECO 1: frame cloud cover, on release 1.1's routed database

ECO1_DIR = build/eco1
ECO1_WORK = $(ECO1_DIR)/flow
ECO1_SYNTH = $(ECO1_WORK)/results/ihp-sg13g2/satuna/eco1/1_2_yosys.v
ECO1_VARIANT = eco1
ECO1_RESULTS = $(call RESULTS_OF,$(ECO1_VARIANT))
ECO1_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/satuna/$(ECO1_VARIANT)
ECO1_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/satuna/$(ECO1_VARIANT)
ECO1_CHIP = $(ECO1_DIR)/chip
ECO1_SIGNOFF = build/signoff/satuna_eco1
ECO1_ROUNDS = 3
ECO1_RELEASE_CELLS = $(ECO1_DIR)/release_cells.tsv
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

.PHONY: eco1-synth eco1-cone eco1-stage eco1-round eco1-chip eco1-signoff eco1-stop-check

# Synthesize the patched RTL with the release's synthesis settings
eco1-synth: eco1-src
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ECO1_WORK) FLOW_VARIANT=eco1 NUM_CORES=$(FLOW_CORES) \
	  VERILOG_FILES="$(sort $(wildcard $(ECO1_DIR)/src/rtl/*.sv))" synth

# Cones of the new registers and of the record FIFO's write data bits 15:0
eco1-cone: eco1-synth
	$(call timed,eco1 cone) python3 eco/cone.py --new $(ECO1_SYNTH) --old $(FLOW_RESULTS)/1_2_yosys.v \
	  --liberty $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	    $(wildcard $(KIT_SRAM_LIB)/RM_IHPSG13_1P_*_slow_1p08V_125C.lib) \
	  $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,--endpoint 'core.transmitter.rec_fifo.macro/A_DIN[$(bit)]') \
	  --register 'core.transmitter.cloud_pixels*' --register 'core.transmitter.summary_cover*' --register 'core.transmitter.written_cover*' \
	  --out $(ECO1_DIR)/cone.json | tee $(ECO1_DIR)/cone.log

# The functional ECO on the release's final database, which make chip copied to build/chip
eco1-stage: eco1-cone
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	rm -f $(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/6_final.odb
	release=""; for variant in $(FLOW_VARIANT)_eco3 $(FLOW_VARIANT)_eco2 $(FLOW_VARIANT)_eco1 $(FLOW_VARIANT); do \
	  if cmp -s $(call RESULTS_OF,$$variant)/6_final.odb $(CHIP_DIR)/satuna_chip.odb; then release=$$variant; break; fi; \
	done; \
	test -n "$$release" || { echo "eco1: no flow variant holds $(CHIP_DIR)/satuna_chip.odb"; exit 1; }; \
	echo "eco1: release database from variant $$release"; \
	$(call timed,eco1 stage) env ECO1_IN=$(CHIP_DIR)/satuna_chip.odb ECO1_SDC=$(call RESULTS_OF,$$release)/6_1_fill.sdc \
	  ECO1_CONE=$(ECO1_DIR)/cone.json ECO1_OUT=$(ECO1_RESULTS)/6_1_fill.odb ECO1_OUT_SDC=$(ECO1_RESULTS)/6_1_fill.sdc \
	  ECO1_REPORTS=$(ECO1_REPORTS) ECO1_SWEPT=$(ECO1_DIR)/swept.tsv ECO1_RELEASE_CELLS=$(ECO1_RELEASE_CELLS) \
	  openroad -exit -no_init -threads $(FLOW_CORES) eco/eco1.tcl > $(ECO1_LOGS)/eco1.log 2>&1 \
	  || { grep -E '^eco1|ERROR' $(ECO1_LOGS)/eco1.log | tail -20; exit 1; }
	grep '^eco1:' $(ECO1_LOGS)/eco1.log | grep -v 'stitched after'
	python3 eco/eco1/frozen_except.py $(ECO1_DIR)/swept.tsv signoff/satuna_eco1.toml --check
	cp $(ECO1_SYNTH) $(ECO1_RESULTS)/1_2_yosys.v
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-6_report

# Timing rounds as the release's, then the GDS and the views that sign-off reads
eco1-chip: eco1-stage
	from=$(ECO1_VARIANT); \
	for round in $$(seq 1 $(ECO1_ROUNDS)); do \
	  env ECO1_IN=$(call RESULTS_OF,$$from)/6_final.odb openroad -exit -no_init eco/clock_loads.tcl \
	    > $(ECO1_LOGS)/clock_loads_$$round.log 2>&1 || { tail -3 $(ECO1_LOGS)/clock_loads_$$round.log; exit 1; }; \
	  $(MAKE) --no-print-directory eco1-round ECO_FROM_VARIANT=$$from ECO_VARIANT=$(ECO1_VARIANT)_t$$round || exit 1; \
	  if [ -e $(call RESULTS_OF,$(ECO1_VARIANT)_t$$round)/6_final.odb ]; then from=$(ECO1_VARIANT)_t$$round; else break; fi; \
	done; \
	echo "eco1: final database from variant $$from"; \
	$(ORFS) FLOW_VARIANT=$$from do-gds && \
	$(MAKE) --no-print-directory FLOW_VARIANT=$$from $(call RESULTS_OF,$$from)/satuna_chip.gds || exit 1; \
	mkdir -p $(ECO1_CHIP); \
	cp $(call RESULTS_OF,$$from)/6_final.odb $(ECO1_CHIP)/satuna_chip.odb; \
	cp $(call RESULTS_OF,$$from)/satuna_chip.gds $(ECO1_CHIP)/satuna_chip.gds; \
	cp $(call RESULTS_OF,$$from)/6_final.v $(ECO1_CHIP)/satuna_chip.v; \
	cp $(ECO1_SYNTH) $(ECO1_CHIP)/satuna_chip_synth.v

# One timing round: the release's round with the release's cells held in place. It repeats the
# recipe of make eco, which names flow/eco.tcl, since release 1.1's files stay as they are.
eco1-round:
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_VIEWS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/satuna_chip.gds
	cp $(ECO_FROM)/6_final.odb $(ECO_VIEWS)/satuna_chip.odb
	cp $(ECO_FROM)/6_final.v $(ECO_VIEWS)/satuna_chip.v
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_VIEWS)/satuna_chip_synth.v
	$(call timed,$(ECO_VARIANT) eco_signoff_timing) signoff run signoff/satuna.toml -D chip=$(ECO_VIEWS) --only timing --out $(ECO_SIGNOFF) \
	  -j $(FLOW_CORES) > $(ECO_LOGS)/input_timing.log 2>&1 || true
	grep -E '^(PASS|FAIL|ERROR) |^ +fail |^SIGNOFF' $(ECO_LOGS)/input_timing.log
	test -s $(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	$(call timed,$(ECO_VARIANT) eco_repair) env ECO_IN=$(ECO_FROM)/6_final.odb ECO_SDC=$(ECO_FROM)/6_1_fill.sdc \
	  ECO_SPEF_DIR=$(ECO_SIGNOFF)/parasitics ECO_TIMING=$(ECO_SIGNOFF)/timing ECO_REPORTS=$(ECO_REPORTS) \
	  ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb ECO_OUT_SDC=$(ECO_RESULTS)/6_1_fill.sdc ECO1_RELEASE_CELLS=$(ECO1_RELEASE_CELLS) \
	  openroad -exit -no_init -threads $(FLOW_CORES) eco/eco1_round.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco.log; exit 1; }
	grep -E '^eco1? ?round:|^eco:' $(ECO_LOGS)/eco.log
	if [ -e $(ECO_RESULTS)/6_1_fill.odb ]; then \
	  cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/; \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report; \
	fi

# Sign-off of the ECO, then the own checks that read its parasitics and drop; the others run
# beside it. Power runs the patched testbench on the ECO's netlist.
ECO1_OWN = CHIP_DIR=$(ECO1_CHIP) OWN_DIR=$(ECO1_DIR)/own_checks SCAN_FLOW_LOG=$(ECO1_LOGS)/eco1.log \
  IR_FOLDER=$(ECO1_SIGNOFF)/ir REVIEW_SPEF=$(ECO1_SIGNOFF)/parasitics/%.spef \
  POWER_BENCH="$(ECO1_DIR)/src/tb/satuna_tb.sv" POWER_PLUSARGS=+cases=$(ECO1_DIR)/src/tests/cases

eco1-signoff: eco1-chip
	@echo "eco1: sign-off run in $(ECO1_SIGNOFF) (log build/signoff_eco1_run.log), own checks beside it (log build/eco1_own_checks.log)"
	@status=0; \
	( $(call timed,eco1 signoff_run) signoff run signoff/satuna_eco1.toml --out $(ECO1_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  > build/signoff_eco1_run.log 2>&1 ) & run=$$!; \
	$(call timed,eco1 own_checks) $(MAKE) --no-print-directory own-checks $(ECO1_OWN) \
	  OWN_CHECKS="scan-shift xcheck power-compare floorplan-targets clock-targets signal-layers hold-cells" \
	  > build/eco1_own_checks.log 2>&1 || status=1; \
	wait $$run || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO1_OWN) OWN_CHECKS="review-timing ir-maps" >> build/eco1_own_checks.log 2>&1 || status=1; \
	grep '^own-checks:' build/eco1_own_checks.log; \
	tail -n 1 build/signoff_eco1_run.log; \
	exit $$status

# A clean make signoff signs off the ECO too, after release 1.1's chip is built
signoff: eco1-signoff

# The clock load check stops on a database with a pix_clk leaf of nine loads
eco1-stop-check:
	mkdir -p $(ECO1_DIR)
	env ECO1_IN=$(CHIP_DIR)/satuna_chip.odb ECO1_OUT=$(ECO1_DIR)/bad_clock.odb openroad -exit -no_init eco/clock_loads_bad.tcl \
	  > $(ECO1_DIR)/stop_check.log 2>&1 || { tail -3 $(ECO1_DIR)/stop_check.log; exit 1; }
	if env ECO1_IN=$(ECO1_DIR)/bad_clock.odb openroad -exit -no_init eco/clock_loads.tcl >> $(ECO1_DIR)/stop_check.log 2>&1; then \
	  echo "eco1-stop-check: FAIL, the check passed the bad database"; exit 1; fi
	grep -q 'FLW-0970' $(ECO1_DIR)/stop_check.log && grep 'FLW-0970' $(ECO1_DIR)/stop_check.log \
	  && echo "eco1-stop-check: PASS, the check stopped on the bad database" \
	  || { echo "eco1-stop-check: FAIL, no stop message"; tail -3 $(ECO1_DIR)/stop_check.log; exit 1; }

# The ECO's views held to the sums of its clean run (runs/eco1_views.sha1, written by make
# eco1-sums), ahead of the runs that judge them after that run: the release run and the kit's
# extra rules in full. Each fails when a view is missing or differs.
ECO1_SUMS = runs/eco1_views.sha1
ECO1_VIEWS = $(addprefix $(ECO1_CHIP)/satuna_chip,.gds .v .odb _synth.v)

.PHONY: eco1-sums eco1-hold eco1-release eco1-extra-rules

eco1-sums:
	{ echo "# SHA-1 of ECO 1's views, generated by make eco1-sums (mk/eco1.mk) on the clean run's build folder"; \
	  sha1sum $(ECO1_VIEWS); } > $(ECO1_SUMS)
	cat $(ECO1_SUMS)

eco1-hold:
	sha1sum -c --strict $(ECO1_SUMS) || { echo "eco1-hold: FAIL, the views differ from $(ECO1_SUMS)"; exit 1; }

eco1-release: eco1-hold
	@status=0; $(call timed,eco1 release_run) signoff run signoff/satuna_eco1.toml --release \
	  --out build/signoff/satuna_eco1-release -j $(SIGNOFF_CORES) > build/signoff_eco1_release.log 2>&1 || status=$$?; \
	tail -n 1 build/signoff_eco1_release.log; exit $$status

eco1-extra-rules: eco1-hold
	@status=0; $(call timed,eco1 extra_rules) signoff run signoff/satuna_eco1_extra_rules.toml --only drc \
	  --out build/signoff/satuna_eco1-extra-rules -j $(SIGNOFF_CORES) > build/signoff_eco1_extra_rules.log 2>&1 || status=$$?; \
	tail -n 3 build/signoff_eco1_extra_rules.log; exit $$status

# Worst setup and hold into the new logic per mode and corner, timed from sign-off's own
# timing folders of satuna_eco1 (a report: sign-off's slack check judges every endpoint)
.PHONY: eco1-new-slack
eco1-new-slack:
	@for mode in func mbist; do for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  env ECO1_STA_DIR=$(ECO1_SIGNOFF)/timing/$$mode/$$corner openroad -exit -no_init eco/eco1/new_logic_slack.tcl \
	    > $(ECO1_DIR)/new_logic_slack_$${mode}_$$corner.log 2>&1 \
	    || { tail -3 $(ECO1_DIR)/new_logic_slack_$${mode}_$$corner.log; echo "eco1-new-slack: FAIL $$mode $$corner"; exit 1; }; \
	  grep '^eco1 slack: worst' $(ECO1_DIR)/new_logic_slack_$${mode}_$$corner.log | sed "s/^eco1 slack:/eco1 slack: $$mode $$corner:/"; \
	done; done

# Picture of the ECO's cells and nets on its final database (eco/eco1/cells_png.tcl and .py)
ECO1_PICTURE_PNG ?= doc/img/eco1_cells.png
ECO1_PICTURE_TITLE ?= ECO 1 cells
.PHONY: eco1-picture
eco1-picture:
	@mkdir -p $(ECO1_DIR)/picture
	@PICTURE_ODB=$(ECO1_CHIP)/satuna_chip.odb PICTURE_RELEASE=$(ECO1_RELEASE_CELLS) PICTURE_TEXT=$(ECO1_DIR)/picture/cells.txt \
	  timeout 900 openroad -exit -no_init -no_splash -threads 1 eco/eco1/cells_png.tcl > $(ECO1_DIR)/picture/cells.log 2>&1; \
	  status=$$?; grep '^eco1-picture' $(ECO1_DIR)/picture/cells.log; \
	  test $$status -eq 0 && ! grep -q '^eco1-picture: FAIL' $(ECO1_DIR)/picture/cells.log \
	  || { echo "eco1-picture: FAIL geometry, see $(ECO1_DIR)/picture/cells.log"; exit 1; }
	@klayout -zz -r eco/eco1/cells_png.py -rd text=$(ECO1_DIR)/picture/cells.txt -rd png=$(ECO1_PICTURE_PNG) \
	  -rd title="$(ECO1_PICTURE_TITLE)"

# Layout picture of the ECO's final GDS (scripts/layout_png.py, as the README's picture of
# release 1.1); the clean run's GDS is held to runs/eco1_views.sha1 first
ECO1_LAYOUT_PNG ?= doc/img/eco1_layout.png
.PHONY: eco1-layout-picture
eco1-layout-picture: eco1-hold
	rm -f $(ECO1_LAYOUT_PNG)
	klayout -zz -r scripts/layout_png.py -rd gds=$(ECO1_CHIP)/satuna_chip.gds -rd png=$(ECO1_LAYOUT_PNG)
	@test -s $(ECO1_LAYOUT_PNG) || { echo "eco1-layout-picture: FAIL no picture at $(ECO1_LAYOUT_PNG)"; exit 1; }
