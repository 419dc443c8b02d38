# Hand-off views of the final database

VIEWS_DIR ?= build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_COMMITTED = views
VIEWS_THREADS ?= 2
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift mbist

# Parasitics as sign-off extracts them: the kit's nominal OpenRCX rules, the cut resistances of
# the kit's technology LEF, and capacitance scaled per corner by the spread of the kit's other
# rule sets (resistance stays nominal)
VIEWS_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
VIEWS_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_CAP_SCALE = slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88

VIEWS_ENV = VIEWS_ODB=$(CHIP_DIR)/satuna_chip.odb VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT)
VIEWS_OPENROAD = openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS)

# Run one view script with its log, and show the log's end when it fails
views_run = $(VIEWS_ENV) $(1) $(VIEWS_OPENROAD) $(2) > $(VIEWS_WORK)/$(3).log 2>&1 \
	|| { tail -20 $(VIEWS_WORK)/$(3).log; echo "views: FAIL $(2), see $(VIEWS_WORK)/$(3).log"; exit 1; }; \
	grep '^views:' $(VIEWS_WORK)/$(3).log

VIEWS_LARGE = satuna_chip.gds satuna_chip.v satuna_chip.pg.v $(foreach corner,$(VIEWS_CORNERS),satuna_chip_$(corner).spef)
VIEWS_SMALL = satuna_chip.lef $(foreach corner,$(VIEWS_CORNERS),satuna_chip_$(corner).lib) \
	$(foreach mode,$(VIEWS_MODES),satuna_chip_$(mode).sdc)

.PHONY: views views-commit check-views

views:
	@for file in satuna_chip.odb satuna_chip.gds; do \
		test -s $(CHIP_DIR)/$$file || { echo "views: FAIL missing $(CHIP_DIR)/$$file"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_WORK)
	@echo "views: GDS with seal ring and fill from $(CHIP_DIR)"
	cp $(CHIP_DIR)/satuna_chip.gds $(VIEWS_DIR)/satuna_chip.gds
	@$(call views_run,,flow/views/netlist.tcl,netlist)
	@$(call views_run,,flow/views/abstract.tcl,abstract)
	@for mode in $(VIEWS_MODES); do \
		$(call views_run,VIEWS_MODE=$$mode,flow/views/constraints.tcl,constraints_$$mode); \
	done
	@$(call views_run,VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
		VIEWS_CAP_SCALE="$(VIEWS_CAP_SCALE)",flow/views/parasitics.tcl,parasitics)
	@for corner in $(VIEWS_CORNERS); do \
		$(call views_run,VIEWS_CORNER=$$corner,flow/views/timing_model.tcl,timing_model_$$corner); \
	done
	@for file in $(VIEWS_LARGE) $(VIEWS_SMALL); do \
		test -s $(VIEWS_DIR)/$$file || { echo "views: FAIL $(VIEWS_DIR)/$$file was not written"; exit 1; }; \
	done
	@echo "views: large views in $(VIEWS_DIR) (bytes, SHA-1)"
	@cd $(VIEWS_DIR) && for file in $(VIEWS_LARGE); do \
		echo "  $$file $$(stat -c %s $$file) $$(sha1sum $$file | cut -c1-40)"; \
	done

# Copy the small text views into the folder that is committed
views-commit:
	@for file in $(VIEWS_SMALL); do \
		test -s $(VIEWS_DIR)/$$file || { echo "views-commit: FAIL missing $(VIEWS_DIR)/$$file, run make views"; exit 1; }; \
	done
	mkdir -p $(VIEWS_COMMITTED)
	cd $(VIEWS_DIR) && cp $(VIEWS_SMALL) $(CURDIR)/$(VIEWS_COMMITTED)/
	@echo "views-commit: $(words $(VIEWS_SMALL)) views copied to $(VIEWS_COMMITTED)/"

# Ports, bond pads and pin timing of the views, against the final database and sign-off's
# timing of it
CHECK_VIEWS_DIR ?= build/check_views
VIEWS_SIGNOFF ?= build/signoff/satuna

check-views:
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) scripts/check_views.py --views $(VIEWS_DIR) \
		--signoff $(VIEWS_SIGNOFF) --odb $(CHIP_DIR)/satuna_chip.odb --out $(CHECK_VIEWS_DIR) \
		--threads $(VIEWS_THREADS)
