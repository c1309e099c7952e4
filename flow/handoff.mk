# ============================================================================
# handoff.mk : hand-off views of the routed tile and their checks
# ============================================================================

HANDOFF_DIR      := $(BUILD_DIR)/handoff
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_CHECKS   := $(HANDOFF_DIR)/checks
HANDOFF_ODB      := $(RESULTS_DIR)/6_final.odb
HANDOFF_OPENROAD := openroad -exit -no_init -threads 2
HANDOFF_STA      := sta -no_init -exit -threads 2
SPEF_CORNERS     := slow typical fast
MODEL_CORNERS    := slow fast
MODEL_SDC        := $(HANDOFF_WORK)/fsa_tile_model.sdc $(PROJECT_DIR)/constraints/func/scan.sdc
LIBERTY_TOLERANCE_PS := 5

.PHONY: handoff handoff-views handoff-pins handoff-sdc handoff-checks handoff-bad \
	check-abstract check-abstract-bad check-liberty check-liberty-bad

handoff: handoff-views handoff-pins handoff-checks

handoff-views: $(HANDOFF_DIR)/fsa_tile.gds $(HANDOFF_DIR)/fsa_tile.lef \
	$(foreach corner,$(MODEL_CORNERS),$(HANDOFF_DIR)/lib/fsa_tile_$(corner).lib $(HANDOFF_DIR)/lib/fsa_tile_$(corner)_early.lib) \
	$(HANDOFF_DIR)/netlist/fsa_tile.v \
	$(foreach corner,$(SPEF_CORNERS),$(HANDOFF_DIR)/spef/fsa_tile_$(corner).spef) \
	handoff-sdc $(HANDOFF_DIR)/clock_latency.txt

handoff-checks: check-abstract check-liberty

# ----------------------------------------------------------------------------
# GDS and abstract
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/fsa_tile.gds: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(dir $@)
	ln -sfn $< $@

$(HANDOFF_DIR)/fsa_tile.lef: $(HANDOFF_ODB) $(FLOW_DIR)/scripts/handoff_lef.tcl
	@mkdir -p $(dir $@) $(LOGS_DIR)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$@ $(HANDOFF_OPENROAD) $(FLOW_DIR)/scripts/handoff_lef.tcl \
		> $(LOGS_DIR)/handoff_lef.log 2>&1 || { tail -5 $(LOGS_DIR)/handoff_lef.log; exit 1; }

# The pin table in the integration notes is written only when the abstract
# and the database agree.
handoff-pins: $(HANDOFF_DIR)/fsa_tile.lef $(FLOW_DIR)/scripts/pin_order.tcl $(FLOW_DIR)/scripts/abstract_lef.tcl
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$< PIN_DOC=$(PROJECT_DIR)/doc/integration.rst \
		$(HANDOFF_OPENROAD) $(FLOW_DIR)/scripts/pin_order.tcl > $(LOGS_DIR)/handoff_pins.log 2>&1 \
		|| { grep -E "^FAIL|Error" $(LOGS_DIR)/handoff_pins.log | head -20; exit 1; }
	grep "^pin_order:" $(LOGS_DIR)/handoff_pins.log

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit's rules hold one process corner, so each corner's file is a link
# to the one extraction.
$(HANDOFF_DIR)/spef/fsa_tile.spef: $(HANDOFF_ODB) $(FLOW_DIR)/scripts/handoff_spef.tcl
	@mkdir -p $(dir $@) $(LOGS_DIR)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$@ FLOW_HOME=$(FLOW_HOME) $(HANDOFF_OPENROAD) \
		$(FLOW_DIR)/scripts/handoff_spef.tcl > $(LOGS_DIR)/handoff_spef.log 2>&1 \
		|| { tail -5 $(LOGS_DIR)/handoff_spef.log; exit 1; }

$(HANDOFF_DIR)/spef/fsa_tile_%.spef: $(HANDOFF_DIR)/spef/fsa_tile.spef
	ln -f $< $@

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# write_timing_model counts an input driving cell into every arc, so the
# models are written from a copy of the functional SDC without it.
$(HANDOFF_WORK)/fsa_tile_model.sdc: $(FLOW_SDC)
	@mkdir -p $(dir $@)
	test "$$(grep -c '^set_driving_cell' $<)" = 1
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# Each corner's session writes the late model and its early companion.
MODEL_INPUTS := $(HANDOFF_ODB) $(HANDOFF_DIR)/spef/fsa_tile.spef $(MODEL_SDC) $(GRADE_SCRIPT) \
	$(FLOW_DIR)/scripts/handoff_liberty.tcl $(FLOW_DIR)/scripts/handoff_clock_tree.tcl $(FLOW_DIR)/scripts/timing_corner.tcl \
	$(FLOW_DIR)/scripts/derate_sdf.py $(FLOW_DIR)/scripts/early_model.py

define liberty_models
	@mkdir -p $(HANDOFF_DIR)/lib $(LOGS_DIR)
	HANDOFF_CORNER=$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) HANDOFF_ODB=$(HANDOFF_ODB) \
		HANDOFF_SPEF=$(HANDOFF_DIR)/spef/fsa_tile.spef HANDOFF_SDC='$(MODEL_SDC)' HANDOFF_GRADE=$(GRADE_SCRIPT) \
		HANDOFF_LIB=$(HANDOFF_DIR)/lib/fsa_tile_$(1).lib HANDOFF_EARLY_LIB=$(HANDOFF_DIR)/lib/fsa_tile_$(1)_early.lib \
		PYTHON_EXE=$(PYTHON_EXE) FLOW_HOME=$(FLOW_HOME) \
		$(HANDOFF_OPENROAD) $(FLOW_DIR)/scripts/handoff_liberty.tcl > $(LOGS_DIR)/handoff_liberty_$(1).log 2>&1 \
		|| { rm -f $(HANDOFF_DIR)/lib/fsa_tile_$(1).lib $(HANDOFF_DIR)/lib/fsa_tile_$(1)_early.lib; \
		     tail -5 $(LOGS_DIR)/handoff_liberty_$(1).log; exit 1; }
	grep -E "^(derate_sdf|handoff_liberty|early_model):" $(LOGS_DIR)/handoff_liberty_$(1).log
endef

$(HANDOFF_DIR)/lib/fsa_tile_slow.lib $(HANDOFF_DIR)/lib/fsa_tile_slow_early.lib &: $(MODEL_INPUTS)
	$(call liberty_models,slow)

$(HANDOFF_DIR)/lib/fsa_tile_fast.lib $(HANDOFF_DIR)/lib/fsa_tile_fast_early.lib &: $(MODEL_INPUTS)
	$(call liberty_models,fast)

# ----------------------------------------------------------------------------
# Scan netlists and chains
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/netlist/fsa_tile.v $(HANDOFF_DIR)/netlist/fsa_tile_phys.v $(HANDOFF_DIR)/netlist/scan_chains.txt &: \
		$(HANDOFF_ODB) $(FLOW_DIR)/scripts/handoff_netlist.tcl $(FLOW_DIR)/scripts/logical_netlist.tcl
	@mkdir -p $(HANDOFF_DIR)/netlist $(LOGS_DIR)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_NETLIST_DIR=$(HANDOFF_DIR)/netlist $(HANDOFF_OPENROAD) \
		$(FLOW_DIR)/scripts/handoff_netlist.tcl > $(LOGS_DIR)/handoff_netlist.log 2>&1 \
		|| { tail -5 $(LOGS_DIR)/handoff_netlist.log; exit 1; }
	grep "^handoff_netlist:" $(LOGS_DIR)/handoff_netlist.log

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
# The folders keep their places, so each SDC finds the grade script beside
# it, and modes.txt lists each mode's files in the order that the sign-off
# configuration reads them. The resolved SDC of each mode and corner is
# written beside them from a session that reads the routed tile as the
# sign-off does.
SDC_MODES      := func shift
RESOLVED_SDC   := $(foreach mode,$(SDC_MODES),$(foreach corner,$(MODEL_CORNERS),$(HANDOFF_DIR)/sdc/resolved/fsa_tile_$(mode)_$(corner).sdc))
SESSION_INPUTS := $(HANDOFF_ODB) $(HANDOFF_DIR)/spef/fsa_tile.spef $(GRADE_SCRIPT) $(PROJECT_DIR)/$(CONFIG) \
	$(wildcard $(PROJECT_DIR)/constraints/*/*.sdc) $(FLOW_DIR)/scripts/timing_corner.tcl

handoff-sdc: $(RESOLVED_SDC)
	rm -rf $(HANDOFF_DIR)/sdc/func $(HANDOFF_DIR)/sdc/shift $(HANDOFF_DIR)/sdc/grade
	cp -r $(PROJECT_DIR)/constraints/func $(PROJECT_DIR)/constraints/shift $(PROJECT_DIR)/constraints/grade $(HANDOFF_DIR)/sdc/
	$(PYTHON) -c 'import sys, tomllib; \
		[print(m["name"], *(s.removeprefix("constraints/") for s in m["sdc"])) \
		 for m in tomllib.load(open(sys.argv[1], "rb"))["mode"]]' $(PROJECT_DIR)/$(CONFIG) > $(HANDOFF_DIR)/sdc/modes.txt
	for file in $$(cut -d' ' -f2- $(HANDOFF_DIR)/sdc/modes.txt); do test -f $(HANDOFF_DIR)/sdc/$$file; done
	test "$$(cut -d' ' -f1 $(HANDOFF_DIR)/sdc/modes.txt | xargs)" = "$(SDC_MODES)"
	cat $(HANDOFF_DIR)/sdc/modes.txt

# The stem is MODE_CORNER.
$(HANDOFF_DIR)/sdc/resolved/fsa_tile_%.sdc: $(SESSION_INPUTS) $(FLOW_DIR)/scripts/handoff_sdc.tcl
	@mkdir -p $(dir $@) $(LOGS_DIR)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	sdc=$$($(CHECK_SDC) $$mode) && [ -n "$$sdc" ] || { echo "no SDC for $$mode in $(CONFIG)"; exit 1; }; \
	HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_MODE_SDC="$$sdc" HANDOFF_RESOLVED_SDC=$@ \
		HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_DIR)/spef/fsa_tile.spef FLOW_HOME=$(FLOW_HOME) \
		$(HANDOFF_OPENROAD) $(FLOW_DIR)/scripts/handoff_sdc.tcl > $(LOGS_DIR)/handoff_sdc_$*.log 2>&1 \
		|| { rm -f $@; tail -5 $(LOGS_DIR)/handoff_sdc_$*.log; exit 1; }
	grep "^handoff_sdc:" $(LOGS_DIR)/handoff_sdc_$*.log

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------
# One corner a session, as for the models, in functional mode.
$(HANDOFF_WORK)/clock_latency_%.txt: $(SESSION_INPUTS) $(FLOW_DIR)/scripts/handoff_clocks.tcl
	@mkdir -p $(dir $@) $(LOGS_DIR)
	sdc=$$($(CHECK_SDC) func) && [ -n "$$sdc" ] || { echo "no SDC for func in $(CONFIG)"; exit 1; }; \
	HANDOFF_CORNER=$* HANDOFF_MODE_SDC="$$sdc" HANDOFF_CLOCK_REPORT=$@.part \
		HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_DIR)/spef/fsa_tile.spef FLOW_HOME=$(FLOW_HOME) \
		$(HANDOFF_OPENROAD) $(FLOW_DIR)/scripts/handoff_clocks.tcl > $(LOGS_DIR)/handoff_clocks_$*.log 2>&1 \
		|| { tail -5 $(LOGS_DIR)/handoff_clocks_$*.log; exit 1; }
	mv $@.part $@

$(HANDOFF_DIR)/clock_latency.txt: $(foreach corner,$(MODEL_CORNERS),$(HANDOFF_WORK)/clock_latency_$(corner).txt)
	{ echo "Clock insertion delay at the register clock pins of fsa_tile (ps), func mode,"; \
	  echo "routed SPEF and long-life derates: min is the earliest early arrival, max the"; \
	  echo "latest late arrival, mean the average of each register's midpoint."; \
	  echo; \
	  printf "%-7s %-11s %9s %8s %8s %8s\n" corner clock registers min mean max; \
	  cat $^; } > $@
	cat $@

# ----------------------------------------------------------------------------
# Abstract against the database
# ----------------------------------------------------------------------------
check-abstract: $(HANDOFF_DIR)/fsa_tile.lef tests/handoff/check_abstract.tcl
	@mkdir -p $(HANDOFF_CHECKS)
	CHECK_ODB=$(HANDOFF_ODB) CHECK_LEF=$< $(HANDOFF_OPENROAD) tests/handoff/check_abstract.tcl \
		> $(HANDOFF_CHECKS)/abstract.log 2>&1 || { grep -E "^FAIL|Error" $(HANDOFF_CHECKS)/abstract.log; exit 1; }
	grep -E "^(PASS|FAIL)" $(HANDOFF_CHECKS)/abstract.log | tail -1
	grep -qx "PASS  abstract 0 failures" $(HANDOFF_CHECKS)/abstract.log

# A pin left out, one moved a track, one on the wrong layer, VSS on M8 and
# no M9 obstruction must each fail the check, and stop the pin table.
BAD_ABSTRACT := $(HANDOFF_CHECKS)/bad/fsa_tile.lef

check-abstract-bad: $(HANDOFF_DIR)/fsa_tile.lef tests/handoff/bad_abstract.py
	@mkdir -p $(dir $(BAD_ABSTRACT))
	$(PYTHON) tests/handoff/bad_abstract.py --lef $< --out $(BAD_ABSTRACT)
	! CHECK_ODB=$(HANDOFF_ODB) CHECK_LEF=$(BAD_ABSTRACT) $(HANDOFF_OPENROAD) tests/handoff/check_abstract.tcl \
		> $(HANDOFF_CHECKS)/abstract_bad.log 2>&1
	grep -q "^FAIL  pin  *md_data\[5\] is in the database and missing from the abstract" $(HANDOFF_CHECKS)/abstract_bad.log
	grep -q "^FAIL  pin  *csr_addr\[2\] has 1 shapes" $(HANDOFF_CHECKS)/abstract_bad.log
	grep -q "^FAIL  pin  *pt_in_data\[7\] has 1 shapes in the abstract, first M4" $(HANDOFF_CHECKS)/abstract_bad.log
	grep -q "^FAIL  supply  *VSS has 21 shapes on M8" $(HANDOFF_CHECKS)/abstract_bad.log
	grep -q "^FAIL  obstruction  *M9 not blocked" $(HANDOFF_CHECKS)/abstract_bad.log
	grep -q "^FAIL  abstract [1-9][0-9]* failures" $(HANDOFF_CHECKS)/abstract_bad.log
	cp $(PROJECT_DIR)/doc/integration.rst $(dir $(BAD_ABSTRACT))integration.rst
	! HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(BAD_ABSTRACT) PIN_DOC=$(dir $(BAD_ABSTRACT))integration.rst \
		$(HANDOFF_OPENROAD) $(FLOW_DIR)/scripts/pin_order.tcl > $(HANDOFF_CHECKS)/pins_bad.log 2>&1
	grep -q "pin_order: the abstract and the database differ in 4 pins" $(HANDOFF_CHECKS)/pins_bad.log
	cmp -s $(PROJECT_DIR)/doc/integration.rst $(dir $(BAD_ABSTRACT))integration.rst
	@echo "abstract check and pin table fail on the deliberate faults as they must"

# ----------------------------------------------------------------------------
# Timing models against the flat tile
# ----------------------------------------------------------------------------
# The flat run times the routed tile with its SPEF, the model's SDC and the
# grade derates, and writes its port slack and a wrapper for the model.
$(HANDOFF_CHECKS)/flat_%.txt: $(HANDOFF_ODB) $(HANDOFF_DIR)/spef/fsa_tile.spef $(MODEL_SDC) $(GRADE_SCRIPT) \
		tests/handoff/flat_ports.tcl $(FLOW_DIR)/scripts/timing_corner.tcl
	@mkdir -p $(dir $@)
	CHECK_CORNER=$* CHECK_ODB=$(HANDOFF_ODB) CHECK_SPEF=$(HANDOFF_DIR)/spef/fsa_tile.spef \
		CHECK_SDC='$(MODEL_SDC)' CHECK_GRADE=$(GRADE_SCRIPT) CHECK_PORTS=$@.part \
		CHECK_WRAPPER=$(HANDOFF_CHECKS)/wrapper_$*.v FLOW_HOME=$(FLOW_HOME) \
		$(HANDOFF_OPENROAD) tests/handoff/flat_ports.tcl > $(HANDOFF_CHECKS)/flat_$*.log 2>&1 \
		|| { tail -5 $(HANDOFF_CHECKS)/flat_$*.log; exit 1; }
	mv $@.part $@

# Session of the late model $(1) and the early model $(2) at corner $(3)
# against its flat run, logged to $(4)
define liberty_session
	CHECK_CORNER=$(3) CHECK_LIB=$(1) CHECK_EARLY_LIB=$(2) CHECK_WRAPPER=$(HANDOFF_CHECKS)/wrapper_$(3).v \
		CHECK_PORTS=$(HANDOFF_CHECKS)/flat_$(3).txt CHECK_TOLERANCE_PS=$(LIBERTY_TOLERANCE_PS) \
		$(HANDOFF_STA) tests/handoff/check_liberty.tcl > $(4) 2>&1
endef

check-liberty: $(foreach corner,$(MODEL_CORNERS),$(HANDOFF_DIR)/lib/fsa_tile_$(corner).lib \
		$(HANDOFF_DIR)/lib/fsa_tile_$(corner)_early.lib $(HANDOFF_CHECKS)/flat_$(corner).txt) \
		tests/handoff/check_liberty.tcl
	@status=0; \
	for corner in $(MODEL_CORNERS); do \
		$(call liberty_session,$(HANDOFF_DIR)/lib/fsa_tile_$$corner.lib,$(HANDOFF_DIR)/lib/fsa_tile_$${corner}_early.lib,$$corner,$(HANDOFF_CHECKS)/liberty_$$corner.log) || status=1; \
		grep -E "^(FAIL|Error)" $(HANDOFF_CHECKS)/liberty_$$corner.log; \
		grep -E "^(PASS|FAIL)  liberty_$$corner " $(HANDOFF_CHECKS)/liberty_$$corner.log || { echo "FAIL  liberty_$$corner did not finish"; status=1; }; \
		grep -q "^PASS  liberty_$$corner " $(HANDOFF_CHECKS)/liberty_$$corner.log || status=1; \
	done; \
	exit $$status

# A setup 30 ps longer on md_data[0], a clock-to-output 20 ps longer on
# ex_data[0], pt_out_valid without its arc and an early clock-to-output
# 25 ps longer on csr_ack must fail at the slow corner, and so must a late
# or an early model that is missing. The good models lie 3 ps on the
# optimistic side at ex_data[0], so its fault reads about 17 ps.
BAD_LIBERTY       := $(HANDOFF_CHECKS)/bad/fsa_tile_slow.lib
BAD_EARLY_LIBERTY := $(HANDOFF_CHECKS)/bad/fsa_tile_slow_early.lib
SLOW_MODELS       := $(HANDOFF_DIR)/lib/fsa_tile_slow.lib $(HANDOFF_DIR)/lib/fsa_tile_slow_early.lib

check-liberty-bad: $(SLOW_MODELS) $(HANDOFF_CHECKS)/flat_slow.txt tests/handoff/bad_liberty.py
	@mkdir -p $(dir $(BAD_LIBERTY))
	$(PYTHON) tests/handoff/bad_liberty.py --lib $(word 1,$(SLOW_MODELS)) --early-lib $(word 2,$(SLOW_MODELS)) \
		--out $(BAD_LIBERTY) --early-out $(BAD_EARLY_LIBERTY)
	! $(call liberty_session,$(BAD_LIBERTY),$(BAD_EARLY_LIBERTY),slow,$(HANDOFF_CHECKS)/liberty_bad.log)
	grep -qE "^FAIL  slow +md_data\[0\] +input +setup .* difference +-30\.[0-9] ps" $(HANDOFF_CHECKS)/liberty_bad.log
	grep -qE "^FAIL  slow +ex_data\[0\] +output setup .* difference +-1[5-9]\.[0-9] ps" $(HANDOFF_CHECKS)/liberty_bad.log
	grep -qE "^FAIL  slow +pt_out_valid +output setup .* no arc in the model" $(HANDOFF_CHECKS)/liberty_bad.log
	grep -qE "^FAIL  slow +csr_ack +output hold .* difference +2[0-9]\.[0-9] ps" $(HANDOFF_CHECKS)/liberty_bad.log
	grep -qE "^FAIL  liberty_slow +[1-9][0-9]* of " $(HANDOFF_CHECKS)/liberty_bad.log
	rm -f $(HANDOFF_CHECKS)/no_such.lib
	! $(call liberty_session,$(HANDOFF_CHECKS)/no_such.lib,$(word 2,$(SLOW_MODELS)),slow,$(HANDOFF_CHECKS)/liberty_missing.log)
	! grep -q "^PASS" $(HANDOFF_CHECKS)/liberty_missing.log
	! $(call liberty_session,$(word 1,$(SLOW_MODELS)),$(HANDOFF_CHECKS)/no_such.lib,slow,$(HANDOFF_CHECKS)/liberty_missing_early.log)
	! grep -q "^PASS" $(HANDOFF_CHECKS)/liberty_missing_early.log
	@echo "Liberty check fails on the deliberate faults and on a missing model as it must"

handoff-bad: check-abstract-bad check-liberty-bad
