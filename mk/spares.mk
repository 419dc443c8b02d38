# Spare cells

SPARE_LIST = $(FLOW_RESULTS)/spare_cells.tsv
SPARE_ODB ?= $(CHIP_DIR)/satuna_chip.odb
SPARE_LOG = $(FLOW_REPORTS)/check_spares_$(notdir $(basename $(SPARE_ODB))).log
SPARE_DIR = build/spares
SPARE_BAD_FROM ?= $(FLOW_RESULTS)/3_3_place_gp.odb
SPARE_BAD_CELL ?= spare.c05r2.nand2_1
SPARE_CSV = views/spare_cells.csv
SPARE_PNG = doc/img/spare_cells.png
SPARE_PLAN_PNG = doc/img/spare_islands.png
SPARE_GDS ?= $(CHIP_DIR)/satuna_chip.gds

.PHONY: spare-check spare-check-bad spare-check-used spare-cells

# Hold a database's spare and tie cells to the island list that the floorplan wrote
spare-check:
	@test -s $(SPARE_ODB) || { echo "spare-check: FAIL missing input $(SPARE_ODB)"; exit 1; }
	@mkdir -p $(FLOW_REPORTS)
	CHECK_ODB=$(SPARE_ODB) SPARE_LIST=$(SPARE_LIST) openroad -exit -no_init -threads 1 flow/check_spares.tcl \
	  > $(SPARE_LOG) 2>&1 || { cat $(SPARE_LOG); exit 1; }
	grep -E '^(FAIL|Spares|check_spares)' $(SPARE_LOG)

# Move one spare by one site in a copy of a database, fixed again, so that the check must fail on
# that cell alone
spare-check-bad:
	@test -s $(SPARE_BAD_FROM) || { echo "spare-check-bad: FAIL missing input $(SPARE_BAD_FROM)"; exit 1; }
	mkdir -p $(SPARE_DIR)
	cp $(SPARE_BAD_FROM) $(SPARE_DIR)/moved.odb
	printf '%s\n' 'read_db $(SPARE_DIR)/moved.odb' \
	  'set block [ord::get_db_block]' \
	  'set inst [$$block findInst $(SPARE_BAD_CELL)]' \
	  'if {$$inst eq "NULL"} { puts "spare-check-bad: no cell $(SPARE_BAD_CELL)"; exit 1 }' \
	  'set site [[[lindex [$$block getRows] 0] getSite] getWidth]' \
	  'lassign [$$inst getLocation] x y' \
	  '$$inst setPlacementStatus PLACED' \
	  '$$inst setLocation [expr {$$x + $$site}] $$y' \
	  '$$inst setPlacementStatus FIRM' \
	  'puts "spare-check-bad: $(SPARE_BAD_CELL) moved from $$x to [expr {$$x + $$site}]"' \
	  'write_db $(SPARE_DIR)/moved.odb' > $(SPARE_DIR)/move_one.tcl
	openroad -exit -no_init -threads 1 $(SPARE_DIR)/move_one.tcl > $(SPARE_DIR)/move_one.log 2>&1 \
	  || { cat $(SPARE_DIR)/move_one.log; exit 1; }
	grep '^spare-check-bad' $(SPARE_DIR)/move_one.log
	@if CHECK_ODB=$(SPARE_DIR)/moved.odb SPARE_LIST=$(SPARE_LIST) openroad -exit -no_init -threads 1 flow/check_spares.tcl \
	  > $(SPARE_DIR)/check_moved.log 2>&1; then \
	  echo "spare-check-bad: FAIL the check passed the database with $(SPARE_BAD_CELL) moved"; exit 1; fi; \
	grep -E '^(FAIL|check_spares)' $(SPARE_DIR)/check_moved.log; \
	if grep -q '^FAIL: $(SPARE_BAD_CELL) moved ' $(SPARE_DIR)/check_moved.log && \
	  grep -q '^check_spares: 1 failures$$' $(SPARE_DIR)/check_moved.log; then \
	  echo "spare-check-bad: pass, the check failed on the moved cell alone"; \
	else echo "spare-check-bad: FAIL the check did not fail on the moved cell alone ($(SPARE_DIR)/check_moved.log)"; exit 1; fi

# Take one input of a spare off its tie net in a copy of a database, as a metal-only ECO does,
# so that the check must pass with that spare in the used list and fail without it
spare-check-used:
	@test -s $(SPARE_BAD_FROM) || { echo "spare-check-used: FAIL missing input $(SPARE_BAD_FROM)"; exit 1; }
	mkdir -p $(SPARE_DIR)
	printf '%s\n' 'read_db $(SPARE_BAD_FROM)' \
	  'set block [ord::get_db_block]' \
	  'set inst [$$block findInst $(SPARE_BAD_CELL)]' \
	  'if {$$inst eq "NULL"} { puts "spare-check-used: no cell $(SPARE_BAD_CELL)"; exit 1 }' \
	  'set pin [$$inst findITerm A]' \
	  'set net [$$pin getNet]' \
	  '$$inst setDoNotTouch 0' \
	  '$$net setDoNotTouch 0' \
	  '$$pin disconnect' \
	  'odb::dbITerm_connect $$pin [odb::dbNet_create $$block spare_check_used]' \
	  'puts "spare-check-used: $(SPARE_BAD_CELL)/A taken off [$$net getName]"' \
	  'write_db $(SPARE_DIR)/used.odb' > $(SPARE_DIR)/use_one.tcl
	openroad -exit -no_init -threads 1 $(SPARE_DIR)/use_one.tcl > $(SPARE_DIR)/use_one.log 2>&1 \
	  || { cat $(SPARE_DIR)/use_one.log; exit 1; }
	grep '^spare-check-used' $(SPARE_DIR)/use_one.log
	echo $(SPARE_BAD_CELL) > $(SPARE_DIR)/used.txt
	@CHECK_ODB=$(SPARE_DIR)/used.odb SPARE_LIST=$(SPARE_LIST) SPARE_USED=$(SPARE_DIR)/used.txt \
	  openroad -exit -no_init -threads 1 flow/check_spares.tcl > $(SPARE_DIR)/check_used.log 2>&1 \
	  || { cat $(SPARE_DIR)/check_used.log; echo "spare-check-used: FAIL the check failed with the spare in the used list"; exit 1; }
	@if CHECK_ODB=$(SPARE_DIR)/used.odb SPARE_LIST=$(SPARE_LIST) openroad -exit -no_init -threads 1 flow/check_spares.tcl \
	  > $(SPARE_DIR)/check_unlisted.log 2>&1; then \
	  echo "spare-check-used: FAIL the check passed the taken input without the used list"; exit 1; fi; \
	grep -E '^(FAIL|check_spares)' $(SPARE_DIR)/check_unlisted.log; \
	echo "spare-check-used: pass, the check passed with the used list and failed without it"

# Hand-off view of the spare and tie cells, and the islands drawn on the layout
spare-cells:
	@test -s $(SPARE_ODB) || { echo "spare-cells: FAIL missing input $(SPARE_ODB)"; exit 1; }
	@test -s $(SPARE_GDS) || { echo "spare-cells: FAIL missing input $(SPARE_GDS)"; exit 1; }
	mkdir -p $(SPARE_DIR)
	SPARE_ODB=$(SPARE_ODB) SPARE_CSV=$(SPARE_CSV) SPARE_TEXT=$(SPARE_DIR)/islands.txt \
	  openroad -exit -no_init -threads 1 scripts/spare_cells.tcl > $(SPARE_DIR)/spare_cells.log 2>&1 \
	  || { cat $(SPARE_DIR)/spare_cells.log; exit 1; }
	grep '^spare-cells' $(SPARE_DIR)/spare_cells.log
	klayout -zz -r scripts/spare_cells_png.py -rd text=$(SPARE_DIR)/islands.txt -rd png=$(SPARE_PLAN_PNG) \
	  -rd title="Spare cell islands of $(SPARE_ODB)"
	klayout -zz -r scripts/spare_cells_png.py -rd text=$(SPARE_DIR)/islands.txt -rd gds=$(SPARE_GDS) -rd png=$(SPARE_PNG)
