# ============================================================================
# reports.mk : cell accounting, hold buffer and corner reports of a build
# ============================================================================

# The reports read the databases of a finished build and rebuild none of
# them, so a missing database stops the report. REPORT_RESULTS may name
# another build's results folder.
REPORT_RESULTS ?= $(RESULTS_DIR)
REPORT_DIR     ?= $(REPORTS_DIR)
REPORT_CHECKS  := $(BUILD_DIR)/checks
REPORT_THREADS := 2
REPORT_OPENROAD = FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORT_DIR) \
	THREADS=$(REPORT_THREADS) FLOW_SDC=$(FLOW_SDC) FLOW_SCAN_SDC=$(FLOW_SCAN_SDC) \
	openroad -exit -no_init -threads $(REPORT_THREADS)

CELL_STAGES := 1_synth 3_place 4_cts 5_2_route 6_final
IDLE_STAGES := 1_synth 3_place 4_cts 5_1_grt 5_2_route 5_route 6_final

.PHONY: cell-classes cell-classes-bad idle-cells hold-paths corner-derates

# ----------------------------------------------------------------------------
# Cell classes by stage
# ----------------------------------------------------------------------------
cell-classes:
	@mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/cell_classes.rst
	CELL_ODBS="$(foreach stage,$(CELL_STAGES),$(REPORT_RESULTS)/$(stage).odb)" \
		CELL_REPORT=$(REPORT_DIR)/cell_classes.rst \
		$(REPORT_OPENROAD) $(FLOW_DIR)/scripts/cell_classes.tcl > $(REPORT_DIR)/cell_classes.log 2>&1 \
		|| { tail -20 $(REPORT_DIR)/cell_classes.log; exit 1; }
	cat $(REPORT_DIR)/cell_classes.rst

# A synthesized database with one instance of a name that no stage makes
# must stop the report.
cell-classes-bad:
	@mkdir -p $(REPORT_CHECKS)
	SOURCE_ODB=$(REPORT_RESULTS)/1_synth.odb BAD_ODB=$(REPORT_CHECKS)/bad_cell_classes.odb \
		$(REPORT_OPENROAD) $(PROJECT_DIR)/tests/bad_cell_classes.tcl > $(REPORT_CHECKS)/bad_cell_classes_build.log 2>&1 \
		|| { tail -5 $(REPORT_CHECKS)/bad_cell_classes_build.log; exit 1; }
	rm -f $(REPORT_CHECKS)/bad_cell_classes.rst
	! CELL_ODBS=$(REPORT_CHECKS)/bad_cell_classes.odb CELL_REPORT=$(REPORT_CHECKS)/bad_cell_classes.rst \
		$(REPORT_OPENROAD) $(FLOW_DIR)/scripts/cell_classes.tcl > $(REPORT_CHECKS)/bad_cell_classes.log 2>&1
	grep -q "^bad_cell_classes spare_buffer_0 BUFx2_ASAP7_75t_L$$" $(REPORT_CHECKS)/bad_cell_classes.log
	grep -q "cell classes: 1 instances match no class" $(REPORT_CHECKS)/bad_cell_classes.log
	test ! -e $(REPORT_CHECKS)/bad_cell_classes.rst
	@echo "cell classes stop on an instance of an unknown name as they must"

# ----------------------------------------------------------------------------
# Cells without function in the final database
# ----------------------------------------------------------------------------
idle-cells:
	@mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/idle_cells.rst
	IDLE_ODBS="$(foreach stage,$(IDLE_STAGES),$(REPORT_RESULTS)/$(stage).odb)" \
		IDLE_REPORT=$(REPORT_DIR)/idle_cells \
		$(REPORT_OPENROAD) $(FLOW_DIR)/scripts/idle_cells.tcl > $(REPORT_DIR)/idle_cells.log 2>&1 \
		|| { tail -20 $(REPORT_DIR)/idle_cells.log; exit 1; }
	cat $(REPORT_DIR)/idle_cells.rst

# ----------------------------------------------------------------------------
# Hold buffers by path class
# ----------------------------------------------------------------------------
# The closing stage's database on the second ECO round's extraction, whose
# wires it keeps, at the fast corner of a session that loads both corners as
# the repair stages do.
hold-paths:
	@mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/hold_paths.rst
	HOLD_ODB=$(REPORT_RESULTS)/5_5_close.odb HOLD_SPEF=$(REPORT_RESULTS)/5_route.spef CORNERS='slow fast' \
		$(REPORT_OPENROAD) $(FLOW_DIR)/scripts/hold_paths.tcl > $(REPORT_DIR)/hold_paths.log 2>&1 \
		|| { tail -20 $(REPORT_DIR)/hold_paths.log; exit 1; }
	cat $(REPORT_DIR)/hold_paths.rst

# ----------------------------------------------------------------------------
# Setup at the slow corner by corner set and reading order
# ----------------------------------------------------------------------------
# The closing stage's database on the second ECO round's extraction, read
# with both corners and with the slow corner alone, each with the constraints
# first (as the repair sessions read it) and with the parasitics first (as
# the sign-off reads it).
DERATE_VARIANTS := slow_fast:constraints slow:constraints slow:parasitics slow_fast:parasitics
corner-derates:
	@mkdir -p $(REPORT_DIR)
	for variant in $(DERATE_VARIANTS); do \
		corners=$${variant%%:*}; order=$${variant#*:}; \
		rm -f $(REPORT_DIR)/corner_derates_$${corners}_$${order}.rpt; \
		DERATE_ODB=$(REPORT_RESULTS)/5_5_close.odb DERATE_SPEF=$(REPORT_RESULTS)/5_route.spef \
			CORNERS="$$(echo $$corners | tr _ ' ')" DERATE_ORDER=$$order \
			DERATE_REPORT=$(REPORT_DIR)/corner_derates_$${corners}_$${order}.rpt \
			$(REPORT_OPENROAD) $(FLOW_DIR)/scripts/corner_derates.tcl \
			> $(REPORT_DIR)/corner_derates_$${corners}_$${order}.log 2>&1 \
			|| { tail -20 $(REPORT_DIR)/corner_derates_$${corners}_$${order}.log; exit 1; }; \
		cat $(REPORT_DIR)/corner_derates_$${corners}_$${order}.rpt; \
	done

# ----------------------------------------------------------------------------
# Sign-off excerpt
# ----------------------------------------------------------------------------
# A short text of the last make signoff for runs/: RUN names the run and its
# commit, EXCERPT the file to write.
.PHONY: signoff-excerpt
signoff-excerpt:
	@test -n "$(RUN)" -a -n "$(EXCERPT)" || { echo "signoff-excerpt: give RUN=... and EXCERPT=..."; exit 1; }
	python3 $(FLOW_DIR)/scripts/signoff_excerpt.py --report $(PROJECT_DIR)/build/signoff/fsa_tile/report.json \
		--own-log $(BUILD_DIR)/own_checks.log --run "$(RUN)" --out $(EXCERPT)

# ----------------------------------------------------------------------------
# Drop maps
# ----------------------------------------------------------------------------
# Pictures of the static drop of both rails from the last sign-off's ir
# check, 1 um bins, scaled to each rail's largest drop; MAP_DIR may name the
# folder (runs/images for a record).
MAP_DIR ?= $(REPORT_DIR)
DIE_SIZE := --width 222.534 --height 159.57
.PHONY: drop-maps
drop-maps:
	@mkdir -p $(MAP_DIR)
	for rail in VDD VSS; do \
		python3 $(FLOW_DIR)/scripts/drop_map.py --voltage $(PROJECT_DIR)/build/signoff/fsa_tile/ir/$$rail.voltage.csv \
			--rail $$rail $(DIE_SIZE) --bin 1 --out $(MAP_DIR)/drop_$$rail.ppm || exit 1; \
		convert $(MAP_DIR)/drop_$$rail.ppm -scale 300% -colors 64 $(MAP_DIR)/drop_$$rail.png || exit 1; \
		rm -f $(MAP_DIR)/drop_$$rail.ppm; \
	done
