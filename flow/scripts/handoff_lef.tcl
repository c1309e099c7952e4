# ============================================================================
# handoff_lef.tcl : abstract of the routed tile
# ============================================================================

read_db $env(HANDOFF_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# The chip's bumps reach the tile only on M9, so each supply must have pins
# there and nowhere else.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if { $bterm == "NULL" } {
    error "handoff_lef: no $net pin"
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if { $layers != "M9" } {
    error "handoff_lef: $net pins on [join $layers {, }], M9 only expected"
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer that the layout uses is blocked over the whole tile, so the
# chip routes nothing across it.
write_abstract_lef -bloat_occupied_layers $env(HANDOFF_LEF)
