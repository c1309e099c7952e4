# ============================================================================
# handoff_clock_tree.tcl : clock tree cells and nets from the ports
# ============================================================================

# Buffers, inverters and clock gates entered at CLK carry the tree on. The
# result lists each tree cell's instance and the driver pin of each tree net
# with a load. The tree builder leaves some buffers without a load.
proc clock_tree_objects { ports } {
  set block   [ord::get_db_block]
  set objects {}
  set seen    [dict create]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      error "clock_tree_objects: no clock port $port"
    }
    lappend objects driver $port
    set nets [list [$bterm getNet]]
    while { [llength $nets] } {
      set nets [lassign $nets net]
      if { [dict exists $seen $net] } { continue }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [string match ICG* $master] } {
          if { [[$iterm getMTerm] getName] != "CLK" } { continue }
        } elseif { ![regexp {^(BUF|INV|CKINV|HB)} $master] } {
          continue
        }
        lappend objects cell [$inst getName]
        foreach output [$inst getITerms] {
          if { ![$output isOutputSignal] || [$output getNet] == "NULL" } { continue }
          set net [$output getNet]
          lappend nets $net
          if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] } {
            lappend objects driver [$inst getName]/[[$output getMTerm] getName]
          }
        }
      }
    }
  }
  return $objects
}
