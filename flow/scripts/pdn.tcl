# ============================================================================
# pdn.tcl : power grid from the rails to the M9 straps
# ============================================================================

source [file dirname [info script]]/common.tcl

read_db $results_dir/2_1_floorplan.odb
read_constraints
check_constraints

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M6 and M8 both run east-west, so M8 is reached from M5 by stacked vias,
# and M7 carries only their landings. A stack is dropped where its M6 landing
# would touch an M6 strap, so each M8 pair lies between two M6 pairs. The
# tile is fed from the bumps on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.1
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 2.0

# The stock via arrays break the cut spacing of V6, V7 and V8, so the stacks
# above M5 get a wider cut pitch. A full stack under a 1.6 um M8 strap leaves
# an M6 landing of the same height, which closes 24 M6 tracks wherever it
# stands. Four rows of cuts keep the landing at 0.29 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM supply pins
# ----------------------------------------------------------------------------
# Over each SRAM, M5 straps at a closer pitch cross every M4 supply pin, and
# climb to M6 and M8 like the core grid.
# The core grid keeps no halo above or below an SRAM. With the placement
# halo of 0.54 um, the VSS rail of the last row under the macro row lies on
# the halo's edge, and its M5 vias were dropped for the width of each SRAM
# pair (21.7 mV at that rail, run r14b).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.08 0.0 1.08 0.0}
add_pdn_stripe  -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen

# ----------------------------------------------------------------------------
# Pass-through pins
# ----------------------------------------------------------------------------
# M6 is the only horizontal layer over the SRAMs, so each bit of the bus runs
# straight from its west pin to its east pin on one M6 track. The pins move
# to the tracks that no strap or via landing of the grid covers across the
# macro row, spread evenly, each output level with its input.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m6    [[ord::get_db_tech] findLayer M6]
set clear [expr {[$m6 getSpacing] + [$m6 getWidth] / 2}]

set row_low  [[$block getDieArea] yMax]
set row_high 0
foreach sram [sram_instances] {
  set row_low  [expr {min($row_low,  [[$sram getBBox] yMin])}]
  set row_high [expr {max($row_high, [[$sram getBBox] yMax])}]
}

set covered {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $m6 } { continue }
      if { [$box yMax] < $row_low || [$box yMin] > $row_high } { continue }
      lappend covered [list [expr {[$box yMin] - $clear}] [expr {[$box yMax] + $clear}]]
    }
  }
}

set tracks {}
foreach y [[$block findTrackGrid $m6] getGridY] {
  if { $y - $clear < $row_low || $y + $clear > $row_high } { continue }
  set free 1
  foreach span $covered {
    if { $y > [lindex $span 0] && $y < [lindex $span 1] } {
      set free 0
      break
    }
  }
  if { $free } {
    lappend tracks $y
  }
}

set inputs [lsort -dictionary [lmap port [get_ports pt_in_*] { get_full_name $port }]]
if { [llength $tracks] < [llength $inputs] } {
  error "pins: [llength $tracks] free M6 tracks over the macro row for [llength $inputs] pass-through bits"
}

# place_pin reports every pin that it centres on the die edge (PPL-0070).
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set pin_size  {0.069 0.032}
suppress_message PPL 70
for { set i 0 } { $i < [llength $inputs] } { incr i } {
  set input  [lindex $inputs $i]
  set output [string map {pt_in_ pt_out_} $input]
  set track  [lindex $tracks [expr {int(($i + 0.5) * [llength $tracks] / [llength $inputs])}]]
  set y      [expr {double($track) / $dbu}]
  place_pin -pin_name $input  -layer M6 -location [list 0 $y]          -pin_size $pin_size -force_to_die_boundary
  place_pin -pin_name $output -layer M6 -location [list $die_width $y] -pin_size $pin_size -force_to_die_boundary
}
unsuppress_message PPL 70
puts [format "pins: %d pass-through bits on %d free M6 tracks" [llength $inputs] [llength $tracks]]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/2_2_pdn_$net.rpt
}
check_macros

write_stage 2_2_pdn
