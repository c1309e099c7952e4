# ============================================================================
# clock_layers.tcl : clock nets above the leaves on M6 and M7
# ============================================================================

source [file dirname [info script]]/clock_tree.tcl

read_db $env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A trunk may leave M6 and M7 only to reach its pins: wire and vias below M6
# must lie within 1.5 um of a pin of the net, and there may be 1.5 um of
# such wire for each pin. Nothing may run above M7.
set access_um 1.5
set reach     [expr {round($access_um * $dbu)}]

# ----------------------------------------------------------------------------
# Wire decoding
# ----------------------------------------------------------------------------
# Pieces of a wire as {level x1 y1 x2 y2}, with the routing level of the
# segment's layer, or of the lower layer of a via. A patch is taken as a
# point on its layer.
proc wire_pieces { wire } {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set level  0
  set last   {}
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                       $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set level [[$decoder getLayer] getRoutingLevel]
      set last  {}
    } elseif { $opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      set point [lrange [$decoder getPoint] 0 1]
      if { [llength $last] } {
        lappend pieces [list $level {*}$last {*}$point]
      }
      set last $point
    } elseif { $opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA] } {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lappend pieces [list [[$via getBottomLayer] getRoutingLevel] {*}$last {*}$last]
      set level [[$decoder getLayer] getRoutingLevel]
    } elseif { $opcode == $odb::dbWireDecoder_RECT } {
      lappend pieces [list $level {*}$last {*}$last]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $pieces
}

proc pin_boxes { net reach } {
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}

proc near_pin { piece boxes } {
  lassign $piece level x1 y1 x2 y2
  foreach box $boxes {
    lassign $box left bottom right top
    if { min($x1, $x2) >= $left && max($x1, $x2) <= $right && min($y1, $y2) >= $bottom && max($y1, $y2) <= $top } {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Wire by layer
# ----------------------------------------------------------------------------
set tree       [clock_tree $env(CLOCK_PORTS)]
set trunk_nets [dict get $tree trunk]

# Without wires, the global-route guides show where the router meant to
# go. Guides below M6 that touch no pin are counted for information only.
proc guides_away { net boxes } {
  set away 0
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getRoutingLevel] >= 6 } {
      continue
    }
    set guide_box [$guide getBox]
    set touch 0
    foreach box $boxes {
      lassign $box left bottom right top
      if { [$guide_box xMin] <= $right && [$guide_box xMax] >= $left
           && [$guide_box yMin] <= $top && [$guide_box yMax] >= $bottom } {
        set touch 1
        break
      }
    }
    incr away [expr {!$touch}]
  }
  return $away
}

set unrouted 0
set guided   0
set failures 0
set dangling 0
set totals   [dict create upper 0.0 lower 0.0 guides_away 0]
foreach net $trunk_nets {
  set wire  [$net getWire]
  set boxes [pin_boxes $net $reach]

  # A buffer left by the tree builder with no load has nothing to route.
  if { [llength $boxes] < 2 } {
    incr dangling
    continue
  }
  if { $wire == "NULL" } {
    incr unrouted
    if { [llength [$net getGuides]] } {
      incr guided
      dict incr totals guides_away [guides_away $net $boxes]
    }
    continue
  }
  set upper 0.0
  set lower 0.0
  set away  0
  set above 0
  foreach piece [wire_pieces $wire] {
    lassign $piece level x1 y1 x2 y2
    set length [expr {double(abs($x2 - $x1) + abs($y2 - $y1)) / $dbu}]
    if { $level == 6 || $level == 7 } {
      set upper [expr {$upper + $length}]
    } elseif { $level > 7 } {
      incr above
    } else {
      set lower [expr {$lower + $length}]
      if { ![near_pin $piece $boxes] } {
        incr away
      }
    }
  }
  if { $upper == 0.0 && $lower == 0.0 && $above == 0 } {
    incr unrouted
    continue
  }
  dict set totals upper [expr {[dict get $totals upper] + $upper}]
  dict set totals lower [expr {[dict get $totals lower] + $lower}]

  set pins [llength $boxes]
  if { $away || $above || $lower > $pins * $access_um } {
    incr failures
    puts [format "FAIL  %-40s %8.1f um on M6 and M7, %6.1f um below, %d away from pins, %d above M7, %d pins" \
      [$net getName] $upper $lower $away $above $pins]
  }
}

if { $guided } {
  puts [format "INFO  %d nets above the leaves have global-route guides only, %d guides below M6 away from pins" \
    $guided [dict get $totals guides_away]]
}
if { $dangling } {
  puts [format "INFO  %d clock nets have a driver and no load" $dangling]
}
if { $unrouted } {
  error "clock_layers: $unrouted of [llength $trunk_nets] clock nets above the leaves have no wire"
}
puts [format "INFO  %.1f um of trunk wire on M6 and M7, %.1f um below for pin access" \
  [dict get $totals upper] [dict get $totals lower]]
puts [format "%s  %-16s %d of %d clock nets above the leaves off M6 and M7 (%d leaf nets)" \
  [expr {$failures ? "FAIL" : "PASS"}] clock_layers $failures [llength $trunk_nets] [llength [dict get $tree leaf]]]
exit [expr {$failures ? 1 : 0}]
