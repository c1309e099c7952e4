# ============================================================================
# final.tcl : filler cells and the final database
# ============================================================================

source [file dirname [info script]]/common.tcl

read_db $results_dir/5_5_close.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Fill goes in after detailed routing, as in the stock flow. This is safe only
# because the kit's fillers hold nothing but the M1 rails and implant layers,
# so a filler master with any other pin or obstruction stops the stage.
set filler_names {}
foreach vt {L R SL} {
  lappend filler_names FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

foreach name $filler_names {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    error "fill: no master $name"
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "POWER" && [$mterm getSigType] != "GROUND" } {
      error "fill: $name has the signal pin [$mterm getName]"
    }
  }
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if { [$layer getType] == "ROUTING" || [$layer getType] == "CUT" } {
      error "fill: $name has an obstruction on [$layer getName]"
    }
  }
}

filler_placement $filler_names
global_connect
check_placement -verbose

# Every row site must hold a cell once the rows are filled.
set row_sites 0
foreach row [$block getRows] {
  incr row_sites [$row getSiteCount]
}
set site      [[lindex [$block getRows] 0] getSite]
set site_area [expr {[$site getWidth] * [$site getHeight]}]
set cell_sites 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] } {
    incr cell_sites [expr {[$master getWidth] * [$master getHeight] / $site_area}]
  }
}
if { $cell_sites != $row_sites } {
  error "fill: cells cover $cell_sites of $row_sites row sites"
}
puts "fill: cells cover all $row_sites row sites"

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------
check_supplies
check_macros

write_stage 6_final
write_def $results_dir/6_final.def

# ----------------------------------------------------------------------------
# Contents for the stream check
# ----------------------------------------------------------------------------
# The streamed GDS is held to these counts: the instances of each master and
# the via cuts on each cut layer, of signal and supply wiring alike.
set master_counts [dict create]
foreach inst [$block getInsts] {
  dict incr master_counts [[$inst getMaster] getName]
}

set via_cut_layers [dict create]
proc via_cuts { via } {
  if { ![dict exists $::via_cut_layers $via] } {
    set layers {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if { [$layer getType] == "CUT" } {
        lappend layers [$layer getName]
      }
    }
    dict set ::via_cut_layers $via $layers
  }
  return [dict get $::via_cut_layers $via]
}

set cut_counts [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] == "CUT" } {
    dict set cut_counts [$layer getName] 0
  }
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } { continue }
      set via [$sbox getTechVia]
      if { $via == "NULL" } {
        set via [$sbox getBlockVia]
      }
      foreach name [via_cuts $via] {
        dict incr cut_counts $name
      }
    }
  }

  set wire [$net getWire]
  if { $wire == "NULL" } { continue }
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_TECH_VIA } {
      set via [$decoder getTechVia]
    } elseif { $opcode == $odb::dbWireDecoder_VIA } {
      set via [$decoder getVia]
    } else {
      continue
    }
    foreach name [via_cuts $via] {
      dict incr cut_counts $name
    }
  }
}

set report [open $reports_dir/6_final_contents.rpt w]
dict for {name count} [lsort -stride 2 $master_counts] {
  puts $report [format "%-10s %-28s %8d" instance $name $count]
}
dict for {name count} $cut_counts {
  puts $report [format "%-10s %-28s %8d" cut $name $count]
}
close $report
