# ============================================================================
# clock_distribution.tcl : upper clock distribution and clock net splits
# ============================================================================
# Sourced by cts.tcl after the tree builder. Wire estimates are those of the
# clock tree stage (set_wire_rc -clock -layer M5), which on run r16 gave the
# extracted slew of the worst upper core_clk nets within 8 ps (128.9 against
# 123.9 ps at clkbuf_3_2_0_core_clk_far_4/A at SS).

# Sinks as {iterm x y}
proc distribution_point { members } {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member iterm x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# Halves by the median along the longer side of the sinks' box
proc distribution_halves { members } {
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 1]
    lappend ys [lindex $member 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc distribution_buffer { name input x y } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::distribution_master]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ::distribution_count
  return $net
}

# A buffer at the centroid of the sinks, then two halves at each level down
# to the taps, each tap driving its sinks. Every sink is the same number of
# levels below the root, and each net joins points at most a level's span
# apart.
proc distribution_level { name input members levels } {
  lassign [distribution_point $members] x y
  set net [distribution_buffer $name $input $x $y]
  if { $levels == 0 || [llength $members] == 1 } {
    for { set level 0 } { $level < $levels } { incr level } {
      set net [distribution_buffer ${name}_$level $net $x $y]
    }
    foreach member $members {
      [lindex $member 0] connect $net
    }
    return
  }
  set index 0
  foreach half [distribution_halves $members] {
    distribution_level ${name}_$index $net $half [expr {$levels - 1}]
    incr index
  }
}

# Repeaters on the wire from the port buffer to the hub, at most `span` apart
proc distribution_feed { name input from to span } {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set pieces [expr {int(ceil($length / double($span)))}]
  set net $input
  for { set piece 1 } { $piece < $pieces } { incr piece } {
    set x [expr {$x0 + ($x1 - $x0) * $piece / $pieces}]
    set y [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]
    set net [distribution_buffer ${name}_feed_$piece $net $x $y]
  }
  return $net
}

# The upper tree of a clock: the nets from its port buffer down to the top
# sinks, the tree buffers on them, and the sinks as {iterm x y}. Sinks that
# the tree builder hung elsewhere (registers on an upper net) count as top
# sinks too.
proc upper_tree { clock top_sinks } {
  set block [ord::get_db_block]
  set tops [dict create]
  foreach inst $top_sinks {
    dict set tops [$inst getName] 1
  }
  set visited [dict create]
  set sinks   {}
  set buffers {}
  set nets    [list [[[$block findInst clock_port_buffer_$clock] findITerm Y] getNet]]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { ![dict exists $tops [$inst getName]] && [string match clkbuf* [$inst getName]] } {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  return [list $visited $buffers $sinks]
}

# Nets of the upper tree, which the splits leave to the distribution
proc upper_tree_nets { clock top_sinks } {
  return [lindex [upper_tree $clock $top_sinks] 0]
}

# Replaces every buffer between a clock's port buffer and its top sinks by
# the designed distribution, and returns the sinks' instances.
proc rebuild_distribution { clock top_sinks tap_sinks span } {
  set block [ord::get_db_block]
  set port_buffer [$block findInst clock_port_buffer_$clock]
  set root [[$port_buffer findITerm Y] getNet]
  lassign [upper_tree $clock $top_sinks] nets buffers sinks
  # A buffer that is neither a tree builder's buffer nor a top sink (or a
  # split's copy of one) would stay on the upper tree, and the distribution
  # would stop at it.
  set tops [dict create]
  foreach inst $top_sinks {
    dict set tops [$inst getName] 1
  }
  foreach member $sinks {
    set inst [[lindex $member 0] getInst]
    regsub {(_split_[0-9]+)+$} [$inst getName] {} original
    if { ![dict exists $tops $original] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      error "clock distribution: $clock: [$inst getName] ([[$inst getMaster] getName]) on the upper tree is no tree builder's buffer"
    }
  }
  foreach member $sinks {
    [lindex $member 0] disconnect
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if { $output != "NULL" } {
      odb::dbNet_destroy $output
    }
  }
  set levels [expr {max(0, int(ceil(log([llength $sinks] / double($tap_sinks)) / log(2))))}]
  set hub [distribution_point $sinks]
  set ::distribution_count 0
  set feed [distribution_feed clock_distribution_$clock $root \
              [lrange [[$port_buffer findITerm Y] getAvgXY] 1 2] $hub $span]
  distribution_level clock_distribution_$clock $feed $sinks $levels
  puts "clock distribution: $clock, [llength $buffers] tree buffers replaced by $::distribution_count,\
        [llength $sinks] sinks, $levels levels below the hub"
  set insts {}
  foreach member $sinks {
    lappend insts [[lindex $member 0] getInst]
  }
  return $insts
}

# ----------------------------------------------------------------------------
# Clock net splits below the distribution
# ----------------------------------------------------------------------------
# The tree builder sizes its nets by its own slew target, which lies far
# above the 60 ps clock limit of the grade: on run r16 it drove 16 to 18
# buffers spread over 35 to 45 um from one BUFx12f, and registers of a bank
# pipe over 80 um from one net. Each clock net below the distribution whose
# estimated slew at some load exceeds the target is cut in two: the loads
# are halved by the median along the longer side of their box, and a copy
# of the driver, fed from the driver's own inputs, drives one half. Both are
# placed at the centroid of their half, so every register keeps its level
# count. A net with a single load gets the next size of its driver instead.
# The passes repeat, so that a parent net that the copies load more is cut
# in its turn.
set ::clock_upsize {
  BUFx4 BUFx8  BUFx4f BUFx8  BUFx8 BUFx12f  BUFx12f BUFx16f  BUFx16f BUFx24
  ICGx1 ICGx2  ICGx2 ICGx3  ICGx3 ICGx4  ICGx4 ICGx5
}

proc clock_net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

proc clock_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc worst_load_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

proc split_clock_net { net driver } {
  set block  [ord::get_db_block]
  set output [$driver getFirstOutput]
  set index  [incr ::clock_split_index]
  set copy   [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split_$index]
  set copy_net [odb::dbNet_create $block [$net getName]_split_$index]
  $copy_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
  lassign [distribution_halves [clock_net_loads $net]] kept moved
  foreach member $moved {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach inst [list $driver $copy] members [list $kept $moved] {
    lassign [distribution_point $members] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
  }
  return $copy
}

# Returns the copies made, so that copies of top sinks join the distribution.
proc split_slow_clock_nets { protected target passes } {
  set block [ord::get_db_block]
  set copies {}
  for { set pass 0 } { $pass < $passes } { incr pass } {
    estimate_parasitics -placement
    set slow {}
    foreach net [$block getNets] {
      if { [$net getSigType] != "CLOCK" || [dict exists $protected [$net getName]] } { continue }
      set driver [clock_net_driver $net]
      if { $driver == "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]] } { continue }
      if { [worst_load_slew $net] > $target } {
        lappend slow [list $net $driver]
      }
    }
    if { ![llength $slow] } { break }
    set splits 0
    set sized  0
    foreach entry $slow {
      lassign $entry net driver
      if { [llength [clock_net_loads $net]] > 1 } {
        lappend copies [split_clock_net $net $driver]
        incr splits
      } else {
        regexp {^([^_]+)(_.*)$} [[$driver getMaster] getName] -> base flavour
        if { [dict exists $::clock_upsize $base] } {
          $driver swapMaster [[ord::get_db] findMaster [dict get $::clock_upsize $base]$flavour]
          incr sized
        }
      }
    }
    puts "clock splits: pass $pass, [llength $slow] nets over $target ps, $splits split, $sized resized"
  }
  return $copies
}

# ----------------------------------------------------------------------------
# Latency balance at the top sinks
# ----------------------------------------------------------------------------
# The subtrees below the top sinks differ in depth, spread and load, and the
# distribution's branches in wire: on run r16's placement the mean register
# arrival below the core_clk top sinks ranged from 331 to 415 ps after the
# distribution. The latest sink sets the target. Each top sink whose
# registers are clocked earlier than the target by more than the tolerance,
# and by more than half a buffer delay, gets one buffer in front of its
# clock input, a pass at a time; the buffer delay is measured on the sinks
# padded in the previous pass.
proc registers_below { net } {
  set pins {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|ICG)} $master] } {
        set output [[$inst getFirstOutput] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      } elseif { [regexp {^(SDF|DFF)} $master] } {
        lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc mean_register_arrival { inst } {
  set pins [registers_below [[$inst getFirstOutput] getNet]]
  if { ![llength $pins] } {
    return ""
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc clock_input { inst } {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc balance_top_sinks { clock sinks passes tolerance } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::balance_master]
  set added  0
  set delay  20.0
  set padded [dict create]
  for { set pass 0 } { $pass <= $passes } { incr pass } {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach sink $sinks {
      set arrival [mean_register_arrival $sink]
      if { $arrival ne "" } {
        dict set arrivals [$sink getName] [list $sink $arrival]
      }
    }
    set gains {}
    dict for {name arrival} $padded {
      lappend gains [expr {[lindex [dict get $arrivals $name] 1] - $arrival}]
    }
    if { [llength $gains] } {
      set delay [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
    }
    set values {}
    foreach entry [dict values $arrivals] {
      lappend values [lindex $entry 1]
    }
    if { $pass == 0 } {
      set target [tcl::mathfunc::max {*}$values]
      puts [format "clock balance: %s, mean register arrival of %d top sinks from %.1f to %.1f ps" \
              $clock [dict size $arrivals] [tcl::mathfunc::min {*}$values] $target]
    }
    if { $pass == $passes } { break }
    set padded [dict create]
    dict for {name entry} $arrivals {
      lassign $entry sink arrival
      if { $target - $arrival > max($delay / 2, $tolerance) } {
        dict set padded $name $arrival
      }
    }
    if { ![dict size $padded] } { break }
    dict for {name arrival} $padded {
      set sink   [lindex [dict get $arrivals $name] 0]
      set pin    [clock_input $sink]
      set buffer [odb::dbInst_create $block $master clock_balance_buffer_$::balance_index]
      set net    [odb::dbNet_create $block clock_balance_$::balance_index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$pin getNet]
      $pin disconnect
      $pin connect $net
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$sink getLocation]
      $buffer setPlacementStatus PLACED
      incr ::balance_index
      incr added
    }
    puts [format "clock balance: %s pass %d, %d top sinks more than %.1f ps before %.1f ps" \
            $clock $pass [dict size $padded] [expr {max($delay / 2, $tolerance)}] $target]
  }
  puts [format "clock balance: %s, %d buffers, mean register arrival from %.1f to %.1f ps" \
          $clock $added [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
