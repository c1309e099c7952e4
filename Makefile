# ============================================================================
# Makefile : build, test and sign-off targets of fsa_tile
# ============================================================================

SHELL  := /bin/bash
CONFIG := signoff/fsa_tile.toml
PYTHON ?= python3

.PHONY: all ci model cases model-test bench function formal early check-floorplan images signoff clean

all: place

# ---------------------------------------------------------------------------
# Specification models
# ---------------------------------------------------------------------------

model:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -f model/Makefile.model

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff_bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_function

formal:
	$(MAKE) -f tests/formal/Makefile.formal

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------

include flow/flow.mk
include flow/reports.mk

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB)

PLACED_ODB    := build/fsa_tile/results/3_place.odb
FLOORPLAN_ODB := build/fsa_tile/results/2_1_floorplan.odb
CHECK_ENV     := FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACED_ODB=$(PLACED_ODB) FLOW_SCRIPTS=flow/scripts

# The check must also fail on a placed tile with deliberate faults
check-floorplan: place
	$(CHECK_ENV) openroad -exit -no_init tests/check_floorplan.tcl > build/fsa_tile/reports/check_floorplan.log 2>&1 \
		|| { grep -E "^(PASS|FAIL|INFO|Error)" build/fsa_tile/reports/check_floorplan.log; exit 1; }
	grep -E "^(FAIL|INFO)|CHECK" build/fsa_tile/reports/check_floorplan.log
	$(CHECK_ENV) BAD_ODB=build/fsa_tile/results/bad_floorplan.odb openroad -exit -no_init tests/bad_floorplan.tcl \
		> build/fsa_tile/logs/bad_floorplan.log 2>&1
	! $(CHECK_ENV) PLACED_ODB=build/fsa_tile/results/bad_floorplan.odb openroad -exit -no_init tests/check_floorplan.tcl \
		> build/fsa_tile/reports/check_floorplan_bad.log 2>&1
	grep -q "FAIL  macro_orientation" build/fsa_tile/reports/check_floorplan_bad.log
	grep -q "FAIL  chain_3 " build/fsa_tile/reports/check_floorplan_bad.log
	@echo "floorplan check fails on the deliberate faults as it must"

include tests/signoff/signoff.mk
include flow/handoff.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci: model-test function formal early check-floorplan

# Picture of the placed tile for the README and the run records
images: place
	mkdir -p runs/images
	convert build/fsa_tile/reports/3_place.png -resize 600x -colors 64 runs/images/3_place.png

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# Every stage from the RTL to GDS, the sign-off command, the own checks and
# the hand-off views. The own checks and the views are built beside the
# sign-off command (their log is printed after it). All of them run, and the
# target fails if any of them fails.
SIGNOFF_JOBS ?= 10
# SIGNOFF_FLAGS=--record writes the verdict into runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS_LOG := build/fsa_tile/own_checks.log

signoff: final
	status=0; \
	$(MAKE) -k own-checks own-checks-bad handoff handoff-bad > $(OWN_CHECKS_LOG) 2>&1 & own=$$!; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(CONFIG) || status=1; \
	wait $$own || status=1; \
	cat $(OWN_CHECKS_LOG); \
	exit $$status

clean:
	rm -rf build/fsa_tile build/signoff_*
