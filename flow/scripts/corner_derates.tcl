# ============================================================================
# corner_derates.tcl : setup at the slow corner by path class, for one session set-up
# ============================================================================
# OpenSTA's set_timing_derate holds for every corner of a session, so a
# session that loads the slow and the fast corner, as the repair stages do,
# times the slow corner with the fast corner's early clock derate as well.
# And a port budget takes its reference pin from the clock arrivals at the
# time the constraints are read. This report reads the routed database with
# its extraction for the corners that CORNERS names, in the order that
# DERATE_ORDER names, and writes, for each clock, the worst setup slack at
# the slow corner of the paths from input ports, of the paths to output
# ports and of the paths between registers, with the clock arrivals of the
# worst path of each clock. Run with each corner set and order, it shows
# what the repair sessions' set-up changes against the sign-off's.

set derate_odb    $::env(DERATE_ODB)
set derate_spef   $::env(DERATE_SPEF)
set derate_report $::env(DERATE_REPORT)
foreach file [list $derate_odb $derate_spef] {
  if { ![file isfile $file] } {
    error "corner derates: no file $file"
  }
}

source [file dirname [info script]]/common.tcl

if { [lsearch -exact $corner_names slow] < 0 } {
  error "corner derates: CORNERS must name the slow corner"
}

# Up to commit dad9732 the repair sessions read the constraints before the
# parasitics, so the port budgets took their reference pins from clock
# arrivals without wire delay; the sign-off reads the parasitics first, and
# so do the repair sessions from dad9732 on. DERATE_ORDER=constraints gives
# the earlier order, DERATE_ORDER=parasitics the sign-off's.
set order [expr {[info exists ::env(DERATE_ORDER)] ? $::env(DERATE_ORDER) : "constraints"}]
if { $order ni {constraints parasitics} } {
  error "corner derates: DERATE_ORDER must be constraints or parasitics"
}
read_db $derate_odb
set ::clock_tree_built 1
if { $order == "parasitics" } {
  foreach corner $corner_names {
    read_spef -corner $corner $derate_spef
  }
}
read_constraints
read_scan_constraints
check_constraints
time_shift_paths
if { $order == "constraints" } {
  foreach corner $corner_names {
    read_spef -corner $corner $derate_spef
  }
}

# core_clk and reg_clk share no period, and every path search says so again
suppress_message STA 1010

proc worst_slack { args } {
  set paths [find_timing_paths -corner slow -path_delay max {*}$args]
  if { ![llength $paths] } {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set report [open $derate_report w]
puts $report "corners: $corner_names, read first: $order"
puts $report [format "%-12s %12s %12s %12s %12s" clock "all" "from inputs" "to outputs" "reg to reg"]
foreach clock {core_clk fabric_clk reg_clk} {
  set group [list -path_group $clock]
  puts $report [format "%-12s %12s %12s %12s %12s" $clock \
    [worst_slack {*}$group] \
    [worst_slack {*}$group -from [all_inputs]] \
    [worst_slack {*}$group -to [all_outputs]] \
    [worst_slack {*}$group -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
}
close $report
puts [exec cat $derate_report]

# The worst path from an input port, with its clock network, shows the
# arrival of the port budget's reference pin and of the capture clock.
report_checks -corner slow -path_delay max -from [all_inputs] -format full_clock_expanded \
  -fields {slew cap} -digits 2
