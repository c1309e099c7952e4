# ============================================================================
# droute.tcl : detailed route
# ============================================================================

source [file dirname [info script]]/common.tcl

read_db $results_dir/5_1_grt.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M6-M7
# The clock nets above the leaves get guides on both upper layers, so that
# their jogs stay on M6 and M7 (clock_guides.tcl).
source [file dirname [info script]]/clock_guides.tcl
add_clock_guide_twins {core_clk fabric_clk reg_clk}
# This route serves the extraction that the swap stage and the first ECO
# round repair against, and nothing else: the first round's route session
# (eco_route.tcl) removes every wire and draws the tile again from the
# guides. So the router stops after its first two iterations (the option
# names the last iteration to run, counted from 0), which connect every
# net along its guides and clear most markers; the later iterations clear
# the rest by moving wires locally. In r21 the first two iterations took
# 37 of the stage's 86 minutes and left 5,998 markers; in r22 they took 34
# minutes.
detailed_route \
  -output_drc     $reports_dir/5_2_route_drc.rpt \
  -droute_end_iter 1 \
  -verbose        1

# ASAP7's LEFs carry no antenna rules, so the check finds nothing to repair.
check_antennas -report_file $reports_dir/5_2_route_antennas.rpt

check_supplies
check_macros
write_stage 5_2_route
