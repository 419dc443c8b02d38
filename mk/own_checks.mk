# Own checks beside sign-off

OWN_DIR ?= build/own_checks
PYTHON_EXE ?= python3
OWN_LOGS ?= $(FLOW_WORK)/logs/ihp-sg13g2/satuna/$(FLOW_VARIANT)
OWN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OWN_SRAM_MODELS := $(OWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach size,1024x16 1024x32 1024x64 512x64 512x32 256x16, \
		$(OWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)
OWN_MODELS = $(OWN_DIR)/cells/sg13g2_cells.v scripts/gate_cells.sv \
	$(OWN_KIT)/sg13g2_io/verilog/sg13g2_io.v $(OWN_SRAM_MODELS)
OWN_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	-Wno-ASSIGNIN +define+FUNCTIONAL --timescale 1ns/1ps --x-initial unique --x-assign unique -j 4

# Inputs
SCAN_NETLIST ?= $(CHIP_DIR)/satuna_chip.v
SCAN_FLOW_LOG ?= $(OWN_LOGS)/3_3_place_gp.log
XCHECK_NETLIST ?= $(CHIP_DIR)/satuna_chip.v
POWER_NETLIST ?= $(CHIP_DIR)/satuna_chip.v
POWER_ODB ?= $(CHIP_DIR)/satuna_chip.odb
IR_FOLDER ?= build/signoff/satuna/ir
FLOORPLAN_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb
ROUTED_ODB ?= $(CHIP_DIR)/satuna_chip.odb
PLACED_ODB ?= $(FLOW_RESULTS)/4_cts.odb
REVIEW_SPEF ?= build/signoff/satuna/parasitics/%.spef

# Settings
POWER_RUNS ?= workload virus
POWER_PLUSARGS ?=
POWER_PARASITICS ?= extracted
IR_SUPPLY_V ?= 1.2
IR_LIMIT_PCT ?= 1.6
FROZEN_DIE_UM ?= 4240.00 1897.56
CLOCK_CORNERS ?= slow fast
CLOCK_PARASITICS ?= extracted
# every pix_clk register and SRAM clock pin within 0.5 ns, the clock target of release 1.1
CLOCK_SPREAD_MAX_NS ?= 0.5

# Fail on a missing input, naming the check
own_require = test -s "$(2)" || { echo "$(1): FAIL missing input $(2)"; exit 1; }

# Run a command under a time limit and keep its exit status in the log
own_limited = timeout $(1) $(2) > $(3) 2>&1; status=$$?; echo "exit $$status" >> $(3); \
	if [ $$status -eq 124 ]; then echo "$(4): FAIL time-out after $(1) s"; exit 1; fi

.PHONY: own-checks scan-shift xcheck power-compare ir-maps floorplan-targets clock-targets review-timing signal-layers \
	hold-cells OWN_FORCE

# Run every check, even after one fails, and list the verdicts
OWN_CHECKS ?= scan-shift xcheck power-compare ir-maps floorplan-targets clock-targets review-timing \
	signal-layers hold-cells fault-coverage

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for check in $(OWN_CHECKS); do \
		case " $$failed " in *" $$check "*) echo "own-checks: FAIL $$check";; *) echo "own-checks: pass $$check";; esac; \
	done; \
	test -z "$$failed"

OWN_FORCE:

# Cell models from the kit's Liberty; scripts/gate_cells.sv adds the clock gates. Each flop's
# output gets 10 ps of delay: with none, a flop whose clock comes through more buffers samples
# its neighbour's new value in the same step (one bit lost in a chain behind the clock tree)
$(OWN_DIR)/cells/sg13g2_cells.v:
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_liberty -ignore_miss_func \
		$(OWN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@.raw"
	sed 's/^  assign Q = IQ;$$/  assign #0.01 Q = IQ;/' $@.raw > $@
	@grep -c 'assign #0.01 Q = IQ;' $@ | sed 's/^/cells: flop outputs delayed in /'

# Scan shift through both chains
scan-shift: $(OWN_DIR)/cells/sg13g2_cells.v
	@$(call own_require,scan-shift,$(SCAN_NETLIST))
	@$(call own_require,scan-shift,$(SCAN_FLOW_LOG))
	mkdir -p $(OWN_DIR)/scan
	$(PYTHON_EXE) scripts/scan_chains.py $(SCAN_NETLIST) --flow-log $(SCAN_FLOW_LOG) \
		--order $(OWN_DIR)/scan/chains.txt --plusargs $(OWN_DIR)/scan/plusargs.txt
	@echo "scan-shift: building the shift simulation of $(SCAN_NETLIST)"
	$(OWN_VERILATOR) --top-module scan_shift -Mdir $(OWN_DIR)/scan/obj -o scan_shift \
		$(OWN_MODELS) $(SCAN_NETLIST) scripts/scan_shift.sv > $(OWN_DIR)/scan/build.log 2>&1 \
		|| { tail -20 $(OWN_DIR)/scan/build.log; echo "scan-shift: FAIL build"; exit 1; }
	@$(call own_limited,600,$(OWN_DIR)/scan/obj/scan_shift +verilator+rand+reset+2 \
		$$(cat $(OWN_DIR)/scan/plusargs.txt),$(OWN_DIR)/scan/shift.log,scan-shift)
	@grep -v '^- ' $(OWN_DIR)/scan/shift.log
	@grep -q '^scan_shift: PASS' $(OWN_DIR)/scan/shift.log && grep -qx 'exit 0' $(OWN_DIR)/scan/shift.log

# Four-state simulation: no control output unknown after reset
xcheck: $(OWN_DIR)/cells/sg13g2_cells.v
	@$(call own_require,xcheck,$(XCHECK_NETLIST))
	mkdir -p $(OWN_DIR)/xcheck
	@echo "xcheck: compiling $(XCHECK_NETLIST) with Icarus"
	iverilog -g2012 -DFUNCTIONAL -s xcheck -o $(OWN_DIR)/xcheck/xcheck.vvp \
		$(OWN_MODELS) $(XCHECK_NETLIST) scripts/xcheck.sv > $(OWN_DIR)/xcheck/build.log 2>&1 \
		|| { tail -20 $(OWN_DIR)/xcheck/build.log; echo "xcheck: FAIL build"; exit 1; }
	@$(call own_limited,900,vvp -n $(OWN_DIR)/xcheck/xcheck.vvp,$(OWN_DIR)/xcheck/run.log,xcheck)
	@cat $(OWN_DIR)/xcheck/run.log
	@grep -q '^xcheck: PASS' $(OWN_DIR)/xcheck/run.log && grep -qx 'exit 0' $(OWN_DIR)/xcheck/run.log

# Imaging and power-virus power on the final database
POWER_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Name the netlist and its time, so that another netlist rebuilds the testbench
$(OWN_DIR)/power/netlist.id: OWN_FORCE
	@$(call own_require,power-compare,$(POWER_NETLIST))
	@mkdir -p $(@D)
	@echo "$(abspath $(POWER_NETLIST)) $$(stat -c %Y $(POWER_NETLIST))" | cmp -s - $@ \
		|| echo "$(abspath $(POWER_NETLIST)) $$(stat -c %Y $(POWER_NETLIST))" > $@

$(OWN_DIR)/power/obj/power_trace: $(OWN_DIR)/cells/sg13g2_cells.v $(OWN_DIR)/power/netlist.id \
		$(POWER_BENCH) scripts/power_trace.sv
	mkdir -p $(@D)
	@echo "power-compare: building the testbench on $(POWER_NETLIST)"
	$(OWN_VERILATOR) --trace-saif --trace-underscore --top-module power_trace -Mdir $(@D) -o power_trace \
		$(OWN_MODELS) $(POWER_NETLIST) $(POWER_BENCH) scripts/power_trace.sv \
		> $(OWN_DIR)/power/build.log 2>&1 \
		|| { tail -20 $(OWN_DIR)/power/build.log; echo "power-compare: FAIL build"; exit 1; }

# Run one case whole for its verdict and imaging window, then again recording that window
power-activity-%: $(OWN_DIR)/power/obj/power_trace
	@log=$(OWN_DIR)/power/$*; \
	rm -f $$log.result $$log.saif $$log.window; \
	echo "power-compare: running $* on $(POWER_NETLIST)"; \
	$(call own_limited,1800,$(OWN_DIR)/power/obj/power_trace +test=$* +period_ns=10 $(POWER_PLUSARGS),$$log.log,power-compare); \
	grep -v '^- \|^exit ' $$log.log | tail -1 > $$log.verdict; \
	from=$$(sed -n 's/^FIGURE imaging_start_ns \([0-9]*\)$$/\1/p' $$log.log | head -1); \
	to=$$(sed -n 's/^FIGURE imaging_end_ns \([0-9]*\)$$/\1/p' $$log.log | head -1); \
	echo "power-compare: $*: $$(cat $$log.verdict), imaging from $${from:-?} to $${to:-?} ns"; \
	if [ -z "$$from" ] || [ -z "$$to" ]; then echo "power-compare: FAIL $* gives no imaging window"; exit 1; fi; \
	$(call own_limited,3600,$(OWN_DIR)/power/obj/power_trace +test=$* +period_ns=10 $(POWER_PLUSARGS) \
		+trace_file=$$log.saif +trace_from_ns=$$from +trace_to_ns=$$to,$$log.trace.log,power-compare); \
	grep '^power_trace' $$log.trace.log; \
	grep -q '^power_trace: recorded' $$log.trace.log || { echo "power-compare: FAIL no activity for $*"; exit 1; }; \
	echo "$$from $$to" > $$log.window

# Simulate the cases side by side, then find each one's power in a session of its own; the
# first session extracts the parasitics
power-compare: $(OWN_DIR)/power/obj/power_trace
	@$(call own_require,power-compare,$(POWER_ODB))
	@$(MAKE) --no-print-directory -j $(words $(POWER_RUNS)) $(addprefix power-activity-,$(POWER_RUNS)) || exit 1; \
	results=""; spef_read=""; \
	for run in $(POWER_RUNS); do \
		log=$(OWN_DIR)/power/$$run; \
		test -s $$log.window || { echo "power-compare: FAIL no imaging window for $$run"; exit 1; }; \
		read from to < $$log.window; \
		env POWER_ODB=$(POWER_ODB) POWER_RUN=$$run POWER_SAIF=$$log.saif POWER_FROM_NS=$$from POWER_TO_NS=$$to \
			POWER_SPEF=$(OWN_DIR)/power/typ.spef $$spef_read POWER_RESULT=$$log.result \
			POWER_PARASITICS=$(POWER_PARASITICS) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
			timeout 3600 openroad -exit -no_init -threads 4 scripts/power_compare.tcl > $$log.power.log 2>&1; \
		grep '^power-compare' $$log.power.log | grep -v 'reading /'; \
		test -s $$log.result || { echo "power-compare: FAIL no power for $$run, see $$log.power.log"; exit 1; }; \
		results="$$results $$log.result"; spef_read=POWER_SPEF_READ=1; \
	done; \
	POWER_RESULTS="$$results" tclsh scripts/power_compare.tcl | tee $(OWN_DIR)/power/compare.log; \
	grep -q '^power-compare: PASS' $(OWN_DIR)/power/compare.log
	@for run in $(POWER_RUNS); do \
		grep -qx 'BENCH PASS' $(OWN_DIR)/power/$$run.verdict \
			|| { echo "power-compare: FAIL run $$run did not pass on the netlist"; exit 1; }; \
	done

# Maps of each rail's drop in the signoff run, for the hand-off
ir-maps:
	$(PYTHON_EXE) scripts/ir_map.py $(IR_FOLDER) --nets VDD VSS --supply $(IR_SUPPLY_V) \
		--limit-pct $(IR_LIMIT_PCT) --out $(OWN_DIR)/ir_maps

# Outline and pad order at the floorplan, with its utilization
floorplan-targets:
	@mkdir -p $(OWN_DIR)
	@export FLOORPLAN_ODB=$(FLOORPLAN_ODB) FROZEN_DIE_UM="$(FROZEN_DIE_UM)"; \
	$(call own_limited,600,openroad -exit -no_init scripts/floorplan_targets.tcl,$(OWN_DIR)/floorplan_targets.log,floorplan-targets); \
	grep '^floorplan-targets\|^FIGURE' $(OWN_DIR)/floorplan_targets.log; \
	grep -q '^floorplan-targets: PASS' $(OWN_DIR)/floorplan_targets.log

# Hold cells that repair and the ECO rounds added to the routed database
hold-cells:
	@mkdir -p $(OWN_DIR)
	@$(call own_require,hold-cells,$(ROUTED_ODB))
	@export HOLD_ODB=$(ROUTED_ODB); \
	$(call own_limited,600,openroad -exit -no_init scripts/hold_cells.tcl,$(OWN_DIR)/hold_cells.log,hold-cells); \
	grep '^hold-cells\|^FIGURE' $(OWN_DIR)/hold_cells.log; \
	grep -q '^hold-cells: PASS' $(OWN_DIR)/hold_cells.log

# Clock insertion delay and spread on the routed database, each corner in its own session
clock-targets:
	@mkdir -p $(OWN_DIR)/clock
	@failed=0; for corner in $(CLOCK_CORNERS); do \
		export CLOCK_ODB=$(ROUTED_ODB) CLOCK_CORNER=$$corner CLOCK_SPEF=$(OWN_DIR)/clock/$$corner.spef \
			CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_SPREAD_MAX_NS=$(CLOCK_SPREAD_MAX_NS) \
			FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT); \
		$(call own_limited,1800,openroad -exit -no_init -threads 4 scripts/clock_targets.tcl,$(OWN_DIR)/clock/$$corner.log,clock-targets); \
		grep '^clock-targets\|^FIGURE' $(OWN_DIR)/clock/$$corner.log | grep -v 'reading /'; \
		grep -q '^clock-targets: PASS' $(OWN_DIR)/clock/$$corner.log || failed=1; \
	done; exit $$failed

# Timing that the review's layout findings name: spi_miso and the result bus on the routed
# database with sign-off's parasitics, and hold at the SRAM inputs on the placed tree as well
review-timing:
	@mkdir -p $(OWN_DIR)/review
	@failed=0; for entry in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
		corner=$${entry%%:*}; spef=$(subst %,$${entry#*:},$(REVIEW_SPEF)); \
		for stage in placed routed; do \
			if [ $$stage = placed ]; then odb=$(PLACED_ODB); unset CHECK_SPEF; \
			else odb=$(ROUTED_ODB); export CHECK_SPEF=$$spef; $(call own_require,review-timing,$$spef); fi; \
			$(call own_require,review-timing,$$odb); \
			export CHECK_ODB=$$odb CHECK_CORNER=$$corner; \
			$(call own_limited,1800,openroad -exit -no_init -threads 4 scripts/review_timing.tcl,$(OWN_DIR)/review/$$stage.$$corner.log,review-timing); \
			echo "review-timing: $$stage database, $$corner corner"; \
			grep '^review-timing\|^FIGURE' $(OWN_DIR)/review/$$stage.$$corner.log; \
			grep -q '^review-timing: PASS' $(OWN_DIR)/review/$$stage.$$corner.log || failed=1; \
		done; \
	done; exit $$failed

# Routed signal and clock wires on Metal5 or below; sign-off's routing check also counts the
# ports, which lie on the pads' TopMetal2 bond pads
SIGNAL_TOP_LAYER ?= Metal5
signal-layers:
	@$(call own_require,signal-layers,$(ROUTED_ODB))
	@mkdir -p $(OWN_DIR)
	@export LAYERS_ODB=$(ROUTED_ODB) LAYERS_TOP=$(SIGNAL_TOP_LAYER); \
	$(call own_limited,900,openroad -exit -no_init scripts/signal_layers.tcl,$(OWN_DIR)/signal_layers.log,signal-layers); \
	grep '^signal-layers\|^FIGURE' $(OWN_DIR)/signal_layers.log; \
	grep -q '^signal-layers: PASS' $(OWN_DIR)/signal_layers.log

# Antennas at the SRAM inputs in the GDS, with the kit's antenna deck made strict at run time,
# so that a diode counts only from the metal step at which it joins the gate's net. The kit's
# deck credits a driver that only a higher metal joins, and sign-off's check reads the SRAM
# abstracts' gate areas without the SRAM's own wire behind each pin, so neither flags these
# gates. The deck takes about an hour on one thread, so this check is run by hand on the final
# GDS.
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(CHIP_DIR)/satuna_chip.gds
ANTENNA_ODB ?= $(CHIP_DIR)/satuna_chip.odb
ANTENNA_DIR ?= $(OWN_DIR)/antenna_strict
ANTENNA_THREADS ?= 1
ANTENNA_TIMEOUT ?= 10800
# The deck takes the report's path from the GDS's folder, so every path is absolute
ANTENNA_COMMAND = klayout -b -r $(abspath $(ANTENNA_DIR))/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	-rd topcell=satuna_chip -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb.part -rd threads=$(ANTENNA_THREADS)

.PHONY: antenna-strict

# Make the strict deck, and fail if any of its four edits found nothing to change
$(ANTENNA_DIR)/strict.drc: $(KIT_DECKS)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.new
	@for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$(KIT_DECKS)'"; do \
		test "$$(grep -cF "$$edit" $@.new)" = 1 || { echo "antenna-strict: FAIL the kit's deck no longer takes the edit: $$edit"; exit 1; }; \
	done
	mv $@.new $@

# Name the GDS and its time, so that another GDS runs the deck again
$(ANTENNA_DIR)/gds.id: OWN_FORCE
	@$(call own_require,antenna-strict,$(ANTENNA_GDS))
	@mkdir -p $(@D)
	@echo "$(abspath $(ANTENNA_GDS)) $$(stat -c %Y $(ANTENNA_GDS))" | cmp -s - $@ \
		|| echo "$(abspath $(ANTENNA_GDS)) $$(stat -c %Y $(ANTENNA_GDS))" > $@

# Run the deck on the GDS on one thread, keeping its command line and time
$(ANTENNA_DIR)/antenna.lyrdb: $(ANTENNA_DIR)/gds.id $(ANTENNA_DIR)/strict.drc
	@rm -f $@ $@.part
	@echo "$(ANTENNA_COMMAND)" > $(ANTENNA_DIR)/command.txt
	@echo "antenna-strict: $$(date '+%F %T') $$(cat $(ANTENNA_DIR)/command.txt)"
	@$(call own_limited,$(ANTENNA_TIMEOUT),/usr/bin/time -o $(ANTENNA_DIR)/time.txt -f '%e s %M KB' \
		$(ANTENNA_COMMAND),$(ANTENNA_DIR)/klayout.log,antenna-strict); \
	echo "antenna-strict: $$(date '+%F %T') klayout ended, $$(tail -1 $(ANTENNA_DIR)/klayout.log), $$(cat $(ANTENNA_DIR)/time.txt)"; \
	grep -qx 'exit 0' $(ANTENNA_DIR)/klayout.log && test -s $@.part \
		|| { tail -5 $(ANTENNA_DIR)/klayout.log; echo "antenna-strict: FAIL the deck ended without its report"; exit 1; }
	@mv $@.part $@

# List the markers by net and fail on any inside an SRAM
antenna-strict: $(ANTENNA_DIR)/antenna.lyrdb
	@$(call own_require,antenna-strict,$(ANTENNA_ODB))
	@echo "antenna-strict: $$(cat $(ANTENNA_DIR)/command.txt)"
	@echo "antenna-strict: klayout took $$(tail -1 $(ANTENNA_DIR)/time.txt) on $$(cat $(ANTENNA_DIR)/gds.id)"
	@export ANTENNA_REPORT=$(ANTENNA_DIR)/antenna.lyrdb ANTENNA_ODB=$(ANTENNA_ODB); \
	$(call own_limited,1800,openroad -exit -no_init scripts/antenna_strict.tcl,$(ANTENNA_DIR)/markers.log,antenna-strict); \
	grep '^antenna-strict' $(ANTENNA_DIR)/markers.log; \
	grep -q '^antenna-strict: PASS' $(ANTENNA_DIR)/markers.log && grep -qx 'exit 0' $(ANTENNA_DIR)/markers.log
