# ============================================================================
# flow.mk : implementation stages from synthesis to GDS
# ============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)
BUILD_DIR    := $(PROJECT_DIR)/build/fsa_tile
RESULTS_DIR  := $(BUILD_DIR)/results
REPORTS_DIR  := $(BUILD_DIR)/reports
LOGS_DIR     := $(BUILD_DIR)/logs
THREADS      := 8

RTL_FILES    ?= $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
FLOW_SDC     ?= $(PROJECT_DIR)/constraints/func/fsa_tile.sdc
FLOW_SCAN_SDC ?= $(PROJECT_DIR)/constraints/func/scan.sdc
GRADE_SCRIPT := $(PROJECT_DIR)/constraints/grade/long_life.tcl

OPENROAD := FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(RESULTS_DIR) REPORTS_DIR=$(REPORTS_DIR) \
	THREADS=$(THREADS) FLOW_SDC=$(FLOW_SDC) FLOW_SCAN_SDC=$(FLOW_SCAN_SDC) CORNER=WC \
	openroad -exit -no_init -threads $(THREADS)
COMMON   := $(FLOW_DIR)/scripts/common.tcl $(FLOW_SDC) $(GRADE_SCRIPT)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The platform sets its own DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin, and RVT and SLVT are kept for repair.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL

ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	VERILOG_FILES='$(RTL_FILES)' \
	SDC_FILE=$(FLOW_SDC) \
	RESULTS_DIR=$(RESULTS_DIR) \
	REPORTS_DIR=$(REPORTS_DIR) \
	LOG_DIR=$(LOGS_DIR) \
	OBJECTS_DIR=$(BUILD_DIR)/objects \
	NUM_CORES=$(THREADS)

.PHONY: synth
synth: $(RESULTS_DIR)/1_synth.v

$(RESULTS_DIR)/1_synth.v: $(RTL_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/scripts/synth_check.tcl $(COMMON)
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	$(OPENROAD) $(FLOW_DIR)/scripts/synth_check.tcl > $(LOGS_DIR)/1_synth_check.log 2>&1 \
		|| { tail -20 $(LOGS_DIR)/1_synth_check.log; exit 1; }
	cp $(RESULTS_DIR)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Floorplan, power grid, scan and placement
# ----------------------------------------------------------------------------
.PHONY: floorplan
floorplan: $(RESULTS_DIR)/2_1_floorplan.odb

$(RESULTS_DIR)/2_1_floorplan.odb: $(RESULTS_DIR)/1_synth.v $(FLOW_DIR)/scripts/floorplan.tcl $(COMMON)
	@mkdir -p $(REPORTS_DIR) $(LOGS_DIR)
	$(OPENROAD) $(FLOW_DIR)/scripts/floorplan.tcl > $(LOGS_DIR)/2_1_floorplan.log 2>&1 \
		|| { tail -20 $(LOGS_DIR)/2_1_floorplan.log; exit 1; }

.PHONY: pdn
pdn: $(RESULTS_DIR)/2_2_pdn.odb

$(RESULTS_DIR)/2_2_pdn.odb: $(RESULTS_DIR)/2_1_floorplan.odb $(FLOW_DIR)/scripts/pdn.tcl $(COMMON)
	$(OPENROAD) $(FLOW_DIR)/scripts/pdn.tcl > $(LOGS_DIR)/2_2_pdn.log 2>&1 \
		|| { tail -20 $(LOGS_DIR)/2_2_pdn.log; exit 1; }

.PHONY: scan
scan: $(RESULTS_DIR)/2_3_scan.odb

$(RESULTS_DIR)/2_3_scan.odb: $(RESULTS_DIR)/2_2_pdn.odb $(FLOW_DIR)/scripts/scan.tcl $(COMMON)
	$(OPENROAD) $(FLOW_DIR)/scripts/scan.tcl > $(LOGS_DIR)/2_3_scan.log 2>&1 \
		|| { tail -20 $(LOGS_DIR)/2_3_scan.log; exit 1; }

.PHONY: place
place: $(RESULTS_DIR)/3_place.odb

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_3_scan.odb $(FLOW_DIR)/scripts/place.tcl \
		$(FLOW_DIR)/scripts/scan_stitch.tcl $(FLOW_SCAN_SDC) $(COMMON)
	$(OPENROAD) $(FLOW_DIR)/scripts/place.tcl > $(LOGS_DIR)/3_place.log 2>&1 \
		|| { tail -20 $(LOGS_DIR)/3_place.log; exit 1; }
	QT_QPA_PLATFORM=offscreen STAGE=3_place $(OPENROAD) $(FLOW_DIR)/scripts/layout_image.tcl \
		> $(LOGS_DIR)/3_place_image.log 2>&1 || { tail -20 $(LOGS_DIR)/3_place_image.log; exit 1; }

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
# From the clock tree on, every session loads the slow and the fast corner.
OPENROAD_CORNERS := CORNERS='slow fast' $(OPENROAD)

.PHONY: cts
cts: $(RESULTS_DIR)/4_cts.odb

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_place.odb $(FLOW_DIR)/scripts/cts.tcl $(FLOW_DIR)/scripts/clock_distribution.tcl \
		$(FLOW_DIR)/scripts/clock_access.tcl $(FLOW_DIR)/scripts/clock_guides.tcl \
		$(FLOW_SCAN_SDC) $(COMMON)
	$(OPENROAD_CORNERS) $(FLOW_DIR)/scripts/cts.tcl > $(LOGS_DIR)/4_cts.log 2>&1 \
		|| { tail -20 $(LOGS_DIR)/4_cts.log; exit 1; }

.PHONY: grt route eco
grt: $(RESULTS_DIR)/5_1_grt.odb

$(RESULTS_DIR)/5_1_grt.odb: $(RESULTS_DIR)/4_cts.odb $(FLOW_DIR)/scripts/route.tcl $(FLOW_SCAN_SDC) $(COMMON)
	$(OPENROAD_CORNERS) $(FLOW_DIR)/scripts/route.tcl > $(LOGS_DIR)/5_1_grt.log 2>&1 \
		|| { tail -20 $(LOGS_DIR)/5_1_grt.log; exit 1; }

route: $(RESULTS_DIR)/5_2_route.odb

$(RESULTS_DIR)/5_2_route.odb: $(RESULTS_DIR)/5_1_grt.odb $(FLOW_DIR)/scripts/droute.tcl $(FLOW_DIR)/scripts/clock_guides.tcl $(COMMON)
	$(OPENROAD) $(FLOW_DIR)/scripts/droute.tcl > $(LOGS_DIR)/5_2_route.log 2>&1 \
		|| { tail -20 $(LOGS_DIR)/5_2_route.log; exit 1; }

# Threshold swaps on extracted parasitics of the routed tile keep every wire.
.PHONY: swap
swap: $(RESULTS_DIR)/5_3_swap.odb

$(RESULTS_DIR)/5_3_swap.odb: $(RESULTS_DIR)/5_2_route.odb $(FLOW_DIR)/scripts/swap.tcl $(FLOW_DIR)/scripts/threshold_swaps.tcl $(FLOW_SCAN_SDC) $(COMMON)
	$(OPENROAD_CORNERS) $(FLOW_DIR)/scripts/swap.tcl > $(LOGS_DIR)/5_3_swap.log 2>&1 \
		|| { tail -20 $(LOGS_DIR)/5_3_swap.log; exit 1; }

# Transition, setup and hold repair with a detailed route from the guides, on
# the extracted parasitics of the swap stage, and threshold swaps on the
# extraction of its result. A second round cuts the nets that its own
# extraction finds over the transition limit. The final stage reads the
# second round's database.
# Each detailed route revisits the whole tile and runs alone, so it takes 14
# threads (peak about 31 GB). Results repeat at this count.
ECO_THREADS := 14
OPENROAD_ECO := $(subst THREADS=$(THREADS) ,THREADS=$(ECO_THREADS) ,$(subst -threads $(THREADS),-threads $(ECO_THREADS),$(OPENROAD_CORNERS)))

.PHONY: eco2
eco: $(RESULTS_DIR)/5_3_eco.odb
eco2: $(RESULTS_DIR)/5_route.odb

ECO_SCRIPTS := $(FLOW_DIR)/scripts/eco.tcl $(FLOW_SCAN_SDC) $(COMMON)
ECO_ROUTE_SCRIPTS := $(FLOW_DIR)/scripts/eco_route.tcl $(FLOW_DIR)/scripts/threshold_swaps.tcl $(FLOW_DIR)/scripts/clock_guides.tcl \
	$(FLOW_SCAN_SDC) $(COMMON)

# Each round is two sessions: the repair, which ends in a legalized database
# with the changed nets' guides, and the detailed route of that database.
$(RESULTS_DIR)/5_3_eco_placed.odb: $(RESULTS_DIR)/5_3_swap.odb $(RESULTS_DIR)/5_1_grt.odb $(ECO_SCRIPTS)
	ECO_ROUND=1 $(OPENROAD_ECO) $(FLOW_DIR)/scripts/eco.tcl > $(LOGS_DIR)/5_3_eco.log 2>&1 \
		|| { tail -20 $(LOGS_DIR)/5_3_eco.log; exit 1; }

$(RESULTS_DIR)/5_3_eco.odb: $(RESULTS_DIR)/5_3_eco_placed.odb $(ECO_ROUTE_SCRIPTS)
	ECO_ROUND=1 $(OPENROAD_ECO) $(FLOW_DIR)/scripts/eco_route.tcl > $(LOGS_DIR)/5_3_eco_route.log 2>&1 \
		|| { tail -20 $(LOGS_DIR)/5_3_eco_route.log; exit 1; }

$(RESULTS_DIR)/5_4_eco_placed.odb: $(RESULTS_DIR)/5_3_eco.odb $(ECO_SCRIPTS)
	ECO_ROUND=2 $(OPENROAD_ECO) $(FLOW_DIR)/scripts/eco.tcl > $(LOGS_DIR)/5_4_eco.log 2>&1 \
		|| { tail -20 $(LOGS_DIR)/5_4_eco.log; exit 1; }

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_4_eco_placed.odb $(ECO_ROUTE_SCRIPTS)
	ECO_ROUND=2 $(OPENROAD_ECO) $(FLOW_DIR)/scripts/eco_route.tcl > $(LOGS_DIR)/5_4_eco_route.log 2>&1 \
		|| { tail -20 $(LOGS_DIR)/5_4_eco_route.log; exit 1; }

# Closing threshold swaps on the routed tile: clock gates whose enable
# misses setup take a faster threshold view, and the cells of the paths that
# still miss take SLVT views. Every wire stays, so no route runs and the
# second round's extraction holds. The final stage reads its database.
.PHONY: close
close: $(RESULTS_DIR)/5_5_close.odb

$(RESULTS_DIR)/5_5_close.odb: $(RESULTS_DIR)/5_route.odb $(FLOW_DIR)/scripts/close.tcl \
		$(FLOW_DIR)/scripts/threshold_swaps.tcl $(FLOW_SCAN_SDC) $(COMMON)
	$(OPENROAD_CORNERS) $(FLOW_DIR)/scripts/close.tcl > $(LOGS_DIR)/5_5_close.log 2>&1 \
		|| { tail -20 $(LOGS_DIR)/5_5_close.log; exit 1; }

# ----------------------------------------------------------------------------
# Bump feed points for the drop analysis
# ----------------------------------------------------------------------------
# signoff/fsa_tile_power.toml is committed; this rule writes it again from
# the power grid.
.PHONY: power-sources
power-sources: $(RESULTS_DIR)/2_2_pdn.odb $(FLOW_DIR)/scripts/power_sources.tcl
	PDN_ODB=$< SOURCES_TOML=$(PROJECT_DIR)/signoff/fsa_tile_power.toml \
		openroad -exit -no_init -threads 1 $(FLOW_DIR)/scripts/power_sources.tcl

# ----------------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
STREAM_TECH  := $(BUILD_DIR)/objects/klayout.lyt
STREAM_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef
STREAM_GDS   := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: final
final: $(RESULTS_DIR)/6_final.gds

$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def &: $(RESULTS_DIR)/5_5_close.odb \
		$(FLOW_DIR)/scripts/final.tcl $(COMMON)
	$(OPENROAD) $(FLOW_DIR)/scripts/final.tcl > $(LOGS_DIR)/6_final.log 2>&1 \
		|| { tail -20 $(LOGS_DIR)/6_final.log; exit 1; }

# The kit's .lyt names its LEFs relative to the folder of the DEF, and a GDS
# streamed from elsewhere loses its vias with only a warning. The run-time
# copy names them by absolute path.
$(STREAM_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(dir $@)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

# The SRAM has no layout in the kit, so its cell stays empty.
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def $(STREAM_TECH) $(STREAM_GDS) \
		$(FLOW_DIR)/scripts/gds_check.py
	rm -f $(RESULTS_DIR)/6_1_merged.gds
	GDS_ALLOW_EMPTY='fakeram.*' klayout -b \
		-rd design_name=fsa_tile \
		-rd in_def=$(RESULTS_DIR)/6_final.def \
		-rd in_files='$(STREAM_GDS)' \
		-rd seal_file= \
		-rd out_file=$(RESULTS_DIR)/6_1_merged.gds \
		-rd tech_file=$(STREAM_TECH) \
		-rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(LOGS_DIR)/6_1_merge.log 2>&1 \
		|| { tail -20 $(LOGS_DIR)/6_1_merge.log; exit 1; }
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/gds_check.py \
		--gds $(RESULTS_DIR)/6_1_merged.gds \
		--contents $(REPORTS_DIR)/6_final_contents.rpt \
		--tech $(STREAM_TECH) \
		--top fsa_tile \
		--allow-empty 'fakeram.*' > $(REPORTS_DIR)/6_final_gds.rpt 2>&1 \
		|| { tail -20 $(REPORTS_DIR)/6_final_gds.rpt; exit 1; }
	cp $(RESULTS_DIR)/6_1_merged.gds $@
