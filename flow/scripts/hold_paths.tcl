# ============================================================================
# hold_paths.tcl : hold buffers by the path that they repair
# ============================================================================

set hold_odb  $::env(HOLD_ODB)
set hold_spef $::env(HOLD_SPEF)
foreach file [list $hold_odb $hold_spef] {
  if { ![file isfile $file] } {
    error "hold paths: no file $file"
  }
}

source [file dirname [info script]]/common.tcl

set hold_corner fast
if { [lsearch -exact $corner_names $hold_corner] < 0 } {
  error "hold paths: CORNERS must name the $hold_corner corner"
}

read_db $hold_odb
set ::clock_tree_built 1
read_constraints
read_scan_constraints
check_constraints
time_shift_paths

# The SPEF is read for each corner, as in the ECO stage.
foreach corner $corner_names {
  read_spef -corner $corner $hold_spef
}

# core_clk and reg_clk share no period, and every path search says so again
suppress_message STA 1010

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
source [file dirname [info script]]/cell_rules.tcl
set buffers {}
foreach inst [$block getInsts] {
  set class [classify [$inst getName] [[$inst getMaster] getName]]
  if { $class in {"hold buffers" "hold leftover buffers"} } {
    lappend buffers [$inst getName]
  }
}
if { ![llength $buffers] } {
  error "hold paths: no hold buffers in $hold_odb"
}
puts "hold paths: [llength $buffers] hold buffers"

# ----------------------------------------------------------------------------
# Clock branch of a register
# ----------------------------------------------------------------------------
# The branch is the first clock gate or register group buffer above the
# clock pin, since cts.tcl makes both of them the sinks of the shared tree.
# A clock pin with neither above it counts as the root.
proc clock_branch { iterm } {
  global branch_of_net
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return unclocked
  }
  set key [$net getName]
  if { [info exists branch_of_net($key)] } {
    return $branch_of_net($key)
  }
  set branch root
  while { 1 } {
    if { [llength [$net getBTerms]] } { break }
    set driver NULL
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "NULL" } { break }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set branch gate:[$driver getName]
      break
    }
    if { [string match clock_group_buffer_* [$driver getName]] } {
      set branch group:[$driver getName]
      break
    }
    set input [$driver findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } { break }
    set net [$input getNet]
  }
  set branch_of_net($key) $branch
  return $branch
}

# ----------------------------------------------------------------------------
# Earliest clock arrival at a pin
# ----------------------------------------------------------------------------
# Path tags read "index corner edge clock ...", as in the mean arrival of the
# sign-off command's SDC procedures.
proc early_clock_arrival { pin clock corner } {
  set vertex  [lindex [$pin vertices] 0]
  set arrival {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> tag_corner tag_clock] } {
        continue
      }
      if { $tag_corner != $corner || $tag_clock != $clock } { continue }
      set time [sta::time_sta_ui [$path arrival]]
      if { $arrival == "" || $time < $arrival } {
        set arrival $time
      }
    }
    $paths finish
  }
  return $arrival
}

# ----------------------------------------------------------------------------
# Path class
# ----------------------------------------------------------------------------
proc pin_inst { pin } {
  if { [$pin is_top_level_port] } {
    return NULL
  }
  return [[sta::sta_to_db_pin $pin] getInst]
}

proc path_class { path_end start end } {
  set start_inst [pin_inst $start]
  set end_inst   [pin_inst $end]
  set start_name [get_full_name $start]
  set end_pin    [expr {$end_inst == "NULL" ? "" : [[[sta::sta_to_db_pin $end] getMTerm] getName]}]

  if { $end_inst != "NULL" && [[$end_inst getMaster] isBlock] } {
    return "into SRAM inputs"
  }
  if { [string match scan_in* $start_name] || $end_pin == "SI" } {
    return "scan shift"
  }
  if { $start_inst == "NULL" } {
    return "input port to register"
  }
  if { $end_inst == "NULL" } {
    return "register to output port"
  }
  set launch  [get_name [get_property $path_end startpoint_clock]]
  set capture [get_name [get_property $path_end endpoint_clock]]
  if { $launch != $capture } {
    return "clock-domain crossing"
  }
  if { [[$start_inst getMaster] isBlock] } {
    return "SRAM output to register"
  }
  set start_branch [clock_branch [$start_inst findITerm CLK]]
  set end_branch   [clock_branch [$end_inst findITerm CLK]]
  if { $start_branch == $end_branch } {
    return "same branch"
  }
  set gated [expr {[string match gate:* $start_branch] + [string match gate:* $end_branch]}]
  if { $gated == 1 } {
    return "gated and ungated"
  }
  if { $gated == 2 } {
    return "across clock gates"
  }
  return "across register groups"
}

# ----------------------------------------------------------------------------
# Minimum path through each buffer
# ----------------------------------------------------------------------------
set detail [open $reports_dir/hold_paths.txt w]
puts $detail [format "%-16s %-24s %8s %8s %8s %8s %8s %6s %8s  %s -> %s" \
  buffer class delay launch capture skew slack chain bare startpoint endpoint]

set hold_outputs [lsort [lmap name $buffers { string cat $name /Y }]]
set classes {}
foreach name $buffers {
  set input [get_pins $name/A]
  set path_end [find_timing_paths -corner $hold_corner -path_delay min -through $input]
  if { ![llength $path_end] || [$path_end is_unconstrained] } {
    dict lappend classes "no timed path" [list $name 0.0 {} {} {} {}]
    puts $detail [format "%-16s %-24s" $name "no timed path"]
    continue
  }

  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set class [path_class $path_end $start $end]

  # Own delay, and the count and delay of all hold buffers on the path
  set delay       0.0
  set chain       0
  set chain_delay 0.0
  set before      {}
  foreach point [get_property $path_end points] {
    set time     [get_property $point arrival]
    set pin_name [get_full_name [get_property $point pin]]
    if { $pin_name == "$name/Y" } {
      set delay [expr {$time - $before}]
    }
    if { [lsearch -exact -sorted $hold_outputs $pin_name] >= 0 } {
      incr chain
      set chain_delay [expr {$chain_delay + $time - $before}]
    }
    set before $time
  }

  # Launch latency at the startpoint's clock pin, or the port's own arrival
  set launch_clock [get_name [get_property $path_end startpoint_clock]]
  set start_inst [pin_inst $start]
  if { $start_inst == "NULL" } {
    set launch [get_property [lindex [get_property $path_end points] 0] arrival]
  } elseif { [[$start_inst getMaster] isBlock] } {
    set launch [early_clock_arrival [get_pins [$start_inst getName]/clk] $launch_clock $hold_corner]
  } else {
    set launch [early_clock_arrival [get_pins [$start_inst getName]/CLK] $launch_clock $hold_corner]
  }
  set capture [sta::time_sta_ui [$path_end target_clk_delay]]
  set skew    [expr {$launch == "" ? "" : $capture - $launch}]
  set slack   [get_property $path_end slack]
  set bare    [expr {$slack - $chain_delay}]

  dict lappend classes $class [list $name $delay $skew $slack $chain $bare]
  puts $detail [format "%-16s %-24s %8.1f %8s %8.1f %8s %8.1f %6d %8.1f  %s -> %s" \
    $name $class $delay [expr {$launch == "" ? "." : [format %.1f $launch]}] $capture \
    [expr {$skew == "" ? "." : [format %.1f $skew]}] $slack $chain $bare \
    [get_full_name $start] [get_full_name $end]]
}
close $detail

# ----------------------------------------------------------------------------
# Summary table
# ----------------------------------------------------------------------------
proc median { values } {
  set values [lsort -real $values]
  if { ![llength $values] } {
    return .
  }
  return [format %.1f [lindex $values [expr {[llength $values] / 2}]]]
}

proc quantile { values fraction } {
  set values [lsort -real $values]
  if { ![llength $values] } {
    return .
  }
  return [format %.0f [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]]
}

set order {
  "across clock gates" "gated and ungated" "across register groups" "same branch"
  "into SRAM inputs" "SRAM output to register" "scan shift" "input port to register"
  "register to output port" "clock-domain crossing" "no timed path"
}
dict for {class members} $classes {
  if { [lsearch -exact $order $class] < 0 } {
    error "hold paths: class $class has no place in the table"
  }
}

# Columns: buffers, their own delays, the median count of hold buffers on
# their paths, the skew (capture less launch clock latency) and slack, the
# slack with every hold buffer on the path taken out (its delay subtracted),
# and the buffers beyond the count that brings that slack to zero.
set columns {
  "path class" buffers "delay ps" "on path" "skew ps" "skew 10-90 %" "slack ps" "bare ps" "beyond need"
}
set widths {24 8 9 8 8 13 9 9 11}
set rule [join [lmap width $widths { string repeat = $width }] " "]
proc row { cells } {
  set text {}
  foreach cell $cells width $::widths {
    if { [llength $text] } {
      lappend text [format %${width}s $cell]
    } else {
      lappend text [format %-${width}s $cell]
    }
  }
  return [join $text " "]
}

set summary [open $reports_dir/hold_paths.rst w]
puts $summary $rule
puts $summary [row $columns]
puts $summary $rule
set total_count  0
set total_delay  0.0
set total_beyond 0.0
foreach class $order {
  if { ![dict exists $classes $class] } { continue }
  set delays {}
  set skews  {}
  set slacks {}
  set chains {}
  set bares  {}
  set beyond 0.0
  foreach member [dict get $classes $class] {
    lassign $member name delay skew slack chain bare
    lappend delays $delay
    if { $skew != "" } { lappend skews $skew }
    if { $slack == "" } { continue }
    lappend slacks $slack
    lappend chains $chain
    lappend bares  $bare
    if { $chain > 0 } {
      set step   [expr {($slack - $bare) / $chain}]
      set needed [expr {$bare >= 0 ? 0 : min($chain, int(ceil(-$bare / max($step, 1.0))))}]
      set beyond [expr {$beyond + double($chain - $needed) / $chain}]
    }
  }
  set sum [tcl::mathop::+ 0.0 {*}$delays]
  incr total_count [llength $delays]
  set total_delay  [expr {$total_delay + $sum}]
  set total_beyond [expr {$total_beyond + $beyond}]
  puts $summary [row [list $class [llength $delays] [format %.0f $sum] [median $chains] [median $skews] \
    "[quantile $skews 0.1] to [quantile $skews 0.9]" [median $slacks] [median $bares] [format %.0f $beyond]]]
}
puts $summary $rule
puts $summary [row [list total $total_count [format %.0f $total_delay] "" "" "" "" "" [format %.0f $total_beyond]]]
puts $summary $rule
close $summary
puts [exec cat $reports_dir/hold_paths.rst]

if { $total_count != [llength $buffers] } {
  error "hold paths: $total_count of [llength $buffers] buffers in the table"
}
