# Stuck-at fault coverage of the scan logic

# The rule for the simulator names its path when this file is read, before mk/own_checks.mk
OWN_DIR ?= build/own_checks
FAULT_NETLIST ?= $(CHIP_DIR)/satuna_chip.v
FAULT_DIR ?= $(OWN_DIR)/faults
FAULT_BIN ?= $(FAULT_DIR)/fault_sim
FAULT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FAULT_LIBERTY = --liberty $(FAULT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	--liberty $(FAULT_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	--liberty '$(FAULT_KIT)/sg13g2_sram/lib/*_typ_1p20V_25C.lib'

# Capture as in the scan shift bench: test_mode high, rst_n held high, memory BIST off
FAULT_SETUP = --clock pix_clk --clock spi_sclk --constant test_mode=1 --constant rst_n=1 --constant mbist_en=0 \
	--shift-enable scan_en
FAULT_BLOCKS ?= 2048
FAULT_SHIFT_BLOCKS ?= 64
FAULT_SEED ?= 0x5a7a2013
FAULT_SAMPLES ?= 20
FAULT_TIME_LIMIT ?= 900

# Trial r13a reached 89.62% with these patterns, and the bound lies 3.6 points lower for the
# netlist of another run
FAULT_COVERAGE_MIN ?= 86

FAULT_TESTS = redundant unobserved scan_loop
FAULT_BAD = bad_cell bad_line bad_drivers bad_loop bad_unobserved

.PHONY: fault-coverage fault-coverage-selftest fault-coverage-bad

$(FAULT_BIN): scripts/fault_sim.cpp
	@mkdir -p $(@D)
	@echo "fault-coverage: compiling $< into $@"
	@g++ -O2 -std=c++17 -Wall -o $@ $< || { echo "fault-coverage: FAIL build of $<"; exit 1; }

# Graph, simulation, then the scalar cross-check of a sample of detections
fault-coverage: $(FAULT_BIN)
	@test -s "$(FAULT_NETLIST)" || { echo "fault-coverage: FAIL missing input $(FAULT_NETLIST)"; exit 1; }
	@mkdir -p $(FAULT_DIR)
	@{ $(PYTHON_EXE) scripts/fault_netlist.py $(FAULT_NETLIST) $(FAULT_LIBERTY) $(FAULT_SETUP) \
		--graph $(FAULT_DIR)/graph.txt; echo $$? > $(FAULT_DIR)/status; } | tee $(FAULT_DIR)/graph.log
	@test "$$(cat $(FAULT_DIR)/status)" = 0
	@{ timeout $(FAULT_TIME_LIMIT) /usr/bin/time -f 'fault-coverage: simulation %e s, %M KB' \
		$(FAULT_BIN) $(FAULT_DIR)/graph.txt --blocks $(FAULT_BLOCKS) --shift-blocks $(FAULT_SHIFT_BLOCKS) \
		--seed $(FAULT_SEED) --min $(FAULT_COVERAGE_MIN) --samples $(FAULT_SAMPLES) --report $(FAULT_DIR)/report.txt \
		--undetected $(FAULT_DIR)/undetected.txt --check $(FAULT_DIR)/check.txt 2>&1; \
		echo $$? > $(FAULT_DIR)/status; } | tee $(FAULT_DIR)/simulation.log
	@status=$$(cat $(FAULT_DIR)/status); if [ $$status = 124 ]; then \
		echo "fault-coverage: FAIL time-out after $(FAULT_TIME_LIMIT) s"; exit 1; fi; test $$status = 0
	@{ $(PYTHON_EXE) scripts/fault_netlist.py $(FAULT_NETLIST) $(FAULT_LIBERTY) $(FAULT_SETUP) \
		--graph $(FAULT_DIR)/graph.txt --check $(FAULT_DIR)/check.txt; echo $$? > $(FAULT_DIR)/status; } \
		| grep -E 'cross-check|FAIL' | tee $(FAULT_DIR)/check.log
	@test "$$(cat $(FAULT_DIR)/status)" = 0
	@echo "fault-coverage: PASS"

# Known answers on small netlists: every line of NAME.expected must appear in the output
fault-coverage-selftest: $(FAULT_BIN)
	@failed=""; \
	for test in $(FAULT_TESTS); do \
		echo "fault-coverage: selftest $$test"; \
		$(MAKE) --no-print-directory fault-coverage FAULT_NETLIST=tests/faults/$$test.v \
			FAULT_DIR=$(FAULT_DIR)/selftest/$$test FAULT_BIN=$(FAULT_BIN) FAULT_BLOCKS=16 FAULT_SHIFT_BLOCKS=4 \
			FAULT_COVERAGE_MIN=0 > $(FAULT_DIR)/selftest_$$test.log 2>&1 || failed="$$failed $$test"; \
		while IFS= read -r line; do \
			case "$$line" in "#"*|"") continue;; esac; \
			grep -qxF "$$line" $(FAULT_DIR)/selftest_$$test.log || { echo "fault-coverage: $$test lacks '$$line'"; \
				failed="$$failed $$test"; }; \
		done < tests/faults/$$test.expected; \
	done; \
	if [ -n "$$failed" ]; then echo "fault-coverage: selftest FAIL$$failed"; exit 1; fi; \
	echo "fault-coverage: selftest PASS, $(words $(FAULT_TESTS)) netlists"

# Each bad netlist must fail the check with its own message
fault-coverage-bad: $(FAULT_BIN)
	@failed=""; \
	for test in $(FAULT_BAD); do \
		expected=$$(grep -v '^#' tests/faults/$$test.expected); \
		if $(MAKE) --no-print-directory fault-coverage FAULT_NETLIST=tests/faults/$$test.v \
			FAULT_DIR=$(FAULT_DIR)/bad/$$test FAULT_BIN=$(FAULT_BIN) FAULT_BLOCKS=16 FAULT_SHIFT_BLOCKS=4 \
			> $(FAULT_DIR)/bad_$$test.log 2>&1; then \
			echo "fault-coverage-bad: $$test passed the check"; failed="$$failed $$test"; \
		elif grep -qF "$$expected" $(FAULT_DIR)/bad_$$test.log; then \
			echo "fault-coverage-bad: $$test failed as expected: $$(grep -F "$$expected" $(FAULT_DIR)/bad_$$test.log)"; \
		else \
			echo "fault-coverage-bad: $$test failed for another reason:"; tail -3 $(FAULT_DIR)/bad_$$test.log; \
			failed="$$failed $$test"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "fault-coverage-bad: FAIL$$failed"; exit 1; fi; \
	echo "fault-coverage-bad: pass, the check failed on every bad netlist"
