# ============================================================================
# check_abstract.tcl : LEF abstract against the final database
# ============================================================================

source [file dirname [info script]]/../../flow/scripts/abstract_lef.tcl

read_db $env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set abstract [read_abstract $env(CHECK_LEF) $dbu]

set failures 0
proc judge { ok item text } {
  global failures
  puts [format "%s  %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if { !$ok } {
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------
lassign [dict get $abstract size] width height
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
judge [expr {round($width * $dbu) == [$die dx] && round($height * $dbu) == [$die dy]}] size \
  "abstract $width x $height um, die $die_width x $die_height um"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set lef_pins [dict get $abstract pins]
set db_pins  [database_pins $block]
set differences [pin_differences $lef_pins $db_pins]
foreach line $differences {
  judge 0 pin $line
}

set directions {INPUT INPUT OUTPUT OUTPUT INOUT INOUT}
set uses       {SIGNAL SIGNAL POWER POWER GROUND GROUND CLOCK SIGNAL}
set mismatched 0
dict for {name pin} $db_pins {
  if { ![dict exists $lef_pins $name] } { continue }
  set lef_pin [dict get $lef_pins $name]
  if { [dict get $lef_pin direction] != [dict get $directions [dict get $pin direction]]
       || [dict get $lef_pin use] != [dict get $uses [dict get $pin use]] } {
    judge 0 pin "$name is [dict get $lef_pin direction] [dict get $lef_pin use] in the abstract,\
      [dict get $pin direction] [dict get $pin use] in the database"
    incr mismatched
  }
}
judge [expr {[dict size $lef_pins] == [dict size $db_pins] && $mismatched == 0 && [llength $differences] == 0}] pins \
  "[dict size $lef_pins] pins in the abstract, [dict size $db_pins] in the database"

# ----------------------------------------------------------------------------
# Supply pins on M9
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  set layers {}
  set count 0
  if { [dict exists $lef_pins $net] } {
    foreach shape [dict get $lef_pins $net shapes] {
      lappend layers [lindex $shape 0]
      incr count
    }
  }
  set layers [lsort -unique $layers]
  judge [expr {$count > 0 && $layers == "M9"}] supply "$net has $count shapes on [expr {$count ? [join $layers {, }] : {no layer}}]"
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# The grid reaches M9 and the cells use M1, so every routing layer from M1
# up to the highest supply wire must be blocked over the whole die.
set top_level 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
set used {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] <= $top_level } {
    lappend used [$layer getName]
  }
}
set whole [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set covered [dict create]
foreach shape [dict get $abstract obstructions] {
  if { [lrange $shape 1 end] == $whole } {
    dict set covered [lindex $shape 0] 1
  }
}
foreach layer $used {
  judge [dict exists $covered $layer] obstruction "$layer [expr {[dict exists $covered $layer] ? {blocked} : {not blocked}}] over the whole die"
}

puts [format "%s  abstract %d failures" [expr {$failures ? "FAIL" : "PASS"}] $failures]
exit [expr {$failures ? 1 : 0}]
