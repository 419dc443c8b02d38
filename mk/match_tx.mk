# Shadow match and result bus unit tests

PDK_ROOT ?= /opt/pdk
MATCH_TX_BUILD = build/match_tx
MATCH_TX_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
WRAP_FORWARD ?= rtl/wrap_clock_forward.sv

MATCH_RTL = rtl/shadow_match.sv rtl/match_lines.sv rtl/match_project.sv rtl/match_window.sv \
  rtl/match_records.sv rtl/wrap_sram_512x64.sv
TX_RTL = rtl/res_tx.sv rtl/tx_mask_pack.sv rtl/tx_arbiter.sv rtl/wrap_sram_512x32.sv \
  rtl/wrap_sync2.sv $(WRAP_FORWARD)
MATCH_MODELS = $(MATCH_TX_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(MATCH_TX_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TX_MODELS = $(MATCH_TX_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(MATCH_TX_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/unit/sg13g2_slgcp_1.sv tb/unit/sg13g2_dlygate4sd3_1.sv
MATCH_TX_LIBS = $(MATCH_TX_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(MATCH_TX_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(MATCH_TX_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
MATCH_CASES = same_line frame_end queue_full west_edge early_shadow
MATCH_SEEDS = 1 2 3
# show a run's summary, and fail unless its last verdict is BENCH PASS
match_tx_check = grep -E "^(match_tb|tx_tb|FIGURE|BENCH|ERROR)" $(1) | tail -n 4; \
  grep "^BENCH" $(1) | tail -n 1 | grep -qx "BENCH PASS"

VERILATOR_UNIT = verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL mk/match_tx.vlt

.PHONY: unit-match-tx unit-cover lint-match-tx synth-match-tx

unit-match-tx: lint-match-tx $(MATCH_TX_BUILD)/match_tb/Vmatch_tb $(MATCH_TX_BUILD)/tx_tb/Vtx_tb
	@mkdir -p $(MATCH_TX_BUILD); set -e; \
	for name in $(MATCH_CASES); do \
	  python3 model/match_ref.py expect tests/cases/match_$$name.txt $(MATCH_TX_BUILD)/$$name.exp; \
	  $(MATCH_TX_BUILD)/match_tb/Vmatch_tb +case=tests/cases/match_$$name.txt \
	    +expect=$(MATCH_TX_BUILD)/$$name.exp > $(MATCH_TX_BUILD)/$$name.log; \
	  $(call match_tx_check,$(MATCH_TX_BUILD)/$$name.log); \
	done; \
	$(MATCH_TX_BUILD)/match_tb/Vmatch_tb +case=tests/cases/match_frame_end.txt \
	  +expect=$(MATCH_TX_BUILD)/frame_end.exp +start=6120 > $(MATCH_TX_BUILD)/frame_end_late.log; \
	$(call match_tx_check,$(MATCH_TX_BUILD)/frame_end_late.log); \
	python3 model/match_ref.py fill $(MATCH_TX_BUILD)/table_full.txt; \
	python3 model/match_ref.py expect $(MATCH_TX_BUILD)/table_full.txt $(MATCH_TX_BUILD)/table_full.exp; \
	$(MATCH_TX_BUILD)/match_tb/Vmatch_tb +case=$(MATCH_TX_BUILD)/table_full.txt \
	  +expect=$(MATCH_TX_BUILD)/table_full.exp > $(MATCH_TX_BUILD)/table_full.log; \
	$(call match_tx_check,$(MATCH_TX_BUILD)/table_full.log); \
	for seed in $(MATCH_SEEDS); do \
	  python3 model/match_ref.py random $$seed 300 $(MATCH_TX_BUILD)/random_$$seed.txt; \
	  python3 model/match_ref.py expect $(MATCH_TX_BUILD)/random_$$seed.txt $(MATCH_TX_BUILD)/random_$$seed.exp; \
	  $(MATCH_TX_BUILD)/match_tb/Vmatch_tb +case=$(MATCH_TX_BUILD)/random_$$seed.txt \
	    +expect=$(MATCH_TX_BUILD)/random_$$seed.exp +seed=$$seed > $(MATCH_TX_BUILD)/random_$$seed.log; \
	  $(call match_tx_check,$(MATCH_TX_BUILD)/random_$$seed.log); \
	done; \
	$(MATCH_TX_BUILD)/match_tb/Vmatch_tb +case=$(MATCH_TX_BUILD)/random_1.txt \
	  +expect=$(MATCH_TX_BUILD)/random_1.exp +spacing=3 +lossy > $(MATCH_TX_BUILD)/random_lossy.log; \
	$(call match_tx_check,$(MATCH_TX_BUILD)/random_lossy.log); \
	for test in mask records hold full summary reset; do \
	  $(MATCH_TX_BUILD)/tx_tb/Vtx_tb +test=$$test > $(MATCH_TX_BUILD)/tx_$$test.log; \
	  $(call match_tx_check,$(MATCH_TX_BUILD)/tx_$$test.log); \
	done
	@echo "unit-match-tx: every run passed"

lint-match-tx:
	verilator --lint-only -Wall -DFUNCTIONAL mk/match_tx.vlt --top-module shadow_match \
	  $(MATCH_RTL) $(MATCH_MODELS)
	verilator --lint-only -Wall -DFUNCTIONAL mk/match_tx.vlt --top-module res_tx \
	  $(TX_RTL) $(TX_MODELS)

$(MATCH_TX_BUILD)/match_tb/Vmatch_tb: tb/unit/match_tb.sv $(MATCH_RTL)
	@mkdir -p $(MATCH_TX_BUILD)
	$(VERILATOR_UNIT) --top-module match_tb -Mdir $(MATCH_TX_BUILD)/match_tb \
	  tb/unit/match_tb.sv $(MATCH_RTL) $(MATCH_MODELS)

$(MATCH_TX_BUILD)/tx_tb/Vtx_tb: tb/unit/tx_tb.sv $(TX_RTL)
	@mkdir -p $(MATCH_TX_BUILD)
	$(VERILATOR_UNIT) --top-module tx_tb -Mdir $(MATCH_TX_BUILD)/tx_tb \
	  tb/unit/tx_tb.sv $(TX_RTL) $(TX_MODELS)

$(MATCH_TX_BUILD)/cover_tb/Vcover_tb: tb/unit/cover_tb.sv $(TX_RTL)
	@mkdir -p $(MATCH_TX_BUILD)
	$(VERILATOR_UNIT) --top-module cover_tb -Mdir $(MATCH_TX_BUILD)/cover_tb \
	  tb/unit/cover_tb.sv $(TX_RTL) $(TX_MODELS)

# Frame summary cover: saturation and the runs around it, one line each
COVER_RUNS = saturation after_saturation marker_held start_pixel first_frame close_markers \
  marker_between reset dropped

unit-cover: $(MATCH_TX_BUILD)/cover_tb/Vcover_tb
	@failed=0; \
	for run in $(COVER_RUNS); do \
	  $(MATCH_TX_BUILD)/cover_tb/Vcover_tb +test=$$run > $(MATCH_TX_BUILD)/cover_$$run.log 2>&1; \
	  verdict=$$(grep '^BENCH' $(MATCH_TX_BUILD)/cover_$$run.log | tail -1); \
	  printf 'unit-cover %-17s %s\n' $$run "$$verdict"; \
	  if [ "$$verdict" != "BENCH PASS" ]; then failed=$$((failed + 1)); \
	    grep '^ERROR' $(MATCH_TX_BUILD)/cover_$$run.log | head -3 | sed 's/^/    /'; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "unit-cover: $$failed runs failed"; exit 1; fi; \
	echo "unit-cover: every run passed"

# Synthesize each unit alone, macros and kit cells as black boxes
synth-match-tx:
	mkdir -p $(MATCH_TX_BUILD)
	yosys -l $(MATCH_TX_BUILD)/synth_shadow_match.log -p \
	  "$(foreach lib,$(MATCH_TX_LIBS),read_liberty -lib $(lib);) read_slang $(MATCH_RTL); synth -top shadow_match; stat"
	yosys -l $(MATCH_TX_BUILD)/synth_res_tx.log -p \
	  "$(foreach lib,$(MATCH_TX_LIBS),read_liberty -lib $(lib);) read_slang $(TX_RTL); synth -top res_tx; stat"
