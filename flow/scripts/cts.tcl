# ============================================================================
# cts.tcl : clock trees, SRAM clock leaves and timing repair
# ============================================================================

source [file dirname [info script]]/common.tcl

read_db $results_dir/3_place.odb
read_constraints
read_scan_constraints
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routing layers and clock wires
# ----------------------------------------------------------------------------
# The router gives the clock range to the nets above the leaf buffers only,
# so that leaf nets keep the signal layers.
set_routing_layers -signal M2-M7 -clock M6-M7

# The platform estimates clock wires at 51 ohm/um. M5 (19 ohm/um) lies
# between the M6 and M7 trunks and the leaf nets on the lower layers.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a tree of their own and clock them
# early, so their clock pins are cut here and hung on the register tree after
# it.
set sram_clocks [dict create]
foreach sram [sram_instances] {
  set pin [$sram findITerm clk]
  dict set sram_clocks $sram [[$pin getNet] getName]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Placement buffers off the gated clocks
# ----------------------------------------------------------------------------
# Setup repair at placement strings buffers on the exporter's gated clock
# (23 on 1,430 registers), and the tree builder then builds a tree for each
# of their nets, about 280 ps later than the rest. Every buffer below a clock gate
# is removed, and its registers go back on the gate's own net.
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } { continue }
  set gated   [[$gate findITerm GCLK] getNet]
  set nets    [list $gated]
  set buffers {}
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif { $net != $gated } {
        $iterm disconnect
        $iterm connect $gated
      }
    }
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  if { [llength $buffers] } {
    puts "clock gates: [llength $buffers] buffers removed below [$gate getName]"
  }
}

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
# The tree builder puts the clock gates on one tree and the registers on the
# port net on another, both driven from the port, so paths between them
# share no clock cell and the whole latency carries the derate spread. The
# ungated registers are therefore split by location into groups about the
# size of a gated group, each behind a buffer that stands where a clock gate
# would, and the port net carries only gates and group buffers. A gate with
# far more registers than a group (the exporter's 1,430) gets a subtree one
# level deeper, so it is cloned, one copy for each group of its registers.
set group_size 150

# Clock pins with their locations, split into columns by x and rows by y
proc location_groups { sinks size } {
  set groups  [expr {max(1, round([llength $sinks] / double($size)))}]
  set columns [expr {max(1, round(sqrt($groups)))}]
  set rows    [expr {int(ceil($groups / double($columns)))}]
  set sinks   [lsort -integer -index 1 $sinks]
  set result  {}
  for { set column 0 } { $column < $columns } { incr column } {
    set slice [lrange $sinks [expr {$column * [llength $sinks] / $columns}] \
                 [expr {($column + 1) * [llength $sinks] / $columns - 1}]]
    set slice [lsort -integer -index 2 $slice]
    for { set row 0 } { $row < $rows } { incr row } {
      set members [lrange $slice [expr {$row * [llength $slice] / $rows}] \
                     [expr {($row + 1) * [llength $slice] / $rows - 1}]]
      if { [llength $members] } {
        lappend result $members
      }
    }
  }
  return $result
}

proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } { continue }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

# Moves the group's clock pins to net and places inst at their centroid
proc move_group { members net inst } {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member iterm x y
    if { [$iterm getNet] != $net } {
      $iterm disconnect
      $iterm connect $net
    }
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $inst setPlacementStatus PLACED
}

# Gate clones
set gates {}
foreach gate [$block getInsts] {
  if { [string match ICG* [[$gate getMaster] getName]] } {
    lappend gates $gate
  }
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [clock_sinks $gated]
  if { [llength $sinks] <= 2 * $group_size } { continue }
  set index 0
  foreach members [location_groups $sinks $group_size] {
    if { $index == 0 } {
      move_group $members $gated $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
      set net   [odb::dbNet_create $block [$gated getName]_clone_$index]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      move_group $members $net $clone
      lappend gates $clone
    }
    incr index
  }
  puts "clock gates: [$gate getName] split into $index copies"
}

# Ungated groups
set group_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set top_sinks    $gates
foreach clock {core_clk fabric_clk} {
  set root  [$block findNet $clock]
  set index 0
  foreach members [location_groups [clock_sinks $root] $group_size] {
    set buffer [odb::dbInst_create $block $group_master clock_group_buffer_${clock}_$index]
    set net    [odb::dbNet_create $block clock_group_${clock}_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    move_group $members $net $buffer
    lappend top_sinks $buffer
    puts "clock groups: $clock group $index has [llength $members] registers"
    incr index
  }
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Gates and group buffers are sinks of one tree, so no latency balancing
# between separate trees is wanted. The tree builder's long-wire repair is
# not asked for: its repeaters are small buffers named wire*, which the
# designed distribution below does not take for tree buffers, so a chain of
# them on a clock's upper tree stays in place, with one top sink at its end.
# The distribution draws every upper net itself, with repeaters at most
# 50 um apart, and the clock net splits cut the nets below it by their
# estimated slew.
clock_tree_synthesis \
  -buf_list   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf   BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -no_insertion_delay \
  -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# The root buffer stands near the middle of the tree, about 80 um from the
# core_clk pin, and the port wire alone reached 136 ps of slew. Each clock
# port gets a BUFx12f beside its pin, in front of the whole tree.
set port_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set core        [$block getCoreArea]
foreach clock {core_clk fabric_clk reg_clk} {
  set bterm  [$block findBTerm $clock]
  set net    [$bterm getNet]
  set buffer [odb::dbInst_create $block $port_master clock_port_buffer_$clock]
  set output [odb::dbNet_create $block clock_port_$clock]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------
# Where the sinks of a gated clock lie in two clumps, the tree builder can
# drive a clump from a branch buffer 50 to 90 um away, and its clock pins see
# up to 90 ps of slew. Each tree buffer whose sinks lie farther than the
# reach below gets a copy for each group of the far ones, fed from its own
# input net and placed at their centroid, so the level count stays the same.
# The far sinks are grouped by distance: grouped by count, five registers
# 106 um apart shared one copy in run r14b, and three of them saw 67 ps at
# the typical corner.
set reach_um 20
set reach    [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
set copies   0

proc reach_groups { sinks reach size } {
  set groups {}
  set sinks [lsort -integer -index 1 $sinks]
  while { [llength $sinks] } {
    set sinks [lassign $sinks seed]
    lassign $seed iterm seed_x seed_y
    set members [list $seed]
    set rest {}
    foreach sink $sinks {
      lassign $sink iterm x y
      if { [llength $members] < $size && abs($x - $seed_x) + abs($y - $seed_y) <= $reach } {
        lappend members $sink
      } else {
        lappend rest $sink
      }
    }
    lappend groups $members
    set sinks $rest
  }
  return $groups
}

foreach buffer [$block getInsts] {
  if { ![string match clkbuf* [$buffer getName]] } { continue }
  set output [[$buffer findITerm Y] getNet]
  if { $output == "NULL" } { continue }
  lassign [[$buffer findITerm Y] getAvgXY] found buffer_x buffer_y
  set far {}
  foreach iterm [$output getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } { continue }
    lassign [$iterm getAvgXY] found x y
    if { abs($x - $buffer_x) + abs($y - $buffer_y) > $reach } {
      lappend far [list $iterm $x $y]
    }
  }
  if { ![llength $far] } { continue }
  set input [[$buffer findITerm A] getNet]
  foreach members [reach_groups $far $reach 12] {
    set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_far_$copies]
    set net  [odb::dbNet_create $block [$output getName]_far_$copies]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    move_group $members $net $copy
    incr copies
  }
}
puts "clock far sinks: $copies buffer copies"

# Tree buffers without a load
# A buffer whose sinks all went to copies drives nothing, and neither may
# its driver then.
set removed 1
set unloaded 0
while { $removed } {
  set removed 0
  foreach buffer [$block getInsts] {
    if { ![string match clkbuf* [$buffer getName]] } { continue }
    set output [[$buffer findITerm Y] getNet]
    if { $output != "NULL" && [llength [$output getITerms]] > 1 } { continue }
    odb::dbInst_destroy $buffer
    if { $output != "NULL" } {
      odb::dbNet_destroy $output
    }
    set removed 1
    incr unloaded
  }
}
puts "clock far sinks: $unloaded buffers without a load removed"
global_connect

# ----------------------------------------------------------------------------
# Clock net splits, upper distribution and latency balance
# ----------------------------------------------------------------------------
# On run r16 the tree builder's upper core_clk nets (two BUFx12f each
# driving 10 or 11 buffers over 95 x 95 and 123 x 44 um) reached 124 ps of
# extracted slew at SS, and 94 tree pins were over the 60 ps limit. The
# estimate here, with the clock wires at M5's values, gave the worst of
# them within 8 ps (run r17). Three steps follow (clock_distribution.tcl):
# - every clock net below the upper tree whose estimated slew exceeds 50 ps
#   is cut in two by a copy of its driver, so no register changes level;
# - the buffers between each port buffer and the top sinks (gates, gate
#   copies and group buffers) are replaced by the designed distribution:
#   repeaters at most 50 um apart from the port buffer to a hub at the
#   sinks' centroid, then a BUFx12f for each half of the sinks at each
#   level, down to taps of about four sinks, so that every top sink lies
#   the same number of levels below its port;
# - each top sink whose registers are clocked more than 30 ps before the
#   latest sink's gets buffers in front until it is within that.
# The balance replaces the depth-matching level buffers of earlier runs. Each
# balance buffer lies on the clock path of its sink's registers alone, where
# the long-life derates (0.92 early against 1.05 late at FF) act on it, so
# the tolerance trades the spread of arrivals against hold. On r16's
# placement, at the end of this stage (run r17): without balance the sinks'
# mean arrivals stayed 84 ps apart, setup of the port paths, whose budgets
# count from the mean arrival, ended at -9.4 ps (fabric_clk), and 10,050
# hold buffers were made; balanced to half a buffer delay, 11,616; to
# 30 ps, -2.7 ps and 10,594 (r16's tree: +3.3 ps and 9,985).
source [file dirname [info script]]/clock_distribution.tcl
set distribution_master BUFx12f_ASAP7_75t_L
set balance_master      BUFx4f_ASAP7_75t_L
set balance_index       0
set clock_split_index   0
set protected [dict merge [upper_tree_nets core_clk $top_sinks] [upper_tree_nets fabric_clk $top_sinks]]
split_slow_clock_nets $protected 50 6
foreach clock {core_clk fabric_clk} {
  set distribution_sinks($clock) [rebuild_distribution $clock $top_sinks 4 50]
}
global_connect
foreach clock {core_clk fabric_clk} {
  balance_top_sinks $clock $distribution_sinks($clock) 8 30
}
global_connect

# ----------------------------------------------------------------------------
# SRAM clock leaves
# ----------------------------------------------------------------------------
# Each SRAM clock pin (25 fF) gets a BUFx8 of its own beside the pin. It is
# fed from the net that feeds the nearest buffer that drives registers on the
# same tree, so that the SRAM is clocked at the level of the registers. The
# tree builder's dummy loads have no output net and are passed over.
proc leaf_buffers { root } {
  set leaves {}
  set nets   [list $root]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } { continue }
      set output [[$inst findITerm Y] getNet]
      if { $output == "NULL" } { continue }
      lappend nets $output
      foreach sink [$output getITerms] {
        if { [regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]] } {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set halo        [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
foreach sram [sram_instances] {
  lassign [sram_bank_epoch $sram] bank epoch
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  set nearest  NULL
  set distance 0
  foreach leaf [leaf_buffers [$block findNet [dict get $sram_clocks $sram]]] {
    lassign [[$leaf findITerm A] getAvgXY] found x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $nearest == "NULL" || $d < $distance } {
      set nearest  $leaf
      set distance $d
    }
  }
  if { $nearest == "NULL" } {
    error "cts: no leaf buffer on the tree of [$sram getName]"
  }

  set buffer [odb::dbInst_create $block $leaf_master sram_clock_buffer_${bank}_${epoch}]
  set net    [odb::dbNet_create $block sram_clock_${bank}_${epoch}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set box [$sram getBBox]
  if { $pin_x > ([$box xMin] + [$box xMax]) / 2 } {
    set x [expr {[$box xMax] + $halo}]
  } else {
    set x [expr {[$box xMin] - $halo - [$leaf_master getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which
# exists only now, so both functional SDCs are read again.
set ::clock_tree_built 1
read_constraints
read_scan_constraints
check_constraints
time_shift_paths

# ----------------------------------------------------------------------------
# Timing repair at the slow and fast corners
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_slack $reports_dir/4_cts_tree.rpt
utl::teeFileAppendBegin $reports_dir/4_cts_tree.rpt
report_clock_skew
utl::teeFileEnd

repair_design -slew_margin 10 -cap_margin 10
hold_clock_tree 1
repair_timing -setup -verbose
# Hold repair visits every failing endpoint once a pass, worst first, and
# checks its limits only between passes. On this tile the first pass covers
# about 6,000 endpoints and the later ones gain little, so the limit ends it
# after the first pass, and the rest is left to the rounds below.
repair_timing -hold -hold_margin 10 -max_iterations 3000 -verbose
hold_clock_tree 0

# Hold leftovers
# Each register input that still misses hold after that pass gets a BUFx2 in
# front, one a round, while its setup slack allows. insert_buffer -load_pins
# crashed here, so the buffer is made in the database. Path objects kept
# across these edits crashed the timer, so the slack is read from the pins.
# The buffer starts at the pin, not at the cell's origin, which on an SRAM
# lies 50 to 80 um from its data pins (run r18).
write_db $results_dir/4_cts_hold.odb
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
for { set round 0 } { $round < 10 } { incr round } {
  estimate_parasitics -placement
  set pins {}
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if { $hold ne "" && $hold < 0 && [get_property $pin slack_max] > 100 } {
      lappend pins [get_full_name $pin]
    }
  }
  if { ![llength $pins] } { break }
  foreach pin $pins {
    set iterm  [sta::sta_to_db_pin [get_pins $pin]]
    set buffer [odb::dbInst_create $block $hold_master hold_buffer_$index]
    set net    [odb::dbNet_create $block hold_net_$index]
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    set pin_box [$iterm getBBox]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "hold leftovers: round $round, [llength $pins] endpoints"
}
puts "hold leftovers: $index buffers"
global_connect
detailed_placement
optimize_mirroring

# Tree cells clear of the straps
source [file dirname [info script]]/clock_access.tcl
clear_clock_pins_of_straps {core_clk fabric_clk reg_clk} 0.1 24 5
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_supplies
check_macros

estimate_parasitics -placement
report_clock_slack $reports_dir/4_cts.rpt
utl::teeFileAppendBegin $reports_dir/4_cts.rpt
report_clock_skew
report_design_area
utl::teeFileEnd
report_checks -path_delay max -group_path_count 3 > $reports_dir/4_cts_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/4_cts_electrical.rpt

write_stage 4_cts
