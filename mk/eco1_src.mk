# ECO 1: cloud cover in the frame summary

ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_BENCH_DIR = $(ECO1_DIR)/bench
ECO1_UNIT_DIR = $(ECO1_DIR)/unit
ECO1_CASES_DIR = $(ECO1_DIR)/cases
ECO1_BASE = rtl tb model tests design.json
ECO1_PATCHES = eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tb.patch eco/eco1/cases.patch
ECO1_BINARY = $(ECO1_BENCH_DIR)/obj/Vsatuna_tb
ECO1_UNIT_BINARY = $(ECO1_UNIT_DIR)/obj/Vcover_tb
ECO1_UNIT_RUNS = saturation after_saturation marker_held start_pixel first_frame close_markers marker_between reset dropped
ECO1_UNIT_RTL = res_tx tx_mask_pack tx_arbiter wrap_sram_512x32 wrap_sync2 wrap_clock_forward
ECO1_UNIT_MODELS = $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: eco1-src eco1-bench eco1-cases-check

# Copy the committed sources and apply the patches. The copy is made again whenever the
# committed sources, a patch or the design file's generator change in content.
eco1-src:
	@digest=$$( { git rev-parse $(foreach path,$(ECO1_BASE),HEAD:$(path)); \
	  cat $(ECO1_PATCHES) eco/eco1/design_json.py; } | sha1sum | cut -c1-40); \
	if [ -e $(ECO1_SRC)/.inputs ] && [ "$$(cat $(ECO1_SRC)/.inputs)" = "$$digest" ]; then \
	  echo "eco1-src: $(ECO1_SRC) is up to date"; exit 0; fi; \
	echo "eco1-src: copying $(ECO1_BASE) of HEAD to $(ECO1_SRC)"; \
	rm -rf $(ECO1_SRC); mkdir -p $(ECO1_SRC); \
	git archive HEAD $(ECO1_BASE) | tar -x -C $(ECO1_SRC) || exit 1; \
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1-src: applying $$patch"; \
	  patch -p1 -s -N -d $(ECO1_SRC) < $$patch || { echo "eco1-src: $$patch does not apply"; rm -rf $(ECO1_SRC); exit 1; }; \
	done; \
	python3 eco/eco1/design_json.py $(ECO1_SRC) || { rm -rf $(ECO1_SRC); exit 1; }; \
	echo $$digest > $(ECO1_SRC)/.inputs

# Build the top-level bench of the copy only when the copy was made again
$(ECO1_BINARY): $(ECO1_SRC)/.inputs
	mkdir -p $(ECO1_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN -j 4 \
		+define+FUNCTIONAL --top-module satuna_tb --timescale 1ns/1ps \
		-Mdir $(ECO1_BENCH_DIR)/obj -o Vsatuna_tb \
		$(BENCH_KIT) \
		$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design["files"] + design["bench"]["files"]))' $(ECO1_SRC)/design.json) \
		> $(ECO1_BENCH_DIR)/build.log 2>&1 || (tail -30 $(ECO1_BENCH_DIR)/build.log; exit 1)
	touch $@

$(ECO1_UNIT_BINARY): $(ECO1_SRC)/.inputs eco/eco1/unit/cover_tb.sv
	mkdir -p $(ECO1_UNIT_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL mk/match_tx.vlt --top-module cover_tb \
		-Mdir $(ECO1_UNIT_DIR)/obj eco/eco1/unit/cover_tb.sv \
		$(foreach name,$(ECO1_UNIT_RTL),$(ECO1_SRC)/rtl/$(name).sv) $(ECO1_UNIT_MODELS) \
		$(ECO1_SRC)/tb/unit/sg13g2_slgcp_1.sv $(ECO1_SRC)/tb/unit/sg13g2_dlygate4sd3_1.sv \
		> $(ECO1_UNIT_DIR)/build.log 2>&1 || (tail -30 $(ECO1_UNIT_DIR)/build.log; exit 1)
	touch $@

# Run every top-level run of the copy with its cases, then the unit runs, one line each
eco1-bench: eco1-src
	@$(MAKE) --no-print-directory $(ECO1_BINARY) $(ECO1_UNIT_BINARY)
	@failed=0; \
	runs=$$(python3 -c 'import json, sys; print(" ".join(entry.split()[0][6:] for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO1_SRC)/design.json); \
	for run in $$runs; do \
		start=$$(date +%s.%N); \
		$(ECO1_BINARY) +test=$$run +cases=$(ECO1_SRC)/tests/cases +period_ns=10 > $(ECO1_BENCH_DIR)/$$run.log 2>&1; \
		end=$$(date +%s.%N); \
		verdict=$$(grep -v '^- ' $(ECO1_BENCH_DIR)/$$run.log | tail -1); \
		if grep -q 'BENCH FAIL' $(ECO1_BENCH_DIR)/$$run.log; then verdict="BENCH FAIL"; fi; \
		covers=$$(grep -c '^BENCH .*frame summary .* cover ' $(ECO1_BENCH_DIR)/$$run.log); \
		figures=$$(grep '^FIGURE' $(ECO1_BENCH_DIR)/$$run.log | sed 's/^FIGURE //' | tr '\n' ' '); \
		printf '%-12s %6.1f s  %-11s %2d covers  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$verdict" $$covers "$$figures"; \
		if [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); \
			grep 'BENCH FAIL' $(ECO1_BENCH_DIR)/$$run.log | head -3 | sed 's/^/    /'; fi; \
	done; \
	for run in $(ECO1_UNIT_RUNS); do \
		start=$$(date +%s.%N); \
		$(ECO1_UNIT_BINARY) +test=$$run > $(ECO1_UNIT_DIR)/$$run.log 2>&1; \
		end=$$(date +%s.%N); \
		verdict=$$(grep '^BENCH' $(ECO1_UNIT_DIR)/$$run.log | tail -1); \
		printf 'unit %-17s %6.1f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$verdict"; \
		if [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); \
			grep '^ERROR' $(ECO1_UNIT_DIR)/$$run.log | head -3 | sed 's/^/    /'; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco1-bench: $$failed runs failed"; exit 1; fi; \
	echo "eco1-bench: all runs passed"

# Regenerate the cases with the patched model and compare them with the patched cases
eco1-cases-check: eco1-src
	@rm -rf $(ECO1_CASES_DIR); mkdir -p $(ECO1_CASES_DIR)
	SATUNA_CASES=$(ECO1_CASES_DIR) python3 $(ECO1_SRC)/model/make_cases.py
	@differ=0; \
	for folder in $(ECO1_SRC)/tests/cases/*/; do \
		name=$$(basename $$folder); \
		if [ ! -d $(ECO1_CASES_DIR)/$$name ]; then echo "eco1-cases-check: the model makes no case $$name"; differ=1; continue; fi; \
		diff -rq $(ECO1_CASES_DIR)/$$name $$folder || differ=1; \
	done; \
	for folder in $(ECO1_CASES_DIR)/*/; do \
		name=$$(basename $$folder); \
		[ -d $(ECO1_SRC)/tests/cases/$$name ] || { echo "eco1-cases-check: case $$name is not in the patched cases"; differ=1; }; \
	done; \
	if [ $$differ -ne 0 ]; then echo "eco1-cases-check: the patched cases differ from the patched model's"; exit 1; fi; \
	echo "eco1-cases-check: the patched cases equal the patched model's"
