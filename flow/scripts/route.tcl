# ============================================================================
# route.tcl : global route and timing repair
# ============================================================================

source [file dirname [info script]]/common.tcl

read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
read_scan_constraints
check_constraints
time_shift_paths
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# M6 and M7 keep less in reserve, as in the placement estimate, because they
# carry the bus over the SRAMs and the clock trunks.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Clock nets over the macro row meet the bus on M6 and cross it by the hub,
# where M6 is crowded. Routed without regard to resistance they took detours
# of twice their length, with 250 ps of slew and 110 ps of hold lost on one
# trial tree. The resistance-aware mode keeps them short.
utl::teeFileBegin $reports_dir/5_1_grt_congestion.rpt
global_route -resistance_aware -congestion_iterations 30 -verbose \
  -congestion_report_file $reports_dir/5_1_grt_overflow.rpt
utl::teeFileEnd

# ----------------------------------------------------------------------------
# Timing repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_clock_slack $reports_dir/5_1_grt_before_repair.rpt

# The repairs run outside the incremental mode, which would reroute after
# every change. The incremental reroute after legalization is not
# resistance-aware, and on r08 it took hold from +5.9 to -46.6 ps, so the
# whole tile is routed again instead.
repair_design -slew_margin 10 -cap_margin 10
hold_clock_tree 1
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
hold_clock_tree 0
detailed_placement
global_connect
global_route -resistance_aware -congestion_iterations 30 \
  -congestion_report_file $reports_dir/5_1_grt_overflow_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_slack $reports_dir/5_1_grt.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/5_1_grt_electrical.rpt
write_guides $results_dir/5_1_grt.guide
write_stage 5_1_grt
