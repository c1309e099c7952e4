# ============================================================================
# logical_netlist.tcl : netlist without the physical-only cells
# ============================================================================

# Fill, tap and decap masters have no signal pin and no timing or
# simulation model, so the logical netlist leaves them out.
proc write_logical_netlist { file } {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          incr signals
        }
      }
      if { $signals == 0 } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $file
}
