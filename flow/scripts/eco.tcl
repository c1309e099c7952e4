# ============================================================================
# eco.tcl : transition and timing repair on the routed tile
# ============================================================================

source [file dirname [info script]]/common.tcl

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# The first round repairs transitions, setup and hold on the extraction of
# the swap stage. The second cuts the nets that still miss the transition
# limit on the extraction of the first round's own route.
set round $::env(ECO_ROUND)
if { $round == 1 } {
  set source_stage 5_3_swap
  set spef         5_2_route.spef
  set guides       5_1_grt.guide
  set stage        5_3_eco
  set prefix       5_3_eco
} else {
  set source_stage 5_3_eco
  set spef         5_3_eco.spef
  set guides       5_3_eco.guide
  set stage        5_route
  set prefix       5_4_eco
}

read_db $results_dir/$source_stage.odb
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Extracted parasitics, then constraints
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules. The SPEF is read for each corner,
# because a single read leaves the fast corner on the slow one's values. The
# swap stage changed no wire, so its extraction of the routed tile holds.
# The extraction is read before the constraints, as at sign-off: the port
# budgets count from the mean clock arrival at the registers
# (at_mean_arrival), which the constraints take when they are read. Read
# first, the constraints took it without wire delay (311.9 ps for
# fabric_clk on r21's first-round database against 323.8 ps), and the
# rounds saw the input paths about 4 ps better than sign-off did
# (specification, section 10).
foreach corner $corner_names {
  read_spef -corner $corner $results_dir/$spef
}
read_constraints
read_scan_constraints
check_constraints
time_shift_paths
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
report_clock_slack $reports_dir/${prefix}_before.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/${prefix}_before_electrical.rpt

# ----------------------------------------------------------------------------
# Repairs in an incremental global-route session
# ----------------------------------------------------------------------------
# The resizer keeps the extracted parasitics of every net that it does not
# touch. The transition repair estimates each net that it makes or changes
# from a Steiner tree with the platform's wire values (parasitics source
# "placement"): buffering along the global routes instead stopped with
# RSZ-0074 on nets whose loaded routes miss pins. The timing repairs then
# run with the routed source, which the resizer sets itself on a routed
# tile and which estimates each net that they touch from its incremental
# global route; setup repair only resizes and swaps thresholds there. (In
# run r11 no source was set at all, so new nets counted as wireless and the
# repairs put small buffers on long wires.) New and resized cells are
# legalized with every other instance locked, and each net whose pins
# changed loses its wires, so that the router redraws only those.
set block [ord::get_db_block]
proc base_master { inst } {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} base
  return $base
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [base_master $inst]
}

# The incremental global route of the nets that the repairs touch starts
# from the routes of the global-route stage, which the detailed route kept
# to. (Without them, buffering along the routes stopped with RSZ-0074.)
read_guides $results_dir/$guides
global_route -start_incremental

# Register clock pins over the clock-slew limit get no leaf buffer here: in
# run r14 one leaf at the centre of five such pins of a 112 um tree net, in
# two clumps 100 um apart, made the launch clock of u_exporter.clear_flow[0]
# about a level later, and after extraction 15 of the 16 setup misses at the
# slow corner (worst -30.0 ps) started there. Those pins need the repair at
# the tree stage.

# Transition, setup and hold
# The transition repair and the net splits below insert buffers with the
# placement source: with the routed source buffer insertion legalizes at
# once, before the legalizer's grid is built (insert_buffer stopped with
# SIGFPE in dpl::Opendp::pointOffMacro).
est::set_parasitics_src placement

# Long nets that the transition repair leaves
# The repair judges a net by its Steiner estimate, which on the long M2 and
# M3 nets of this tile is far below the extraction: in the trial of this
# stage 67 nets of one to three loads over 35 to 75 um, behind BUFx3 to
# BUFx12f drivers, still had 130 to 285 ps at the slow corner on their
# extracted parasitics. Each signal net with a load over 95 % of the 90 ps
# limit is cut in half: a buffer at the midpoint between the driver and the
# centre of the slow loads drives those loads, so that each half carries
# about a quarter of the wire's resistance times capacitance.
proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc split_slow_nets { threshold } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cuts {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] } {
      continue
    }
    set driver NULL
    set slow {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if { [get_property $pin slew_max] > $threshold } {
          lappend slow $iterm
        }
      }
    }
    if { $driver != "NULL" && [llength $slow] } {
      lappend cuts [list $net $driver $slow]
    }
  }
  set index 0
  foreach cut $cuts {
    lassign $cut net driver slow
    lassign [inst_centre $driver] dx dy
    set x 0
    set y 0
    set pins {}
    foreach iterm $slow {
      lassign [inst_centre [$iterm getInst]] px py
      set x [expr {$x + $px / [llength $slow]}]
      set y [expr {$y + $py / [llength $slow]}]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set location [list [expr {($dx + $x) / 2.0 / $dbu}] [expr {($dy + $y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [$net getName] -load_pins $pins \
      -location $location -buffer_name eco_split_$index -net_name eco_split_${index}_net
    incr index
  }
  puts "eco: $index slow nets cut in half"
}

# Nets still slow on the extraction
# In run r14b, 20 pins stayed over 90 ps at the slow corner after the first
# round, on nets of one load 40 to 56 um long whose routes through the bank
# channels ran on M2 and M3 with detours: 239 ps extracted against 28 ps
# estimated on the worst. Such a net is cut into pieces by a chain of
# buffers on the line from its driver to its slow loads. The wire's own
# edge grows with the square of its length, so the count of pieces is the
# square root of the extracted transition over 50 ps, and at least two.
proc chain_slow_nets { threshold target } {
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set chains {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] } {
      continue
    }
    set driver NULL
    set slow {}
    set worst 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        set pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if { $slew > $threshold } {
          lappend slow $iterm
          set worst [expr {max($worst, $slew)}]
        }
      }
    }
    if { $driver != "NULL" && [llength $slow] } {
      lappend chains [list $net $driver $slow $worst]
    }
  }
  set index 0
  foreach chain $chains {
    lassign $chain net driver slow worst
    set pieces [expr {max(2, int(ceil(sqrt($worst / $target))))}]
    lassign [inst_centre $driver] dx dy
    set x 0
    set y 0
    set pins {}
    foreach iterm $slow {
      lassign [inst_centre [$iterm getInst]] px py
      set x [expr {$x + $px / [llength $slow]}]
      set y [expr {$y + $py / [llength $slow]}]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    for { set piece [expr {$pieces - 1}] } { $piece > 0 } { incr piece -1 } {
      set fraction [expr {double($piece) / $pieces}]
      set location [list [expr {($dx + ($x - $dx) * $fraction) / $dbu}] [expr {($dy + ($y - $dy) * $fraction) / $dbu}]]
      set load [sta::sta_to_db_pin [lindex $pins 0]]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [$net getName] -load_pins $pins \
        -location $location -buffer_name eco_chain_$index -net_name eco_chain_${index}_net
      set buffer [[[$load getNet] getFirstOutput] getInst]
      set pins [get_pins [$buffer getName]/A]
      incr index
    }
    puts [format "eco: %s at %.1f ps cut into %d pieces" [$net getName] $worst $pieces]
  }
  puts "eco: [llength $chains] slow nets, $index chain buffers"
}


# Slow drivers
# In run r18 the second round left five output ports of the pass-through ECC
# bus at 90.9 to 97.9 ps at SS: their BUFx3 drivers stand 20 um from the
# east edge, and the port wires ran on M2 and M3. A chain of buffers cannot
# end on a port, and it serves the loads, not a driver whose own output is
# slow (a hold buffer's output at 91.0 ps in r18). Such a buffer gets the
# next drive strength of its family (BUFx2 to BUFx6f, up to BUFx12f), at its
# threshold voltage. In run r21 the BUFx5 that drives pt_out_data[230] was
# at 88.1 ps on estimates, was left for want of a next size, and reached
# 100.9 ps on the extraction; a BUFx5 goes to BUFx12f, since BUFx6f is only
# a fifth stronger. The second round's route redraws every net, and in r21
# it raised pt_out_data[230] by 12.8 ps and pt_out_ecc[16] from 84.0 to
# 90.4 ps, so the drivers of output ports are sized from a lower threshold
# (90 ps less that 12.8 ps) than the other buffers. The clock tree cells,
# locked since the clock tree stage, keep their size.
proc size_slow_drivers { threshold port_threshold } {
  set next [dict create BUFx2 BUFx6f BUFx3 BUFx6f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx12f BUFx6f BUFx12f BUFx8 BUFx12f BUFx10 BUFx12f]
  set resized 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [$inst isFixed] || ![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([RLS]+)$} $master -> size vt] } {
      continue
    }
    set slew [get_property [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]] slew_max]
    set port ""
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        set port [$bterm getName]
        set slew [expr {max($slew, [get_property [sta::find_pin $port] slew_max])}]
      }
    }
    if { $slew <= ($port ne "" ? $port_threshold : $threshold) } {
      continue
    }
    if { ![dict exists $next $size] } {
      puts [format "eco: %s at %.1f ps, driver %s (%s) not resized" [$net getName] $slew [$inst getName] $master]
      continue
    }
    set target [dict get $next $size]_ASAP7_75t_$vt
    replace_cell [$inst getName] $target
    puts [format "eco: %s%s at %.1f ps, %s from %s to %s" [$net getName] \
      [expr {$port ne "" ? " (port $port)" : ""}] $slew [$inst getName] $master $target]
    incr resized
  }
  puts "eco: $resized slow drivers resized"
}

if { $round == 1 } {
  repair_design -slew_margin 10 -cap_margin 10
  report_check_types -max_slew -max_capacitance -violators > $reports_dir/5_3_eco_repaired_electrical.rpt
  split_slow_nets 85.5
  report_check_types -max_slew -max_capacitance -violators > $reports_dir/5_3_eco_split_electrical.rpt
  hold_clock_tree 1
  repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin 5
  hold_clock_tree 0
} else {
  chain_slow_nets 85 50
  size_slow_drivers 85 77
}

# Only the cells locked here are released again: the SRAMs were LOCKED
# before the stage and stay so.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [base_master $inst] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
check_macros

set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets rerouted"
global_route -end_incremental -congestion_report_file $reports_dir/${prefix}_overflow.rpt
write_guides $results_dir/$stage.guide

# Timing on the extracted parasitics of the kept nets and the global-route
# estimate of the rerouted ones, before the detailed route
report_clock_slack $reports_dir/${prefix}_placed.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/${prefix}_placed_electrical.rpt
write_db $results_dir/${prefix}_placed.odb

# The detailed route runs in a session of its own (eco_route.tcl), so that it
# can start again from this database.
