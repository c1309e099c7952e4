# ============================================================================
# floorplan.tcl : outline, macro row, pins and taps
# ============================================================================

source [file dirname [info script]]/common.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_verilog $results_dir/1_synth.v
link_design fsa_tile

read_constraints
check_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline was fixed at RTL freeze, where the core held the synthesized
# cells and the SRAMs at 52 % utilization in 1.4:1 with the long side
# east-west: 583 rows of 4,081 sites. A later netlist keeps it, because the
# die area has a limit and a few hundred more cells would otherwise grow the
# die past it. The die adds a margin of four rows, so that pins at the die
# edge never touch a strap of the core grid.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set row_height  0.27
set site_width  0.054
set margin      1.08
set core_rows   583
set core_sites  4081

set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
# Four bank pairs from west to east, a central gap between banks 1 and 2.
# In each pair the epoch-0 SRAM is mirrored (MY) and the epoch-1 SRAM is not,
# so that both pin edges face the bank channel between them, and the backs of
# neighbouring pairs abut. The channels take the width that the core leaves.
set sram_width  16.72
set sram_height 84.0
set gap_target  10.0
set min_channel 14.0

set channel [expr {floor(($core_width - 8 * $sram_width - $gap_target) / 4 / $site_width) * $site_width}]
set gap     [expr {$core_width - 8 * $sram_width - 4 * $channel}]
set row_min [expr {8 * $sram_width + 4 * $min_channel + $gap_target}]
if { $channel < $min_channel } {
  error [format "floorplan: macro row needs %.2f um, core is %.2f um wide" $row_min $core_width]
}

# The row starts about 12 um above the core's south edge, at a common
# multiple of the row height and the M4 pitch, so that the SRAM pins sit on
# M4 tracks.
set row_step 2.16
set row_y    [expr {round(($margin + 12.0) / $row_step) * $row_step}]

foreach sram [sram_instances] {
  lassign [sram_bank_epoch $sram] bank epoch
  set pair_x [expr {$margin + $bank * (2 * $sram_width + $channel) + ($bank >= 2 ? $gap : 0)}]
  if { $epoch == 0 } {
    set x $pair_x
    set orient MY
  } else {
    set x [expr {$pair_x + $sram_width + $channel}]
    set orient R0
  }
  place_macro -macro_name [$sram getName] -location [list $x $row_y] -orientation $orient -exact
  dict set sram_x $bank $epoch $x
}
check_macros

# ----------------------------------------------------------------------------
# Rows, halos and taps
# ----------------------------------------------------------------------------
# Standard cells keep 1.08 um from the pin edges for pin access and 0.54 um
# above and below the row.
set halo_x 1.08
set halo_y 0.54

tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $halo_x \
  -halo_width_y   $halo_y

# Rows under 14 um, as in the central gap, can be left without a tap by the
# stock script. Every row must have one within 25 um of each of its sites.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_xs     [dict create]
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $tap_master } {
    lassign [$inst getLocation] x y
    dict lappend tap_xs $y $x
  }
}

set reach [expr {round(25.0 * $dbu)}]
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box dx] < 14.0 * $dbu } {
    incr short_rows
  }
  set last [expr {[$box xMin] - $reach}]
  if { [dict exists $tap_xs [$box yMin]] } {
    foreach x [lsort -integer [dict get $tap_xs [$box yMin]]] {
      if { $x < [$box xMin] || $x >= [$box xMax] } { continue }
      if { $x - $last > 2 * $reach } { break }
      set last $x
    }
  }
  if { [$box xMax] - $last > $reach } {
    error "floorplan: row [$row getName] has sites over 25 um from a tap"
  }
}

# ----------------------------------------------------------------------------
# Pass-through region
# ----------------------------------------------------------------------------
# The pass-through flops and their clock gate are held in the central gap,
# between the input buffers in channel 0 and the output buffers in channel 3.
set gap_x0 [expr {[dict get $sram_x 1 1] + $sram_width + $halo_x}]
set gap_x1 [expr {[dict get $sram_x 2 0] - $halo_x}]
set region [odb::dbRegion_create $block pass_through]
odb::dbBox_create $region \
  [expr {round($gap_x0 * $dbu)}] [expr {round(($row_y - $halo_y) * $dbu)}] \
  [expr {round($gap_x1 * $dbu)}] [expr {round(($row_y + $sram_height + $halo_y) * $dbu)}]
# Members are found from the pt_in_ ports forward, up to the first register.
set nets {}
foreach port [get_ports pt_in_*] {
  lappend nets [[$block findBTerm [get_full_name $port]] getNet]
}
set pass_through_cells 0
while { [llength $nets] } {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [$inst getRegion] != "NULL" } { continue }
    $region addInst $inst
    incr pass_through_cells
    if { ![regexp {^(DFF|ICG)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_names { pattern } {
  return [lmap port [get_ports $pattern] { get_full_name $port }]
}

proc edge_span { edge from to } {
  global core_width margin
  return [format "%s:%.2f-%.2f" $edge [expr {$margin + $from * $core_width}] [expr {$margin + $to * $core_width}]]
}

set macro_span [format "%.2f-%.2f" $row_y [expr {$row_y + $sram_height}]]

set_io_pin_constraint -pin_names [port_names md_*]                     -region [edge_span top 0.15 0.45]
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}]    -region [edge_span top 0.46 0.48]
set_io_pin_constraint -pin_names [port_names {fabric_clk fabric_rst_n}] -region [edge_span top 0.49 0.51]
set_io_pin_constraint -pin_names [port_names {reg_clk reg_rst_n}]      -region [edge_span top 0.52 0.54]
set_io_pin_constraint -pin_names [port_names csr_*]                    -region [edge_span top 0.55 0.85]
set_io_pin_constraint -pin_names [port_names ex_*]                     -region [edge_span bottom 0.25 0.75]
set_io_pin_constraint -pin_names [port_names pt_in_*]                  -region left:$macro_span
set_io_pin_constraint -pin_names [port_names pt_out_*]                 -region right:$macro_span

# Chain c is stitched in the c-th sixteenth of the core from the west, so its
# scan_in and scan_out pins sit below that band.
proc south_pin { name x } {
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.24} -force_to_die_boundary
}

for { set c 0 } { $c < 16 } { incr c } {
  set x [expr {$margin + ($c + 0.5) * $core_width / 16}]
  south_pin scan_in\[$c\]  [expr {$x - 0.192}]
  south_pin scan_out\[$c\] [expr {$x + 0.192}]
}
south_pin scan_en [expr {$margin + $core_width / 2}]

place_pins -hor_layers M6 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------
check_macros

set report [open $reports_dir/2_1_floorplan.rpt w]
puts $report [format "%-28s %10.1f um2" "standard cells"       $cell_area]
puts $report [format "%-28s %10.1f um2" "SRAMs"                $macro_area]
puts $report [format "%-28s %10.2f x %.2f um" "core"           $core_width $core_height]
puts $report [format "%-28s %10.1f %%" "utilization"           [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %10.2f um" "macro row, least width" $row_min]
puts $report [format "%-28s %10.2f um" "core width"            $core_width]
puts $report [format "%-28s %10.2f um" "bank channel"          $channel]
puts $report [format "%-28s %10.2f um" "central gap"           $gap]
puts $report [format "%-28s %10.2f um" "macro row bottom"      $row_y]
puts $report [format "%-28s %10d" "pass-through region cells"  $pass_through_cells]
puts $report [format "%-28s %10d" "rows under 14 um, tapped"   $short_rows]
close $report
puts [exec cat $reports_dir/2_1_floorplan.rpt]

write_stage 2_1_floorplan
