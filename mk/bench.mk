# Testbench cases and runs

PDK_ROOT ?= /opt/pdk
BENCH_DIR ?= build/bench
BENCH_STUBS ?=
# Sign-off takes the twelve runs of design.json, its limit. The runs after them are made and
# checked by make bench alone, which make ci runs.
BENCH_RUNS ?= workload virus maze staircase dots shapes spi_lut resets rec_hold markers mbist cover \
	long_runs short_ids short_match id_restart lost_records short_frames cut_frames cut_lines line_y

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_KIT := $(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(foreach macro,1024x16 1024x32 1024x64 512x64 512x32 256x16, \
		$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v) \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_BINARY := $(BENCH_DIR)/obj/Vsatuna_tb

.PHONY: cases cases-check bench bench-cover

# regenerate the stimulus and expected results of every run
cases:
	python3 model/make_cases.py

# fail when the committed cases differ from what the model gives
cases-check: cases
	git diff --exit-code --stat -- tests/cases

# The kit's pad models declare the pad pin inout, which Verilator takes as a write to the
# chip's input ports, so ASSIGNIN is waived here.
$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_TB) $(BENCH_STUBS) mk/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN -j 4 \
		+define+FUNCTIONAL --top-module satuna_tb --timescale 1ns/1ps \
		-Mdir $(BENCH_DIR)/obj -o Vsatuna_tb \
		$(BENCH_KIT) $(BENCH_RTL) $(BENCH_STUBS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -30 $(BENCH_DIR)/build.log; exit 1)

# run every case and print one line each
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$(BENCH_BINARY) +test=$$run +period_ns=10 > $(BENCH_DIR)/$$run.log 2>&1; \
		end=$$(date +%s.%N); \
		verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
		if grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then verdict="BENCH FAIL"; fi; \
		figures=$$(grep '^FIGURE' $(BENCH_DIR)/$$run.log | sed 's/^FIGURE //' | tr '\n' ' '); \
		printf '%-12s %6.1f s  %-11s %s\n' $$run $$(echo "$$end - $$start" | bc) "$$verdict" "$$figures"; \
		if [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); \
			grep 'BENCH FAIL' $(BENCH_DIR)/$$run.log | head -3 | sed 's/^/    /'; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$$failed runs failed"; exit 1; fi; \
	echo "all runs passed"

# Covers with bits 10 to 15 set and the saturation at the top level, from lines that the
# testbench generates itself (run cover_bits, about 1.5 minutes, outside sign-off's runs)
bench-cover: $(BENCH_BINARY)
	@start=$$(date +%s); \
	$(BENCH_BINARY) +test=cover_bits +period_ns=10 2>&1 | tee $(BENCH_DIR)/cover_bits.log \
		| grep --line-buffered -E '^BENCH (.*frame|FAIL|PASS)'; \
	end=$$(date +%s); \
	verdict=$$(grep -v '^- ' $(BENCH_DIR)/cover_bits.log | tail -1); \
	if grep -q 'BENCH FAIL' $(BENCH_DIR)/cover_bits.log; then verdict="BENCH FAIL"; fi; \
	echo "bench-cover: $$verdict in $$((end - start)) s"; \
	[ "$$verdict" = "BENCH PASS" ]
