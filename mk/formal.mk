# Mutant equivalence proofs

PDK_ROOT ?= /opt/pdk
FORMAL_DIR ?= build/formal
FORMAL_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FORMAL_CELLS = $(FORMAL_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FORMAL_MACRO_LIB = $(FORMAL_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(1)_c2_bm_bist_slow_1p08V_125C.lib

# res_tx: bit 2 of write_addr inverted at the register output (mutant 13)
MUTANT13_TOP = res_tx
MUTANT13_RTL = rtl/res_tx.sv rtl/tx_mask_pack.sv rtl/tx_arbiter.sv rtl/wrap_sram_512x32.sv \
  rtl/wrap_sync2.sv rtl/wrap_clock_forward.sv
MUTANT13_MACROS = 512x32
MUTANT13_CELL = $$driver$$write_addr
MUTANT13_CHANGE = -mode inv -port Q -portbit 2
MUTANT13_CONTROL = -mode const0 -port Q -portbit 2
MUTANT13_CONTROL_SBY = mutant13
MUTANT13_KEEP =

# labeler: cloud_labels.op_retire never reset (mutant 101)
MUTANT101_TOP = labeler
MUTANT101_RTL = rtl/labeler.sv rtl/label_plane.sv rtl/feature_plane.sv \
  rtl/wrap_sram_1024x16.sv rtl/wrap_sram_1024x32.sv rtl/wrap_sram_1024x64.sv
MUTANT101_MACROS = 1024x16 1024x32 1024x64
MUTANT101_CELL = $$driver$$cloud_labels.op_retire
MUTANT101_CHANGE = -mode const1 -port ALOAD -portbit 0
MUTANT101_CONTROL = -mode inv -port Q -portbit 0
MUTANT101_CONTROL_SBY = mutant101_control
MUTANT101_KEEP = expose -dff w:* w:cloud_labels.op_retire %d;

# Read one copy of a unit, flat, with its macros and kit cells turned into ports, so that
# both copies share their outputs and have their inputs compared. $(1) mutant, $(2) change.
formal_copy = read_liberty -lib $(FORMAL_CELLS) \
  $(foreach macro,$(MUTANT$(1)_MACROS),$(call FORMAL_MACRO_LIB,$(macro))); \
  read_slang $(MUTANT$(1)_RTL); hierarchy -top $(MUTANT$(1)_TOP); proc; flatten; \
  $(if $(2),mutate $(2) -module $(MUTANT$(1)_TOP) -cell $(MUTANT$(1)_CELL);) \
  expose -evert t:RM_IHPSG13_1P_* t:sg13g2_*; $(MUTANT$(1)_KEEP)

# The falling-edge registers of the result bus are taken as rising-edge ones, which moves
# both copies' outputs alike, and every register starts at zero.
formal_miter = $(call formal_copy,$(1),) rename $(MUTANT$(1)_TOP) gold; design -stash gold; \
  $(call formal_copy,$(1),$(2)) rename $(MUTANT$(1)_TOP) gate; design -stash gate; \
  design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
  miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; \
  setparam -set CLK_POLARITY 1 t:$$dff r:CLK_POLARITY=0 %i; setundef -zero -init; \
  write_rtlil $(3)/miter.il

.PHONY: mutant-proofs

# Prove each mutant equal to the design, and see each proof fail on a change that shows
mutant-proofs: mutant13-proof mutant101-proof mutant13-control mutant101-control
	@echo "mutant-proofs: mutants 13 and 101 proved equal; the controls of both failed with a trace"

mutant%-proof:
	@mkdir -p $(FORMAL_DIR)/mutant$*
	@echo 'mutant$*-proof: $(MUTANT$*_TOP) against its copy with $(MUTANT$*_CELL) $(MUTANT$*_CHANGE)'
	yosys -q -l $(FORMAL_DIR)/mutant$*/miter.log \
	  -p '$(call formal_miter,$*,$(MUTANT$*_CHANGE),$(FORMAL_DIR)/mutant$*)'
	cp tb/formal/mutant$*.sby $(FORMAL_DIR)/mutant$*/
	cd $(FORMAL_DIR)/mutant$* && sby -f mutant$*.sby > sby.log 2>&1; \
	  grep -E '\] (summary: |DONE)' sby.log; grep -q 'DONE (PASS' sby.log

# The same miter with a change that does reach the outputs must fail with a trace. The
# control of 101 has its own task, since no change of op_retire shows before step 6118.
mutant%-control:
	@mkdir -p $(FORMAL_DIR)/mutant$*-control
	@echo 'mutant$*-control: $(MUTANT$*_TOP) against its copy with $(MUTANT$*_CELL) $(MUTANT$*_CONTROL)'
	yosys -q -l $(FORMAL_DIR)/mutant$*-control/miter.log \
	  -p '$(call formal_miter,$*,$(MUTANT$*_CONTROL),$(FORMAL_DIR)/mutant$*-control)'
	cp tb/formal/$(MUTANT$*_CONTROL_SBY).sby $(FORMAL_DIR)/mutant$*-control/
	cd $(FORMAL_DIR)/mutant$*-control && sby -f $(MUTANT$*_CONTROL_SBY).sby > sby.log 2>&1; \
	  grep -E '\] (summary: |DONE)' sby.log; grep -q 'DONE (FAIL' sby.log
