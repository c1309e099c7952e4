# ============================================================================
# clock_guides.tcl : M6 and M7 guides of the clock nets above the leaves
# ============================================================================
# The clock nets above the leaf buffers must have their wire on M6 and M7
# (specification, section 6). The global route gives them guides on M6 and
# M7 only, with M1 to M5 at their pins' cells. A horizontal run on M6 that
# changes track needs a short vertical piece, and a vertical run on M7 a
# horizontal one; with guides on one of the two layers only, the detailed
# router takes that piece off the guides, on M5 or M4 as readily as on M7 or
# M6. Each M6 guide of such a net gets an M7 twin and each M7 guide an M6
# twin, so that the jog lies inside the guides on the upper layers.

# Buffers, inverters and clock gates (entered at CLK) carry the tree on.
proc clock_guides_tree_cell { iterm } {
  set master [[[$iterm getInst] getMaster] getName]
  if { [string match ICG* $master] } {
    return [expr {[[$iterm getMTerm] getName] == "CLK"}]
  }
  return [regexp {^(BUF|INV|CKINV|HB)} $master]
}

# The nets above the leaves of the trees from the given clock ports: nets
# whose loads are all tree cells.
proc clock_guides_upper_nets { ports } {
  set block [ord::get_db_block]
  set upper {}
  set seen  [dict create]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
      error "clock_guides: no clock port $port"
    }
    set nets [list [$bterm getNet]]
    while { [llength $nets] } {
      set nets [lassign $nets net]
      if { [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      set leaf 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { ![clock_guides_tree_cell $iterm] } {
          set leaf 1
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
      if { !$leaf } {
        lappend upper $net
      }
    }
  }
  return $upper
}

# Adds the twins and returns the number of guides added.
proc add_clock_guide_twins { ports } {
  set tech  [ord::get_db_tech]
  set twin  [dict create M6 [$tech findLayer M7] M7 [$tech findLayer M6]]
  set added 0
  set nets  [clock_guides_upper_nets $ports]
  foreach net $nets {
    set have [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict set have [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if { ![dict exists $twin [$layer getName]] } {
        continue
      }
      set other [dict get $twin [$layer getName]]
      set box   [$guide getBox]
      set key   [list [$other getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [dict exists $have $key] } {
        continue
      }
      odb::dbGuide_create $net $other $layer $box 0
      dict set have $key 1
      incr added
    }
  }
  puts "clock_guides: $added M6 and M7 twin guides on [llength $nets] clock nets above the leaves"
  if { [llength $nets] == 0 } {
    error "clock_guides: no clock net above the leaves"
  }
  return $added
}
