# ============================================================================
# check_liberty.tcl : timing model against the flat tile, one corner
# ============================================================================

set corner    $env(CHECK_CORNER)
set tolerance $env(CHECK_TOLERANCE_PS)

# ----------------------------------------------------------------------------
# Models in a top of their own
# ----------------------------------------------------------------------------
# The late model serves setup and the early one hold, as a chip reads them.
read_liberty -max $env(CHECK_LIB)
read_liberty -min $env(CHECK_EARLY_LIB)
read_verilog $env(CHECK_WRAPPER)
link_design fsa_tile_top

# ----------------------------------------------------------------------------
# Flat figures and the same boundary
# ----------------------------------------------------------------------------
set channel [open $env(CHECK_PORTS)]
set rows [split [string trim [read $channel]] \n]
close $channel

set flat {}
foreach row $rows {
  switch -- [lindex $row 0] {
    clock {
      lassign $row -> clock period
      create_clock -name $clock -period $period [get_ports $clock]
    }
    port {
      if { [llength $row] != 7 } {
        error "check_liberty: unparsed line '$row'"
      }
      lappend flat [lrange $row 1 end]
    }
    default {
      error "check_liberty: unparsed line '$row'"
    }
  }
}
if { [llength [all_clocks]] != 3 || [llength $flat] == 0 } {
  error "check_liberty: [llength [all_clocks]] clocks and [llength $flat] ports in $env(CHECK_PORTS)"
}
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]

foreach entry $flat {
  lassign $entry name direction clock budget
  set port [get_ports $name]
  if { $direction == "input" } {
    set_input_delay -max $budget -clock $clock $port
    set_input_delay -min 0       -clock $clock $port
  } else {
    set_output_delay -max $budget -clock $clock $port
    set_output_delay -min 0       -clock $clock $port
  }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Every port's setup and hold slack is judged, and a missing arc fails.
set failures 0
set checks   0
foreach entry $flat {
  lassign $entry name direction clock budget flat_setup flat_hold
  set port [get_ports $name]
  set side [expr {$direction == "input" ? "-from" : "-to"}]
  foreach delay {max min} check {setup hold} flat_slack [list $flat_setup $flat_hold] {
    incr checks
    set slacks [lmap path [find_timing_paths $side $port -path_delay $delay] { get_property $path slack }]
    if { [llength $slacks] == 0 } {
      puts [format "FAIL  %-6s %-17s %-6s %-5s flat %8.1f ps, no arc in the model" $corner $name $direction $check $flat_slack]
      incr failures
      continue
    }
    set model_slack [tcl::mathfunc::min {*}$slacks]
    set difference  [expr {$model_slack - $flat_slack}]
    set verdict     [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
    if { $verdict == "FAIL" } {
      incr failures
    }
    puts [format "%s  %-6s %-17s %-6s %-5s flat %8.1f ps  model %8.1f ps  difference %6.1f ps" \
      $verdict $corner $name $direction $check $flat_slack $model_slack $difference]
  }
}

puts [format "%s  liberty_%s  %d of %d port checks beyond %.1f ps" \
  [expr {$failures ? "FAIL" : "PASS"}] $corner $failures $checks $tolerance]
exit [expr {$failures ? 1 : 0}]
