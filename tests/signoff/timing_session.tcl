# ============================================================================
# timing_session.tcl : one corner and mode as the sign-off reads them
# ============================================================================

set platform_dir $env(FLOW_HOME)/platforms/asap7
set corner       $env(CHECK_CORNER)
set mode         $env(CHECK_MODE)

source [file dirname [info script]]/../../flow/scripts/timing_corner.tcl
read_corner_libraries $corner

# ----------------------------------------------------------------------------
# Layout and constraints
# ----------------------------------------------------------------------------
read_db $env(CHECK_ODB)

# The sign-off names the corner's role, which the grade script reads first.
# The flow's corner variables are cleared so that none can stand in for it,
# and the SDCs find the committed grade script unless a test names another.
set env(SIGNOFF_ROLE)   $corner
set env(SIGNOFF_CORNER) $corner
set env(SIGNOFF_MODE)   $mode
unset -nocomplain env(CORNERS) env(CORNER) env(GRADE_SCRIPT)
if { [info exists env(CHECK_GRADE_SCRIPT)] } {
  set env(GRADE_SCRIPT) $env(CHECK_GRADE_SCRIPT)
}

# Port budgets are read as before the tree (no clock_tree_built), so that no
# timing runs while the constraints are read. Budgets change no slew, derate
# or limit.
foreach sdc $env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A routed layout is timed on its extracted SPEF. A layout without wires is
# estimated from its global-route guides where it has them, else from
# placement with clock wires on M5 as the clock tree stage estimates them,
# and its figures are marked so.
set routed   0
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    set routed 1
  } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unrouted [$net getName]
  }
}
if { $routed } {
  # A net without wire gets no extracted network, and its slew comes out low
  if { [llength $unrouted] } {
    error "timing_session: [llength $unrouted] nets with pins and no wire, first [lindex $unrouted 0]"
  }
  set spef [expr {[info exists env(CHECK_SPEF)] ? $env(CHECK_SPEF) : ""}]
  if { ![file isfile $spef] || [file size $spef] == 0 || ![file isfile $spef.source] } {
    error "timing_session: routed layout without its extracted SPEF $spef"
  }
  set channel [open $spef.source]
  set source  [string trim [read $channel]]
  close $channel
  set layout  [list [file normalize $env(CHECK_ODB)] [file mtime $env(CHECK_ODB)] [file size $env(CHECK_ODB)]]
  if { $source != $layout } {
    error "timing_session: $spef was extracted from another layout ($source)"
  }
  read_spef $spef
  set parasitics extracted
} else {
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if { [llength [$net getGuides]] } {
      set guided 1
      break
    }
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if { $guided } {
    estimate_parasitics -global_routing
    set parasitics "global-route estimated"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimated"
  }
  puts "NOTE  $mode $corner: no routed wires, $parasitics parasitics"
}
