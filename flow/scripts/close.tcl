# ============================================================================
# close.tcl : closing threshold swaps on the routed tile (ECO on 5_route)
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/threshold_swaps.tcl

# The second ECO round's route redraws the whole tile and ends with the
# threshold swaps of its data paths. A path that still misses setup after
# them has every cell at SLVT already. In run r24 two such paths were left,
# both from the port pt_in_valid to the enable of a pass-through data gate
# copy (u_passthrough.u_data_gate.u_cell_clone_2_split_49 at -6.8 ps and
# u_cell_clone_2 at -2.8 ps on this stage's timing, -2.5 ps and +1.8 ps at
# sign-off): 250 ps of SLVT buffers, OR2x6 and wire from the port, and a
# 67.5 ps setup time at the enable of an RVT ICGx1. This stage closes such
# misses without touching a wire: every cell keeps its pins, so the routed
# database and its extraction stay valid and no route runs.
read_db $results_dir/5_route.odb
set ::clock_tree_built 1
foreach corner $corner_names {
  read_spef -corner $corner $results_dir/5_route.spef
}
read_constraints
read_scan_constraints
check_constraints
time_shift_paths
report_clock_slack $reports_dir/5_5_close_before.rpt

# ----------------------------------------------------------------------------
# Clock gates that miss setup at their enable
# ----------------------------------------------------------------------------
# A clock gate whose enable misses setup at the slow corner by less than the
# margin takes the next faster threshold view (RVT to LVT, LVT to SLVT),
# round by round: the faster latch has the shorter setup time at its enable
# (in r24's tile 67.5 ps at RVT against 42.0 ps at SLVT, ICGx1 at SS). Its
# gated clock then also arrives earlier, by about 9 ps from RVT to LVT at
# SS, so the registers that it clocks capture earlier: the setup swaps below
# then give the cells of their input paths SLVT views. Each step is the
# smallest one, because every picosecond taken from the gate's insertion is
# taken from those registers' capture.
proc faster_gate { inst } {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_(R|L)$} $name -> cell vt] } {
    return NULL
  }
  set next [dict get {R L L SL} $vt]
  return [[ord::get_db] findMaster ${cell}_ASAP7_75t_$next]
}

proc gate_swaps { margin rounds } {
  set total 0
  for { set round 0 } { $round < $rounds } { incr round } {
    set count 0
    foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if { [$pin is_top_level_port] } {
        continue
      }
      set inst   [[sta::sta_to_db_pin $pin] getInst]
      set master [faster_gate $inst]
      if { $master != "NULL" } {
        puts [format "close: %s at %.1f ps, %s from %s to %s" [get_full_name $pin] \
          [get_property $path slack] [$inst getName] [[$inst getMaster] getName] [$master getName]]
        $inst swapMaster $master
        incr count
      }
    }
    puts "close: gate round $round, $count clock gates to a faster view"
    incr total $count
    if { $count == 0 } {
      break
    }
  }
  return $total
}

proc worst_setup {} {
  set worst {}
  foreach clock {core_clk fabric_clk reg_clk} {
    lappend worst [get_property [find_timing_paths -corner slow -path_group $clock -path_delay max] slack]
  }
  return [tcl::mathfunc::min {*}$worst]
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# The margins are those of the ECO rounds' setup swaps. The swaps are undone
# as a whole if they leave the worst setup slack at the slow corner lower, or
# the worst hold slack at either corner lower and under zero.
set original     [instance_masters]
set setup_before [worst_setup]
set hold_before  [worst_hold]
set gates [gate_swaps 5 4]
set cells [setup_swaps 5 4]
set setup_after [worst_setup]
set hold_after  [worst_hold]
puts [format "close: setup %.1f ps before, %.1f ps after; hold %.1f ps before, %.1f ps after" \
  $setup_before $setup_after $hold_before $hold_after]
if { $setup_after < $setup_before || $hold_after < min(0, $hold_before) } {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [dict get $original [$inst getName]]
    if { [[$inst getMaster] getName] != $master } {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  puts "close: swaps undone"
}

# The session's database is the routed one with its wires as read, so the
# masters are copied into a fresh read of it, as in the ECO rounds.
set count [write_swapped_copy $original $results_dir/5_route.odb $results_dir/5_5_close.odb]
puts "close: $gates clock gates and $cells cells swapped, $count masters changed in the routed database"

report_clock_slack $reports_dir/5_5_close.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/5_5_close_electrical.rpt
report_checks -path_delay max -group_path_count 3 > $reports_dir/5_5_close_paths.rpt
