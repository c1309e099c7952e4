# ============================================================================
# eco_route.tcl : detailed route, extraction and threshold swaps of an ECO round
# ============================================================================

source [file dirname [info script]]/common.tcl

# The rounds are those of eco.tcl, whose database and guides this session
# reads: round 1 ends in 5_3_eco, round 2 in 5_route.
set round $::env(ECO_ROUND)
if { $round == 1 } {
  set stage  5_3_eco
  set prefix 5_3_eco
} else {
  set stage  5_route
  set prefix 5_4_eco
}

read_db $results_dir/${prefix}_placed.odb
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7

# The extraction is read for each corner, as in eco.tcl.
proc read_extracted { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::results_dir/$name.spef
  foreach corner $::corner_names {
    read_spef -corner $corner $::results_dir/$name.spef
  }
}

# ----------------------------------------------------------------------------
# Detailed route from the guides
# ----------------------------------------------------------------------------
# Every signal and clock net loses its wires, and the router draws the whole
# tile again from the guides that the database keeps (those of the global
# route stage, and the incremental global route of the nets that the round
# changed). A route that kept the untouched nets' wires stopped in its
# second or third iteration with DRT-1231 on scan inputs of cells that the
# round had not touched (run r16, three attempts on three different pins),
# and so did a route that kept them in a fresh session from this database
# (the second round of r21, in its third iteration, on
# u_passthrough.pt_out_data[267]$_DFF_P_/SI); redrawn from the guides, the
# tile routes as the detailed-route stage does.
set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_route: wires of $destroyed nets removed"

# The clock nets above the leaves keep their wire on M6 and M7.
source [file dirname [info script]]/clock_guides.tcl
add_clock_guide_twins {core_clk fabric_clk reg_clk}

# The router's markers are written every fourth iteration as well, so that
# violations that stay over many iterations can be read while it runs.
# The first round's route serves only the extraction that the second round
# repairs against, since the second round's route draws the whole tile
# again from the guides; like the detailed-route stage (droute.tcl), it
# stops after its first two iterations (iterations 0 and 1). On r21's and
# r22's detailed-route databases, which share their placement and guides,
# the slew at SS of the route stopped there differed from the finished
# route's by more than 10 ps on 44 of 65,453 pins over 45 ps, and by at
# most 19.4 ps. The second round's route runs to the end.
set route_options {}
if { $round == 1 } {
  set route_options {-droute_end_iter 1}
}
detailed_route -output_drc $reports_dir/${prefix}_drc.rpt -drc_report_iter_step 4 -verbose 1 {*}$route_options
check_placement -verbose
check_antennas -report_file $reports_dir/${prefix}_antennas.rpt

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_supplies
check_macros
write_stage $stage

# The extraction rewrites the session's wires, so it comes after the database
# is written.
read_extracted $stage

# The constraints come after the extraction, as at sign-off (eco.tcl).
read_constraints
read_scan_constraints
check_constraints
time_shift_paths
report_clock_slack $reports_dir/${prefix}_routed.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/${prefix}_routed_electrical.rpt

# ----------------------------------------------------------------------------
# Threshold swaps on the extracted parasitics
# ----------------------------------------------------------------------------
# The repairs above judged the nets that they made by estimates, which miss
# the extraction by a few picoseconds on some paths (in run r14 a pass-through
# input path ended at -2.6 ps). The swaps of the swap stage, which keep every
# wire, close such misses on the routed tile, and are copied into a fresh
# read of the routed database.
source [file dirname [info script]]/threshold_swaps.tcl
set original [instance_masters]
swap_slow_drivers CLOCK 60
swap_slow_drivers SIGNAL 90
set setup_swapped [setup_swaps 5 4]
puts "eco: $setup_swapped cells to SLVT for setup, worst hold [format %.1f [worst_hold]] ps"
set count [write_swapped_copy $original $results_dir/$stage.odb $results_dir/$stage.odb]
puts "eco: $count masters changed in the routed database"

report_clock_slack $reports_dir/$prefix.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/${prefix}_electrical.rpt
report_checks -path_delay max -group_path_count 3 > $reports_dir/${prefix}_paths.rpt
