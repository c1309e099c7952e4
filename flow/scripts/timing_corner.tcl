# ============================================================================
# timing_corner.tcl : libraries and constraints of one timing corner
# ============================================================================

source $env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The platform's release of each group, as its config.mk lists them. The
# SRAM has one typical view, which serves every corner. Only one corner is
# loaded in a session, because with two the fast corner takes the slow
# clock-to-output.
proc read_corner_libraries { corner } {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set tags {slow SS typical TT fast FF}
  if { ![dict exists $tags $corner] } {
    error "read_corner_libraries: unknown corner $corner"
  }
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {LVT RVT SLVT} {
      set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_[dict get $tags $corner]_nldm_${release}.lib*]
      if { [llength $found] != 1 } {
        error "read_corner_libraries: [llength $found] Liberty files for $group $vt at $corner"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

  if { [sta::unit_scale_abbreviation time] != "p" || [sta::unit_scale_abbreviation capacitance] != "f" } {
    error "read_corner_libraries: Liberty units are not ps and fF"
  }
}

# ----------------------------------------------------------------------------
# Constraints as the sign-off reads them
# ----------------------------------------------------------------------------
# The sign-off reads the SPEF first and the mode's SDCs after it, with the
# clock tree marked as built, so that every port budget gets the reference
# pin nearest the mean clock arrival at this corner. The flow's corner
# variables are cleared so that only the corner's role reaches the grade
# script.
proc read_signoff_constraints { corner mode sdc_files } {
  set ::env(SIGNOFF_ROLE)   $corner
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_MODE)   $mode
  unset -nocomplain ::env(CORNERS) ::env(CORNER) ::env(GRADE_SCRIPT)
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
}
