# ============================================================================
# handoff_clocks.tcl : clock insertion delay at the registers, one corner
# ============================================================================

set corner $env(HANDOFF_CORNER)

source [file dirname [info script]]/timing_corner.tcl
read_corner_libraries $corner

# ----------------------------------------------------------------------------
# Routed tile in functional mode
# ----------------------------------------------------------------------------
# Scan enable held low lets every clock gate pass the clock, which in shift
# would stop the gated registers' clock in OpenSTA.
read_db $env(HANDOFF_ODB)
read_spef $env(HANDOFF_SPEF)
read_signoff_constraints $corner func $env(HANDOFF_MODE_SDC)

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# Every rising-edge register of the clock counts, the SRAMs aside. The
# minimum is the earliest arrival with the early derates, the maximum the
# latest with the late ones, and the mean is taken over each register's
# midpoint between the two, as the port budgets count it.
set srams [dict create]
foreach cell [get_cells -filter "ref_name == fakeram_256x128" *] {
  dict set srams [get_full_name $cell] 1
}
if { [dict size $srams] != 8 } {
  error "handoff_clocks: [dict size $srams] SRAMs found, 8 expected"
}

set channel [open $env(HANDOFF_CLOCK_REPORT) w]
foreach clock {core_clk fabric_clk reg_clk} {
  set count 0
  set sum   0.0
  set early  1e9
  set late  -1e9
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if { [dict exists $srams [string range $name 0 [expr {[string last / $name] - 1}]]] } {
      continue
    }
    set pin_early [get_property $pin arrival_min_rise]
    set pin_late  [get_property $pin arrival_max_rise]
    if { ![string is double -strict $pin_early] || ![string is double -strict $pin_late]
         || abs($pin_early) > 1e6 || abs($pin_late) > 1e6 } {
      error "handoff_clocks: $name has no $clock arrival"
    }
    set early [expr {min($early, $pin_early)}]
    set late  [expr {max($late, $pin_late)}]
    set sum   [expr {$sum + ($pin_early + $pin_late) / 2.0}]
    incr count
  }
  if { $count == 0 } {
    error "handoff_clocks: no register on $clock"
  }
  puts $channel [format "%-7s %-11s %9d %8.1f %8.1f %8.1f" $corner $clock $count $early [expr {$sum / $count}] $late]
}
close $channel
puts "handoff_clocks: insertion delay at $corner written"
