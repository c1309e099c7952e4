# ============================================================================
# swap.tcl : threshold swaps on the routed tile
# ============================================================================

source [file dirname [info script]]/common.tcl

read_db $results_dir/5_2_route.odb
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Extracted parasitics, then constraints
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules. The SPEF is read for each corner,
# because a single read leaves the fast corner on the slow one's values. The
# constraints come after it, as in eco.tcl, so that the port budgets count
# from the mean clock arrival with wire delay.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_2_route.spef
foreach corner $corner_names {
  read_spef -corner $corner $results_dir/5_2_route.spef
}
read_constraints
read_scan_constraints
check_constraints
time_shift_paths
source $platform_dir/setRC.tcl
report_clock_slack $reports_dir/5_3_swap_before.rpt

source [file dirname [info script]]/threshold_swaps.tcl

# ----------------------------------------------------------------------------
# Drivers of slow nets (threshold_swaps.tcl)
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set original [instance_masters]
swap_slow_drivers CLOCK 60
swap_slow_drivers SIGNAL 90

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
set setup_swapped [setup_swaps 5 4]
puts "swap: $setup_swapped cells to SLVT for setup, worst hold [format %.1f [worst_hold]] ps"

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_placement -verbose
check_supplies
check_macros

set count [write_swapped_copy $original $results_dir/5_2_route.odb $results_dir/5_3_swap.odb]
puts "swap: $count masters changed in the routed database"

report_clock_slack $reports_dir/5_3_swap.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/5_3_swap_electrical.rpt
report_checks -path_delay max -group_path_count 3 > $reports_dir/5_3_swap_paths.rpt
