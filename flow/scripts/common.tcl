# ============================================================================
# common.tcl : libraries, constraints and stage checks
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir  $::env(RESULTS_DIR)
set reports_dir  $::env(REPORTS_DIR)

set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Placement reads the slow corner alone. From the clock tree on, CORNERS
# names the slow and the fast corner, which are loaded together. The SRAM
# has a single view, which serves both.
set lib_dir      $platform_dir/lib/NLDM
set cell_libs    asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}
set corner_names {}
if { [info exists ::env(CORNERS)] } {
  set corner_names $::env(CORNERS)
  define_corners {*}$corner_names
}

# The kit's FF view of the RVT simple gates adds non-unate XOR arcs that its
# SS view lacks (STA-1111), and the SRAM view is read once for each corner
# (STA-1140). The arcs that both views share are timed.
suppress_message STA 1111
suppress_message STA 1140
foreach corner [expr {[llength $corner_names] ? $corner_names : "slow"}] {
  set pvt    [dict get {slow SS fast FF} $corner]
  set option [expr {[llength $corner_names] ? [list -corner $corner] : {}}]
  foreach lib [lsort [glob $lib_dir/${cell_libs}_${pvt}_nldm_2*.lib*]] {
    read_liberty {*}$option $lib
  }
  read_liberty {*}$option $lib_dir/fakeram_256x128.lib
}
unsuppress_message STA 1111
unsuppress_message STA 1140

# ----------------------------------------------------------------------------
# Stage procedures
# ----------------------------------------------------------------------------
# Every STA warning while the constraints are read counts as an error, so
# that a pattern that matches nothing stops the stage.
proc read_constraints {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
  utl::teeStringBegin
  read_sdc $::env(FLOW_SDC)
  set messages [utl::teeStringEnd]
  if { [regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages line] } {
    error "constraints: $line"
  }
}

# The chains' own constraints apply once they are stitched.
proc read_scan_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(FLOW_SCAN_SDC)
  set messages [utl::teeStringEnd]
  if { [regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages line] } {
    error "constraints: $line"
  }
}

# The functional SDC holds scan_en and the scan inputs low, which hides the
# shift paths from hold repair and the chain nets from slew repair. Repair
# sessions lift the case and time the scan inputs from core_clk's mean
# register arrival, as the shift SDC does. In shift the tester clocks all
# three ports in phase, so a chain whose first flop is a fabric_clk or
# reg_clk register is held from the same edge: with the functional periods
# (909, 1000 and 5000 ps) the timer finds no common period and compares the
# first edges, which gives that same relation for hold (STA-1010 is then
# reported). Setup across those periods has no meaning and is cut; shift
# setup has microseconds of slack at sign-off. scan_en is held in both
# modes at sign-off and reaches every domain, so its paths stay untimed.
proc time_shift_paths {} {
  unset_case_analysis [get_ports {scan_en scan_in*}]
  set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports {scan_en scan_in*}]
  set_false_path -from [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_in*] -to [get_clocks {fabric_clk reg_clk}]
}

# Timing repair after the clock tree leaves the tree as it is. A port delay
# counts from a reference register's clock pin (at_mean_arrival), so the
# timer starts those paths at the clock port and runs them down the tree to
# that register, and the repair takes the tree's buffers on the way for data
# cells. On run r23 the global route's setup repair swapped the eight
# core_clk buffers from the port down to the reference register's branch to
# SLVT and buffered off their side branches, so the registers under that
# branch were clocked 50 ps before the mean at sign-off, past the port skew
# limit. Every driver of a clock net, and the net, is marked don't-touch for
# the repair and released after it.
proc hold_clock_tree { hold } {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } { continue }
    $net setDoNotTouch $hold
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        [$iterm getInst] setDoNotTouch $hold
        incr count
      }
    }
  }
  puts "clock tree: [expr {$hold ? "held" : "released"}] ($count drivers)"
}

# Every setup endpoint must have a constrained path. check_setup also lists
# the endpoints whose hold check the constraints cut on purpose (reset and
# crossing first stages), so each endpoint that it lists is looked up, and
# only one without a constrained max path fails the stage.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  if { [string trim $messages] != "" } {
    error "constraints: check_setup is not clean"
  }

  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::teeStringEnd]
  set unconstrained {}
  foreach line [lrange [split [string trim $messages] \n] 1 end] {
    set name [string trim $line]
    if { [string first / $name] >= 0 } {
      set endpoint [get_pins -quiet $name]
    } else {
      set endpoint [get_ports -quiet $name]
    }
    set path_end [find_timing_paths -path_delay max -unconstrained -to $endpoint]
    if { ![llength $endpoint] || ![llength $path_end] || [$path_end is_unconstrained] } {
      lappend unconstrained $name
    }
  }
  if { [llength $unconstrained] } {
    puts [join $unconstrained \n]
    error "constraints: [llength $unconstrained] unconstrained endpoints"
  }
}

proc sram_instances {} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "fakeram_256x128" } {
      lappend srams $inst
    }
  }
  if { [llength $srams] != 8 } {
    error "macros: [llength $srams] instances of fakeram_256x128, 8 expected"
  }
  return $srams
}

# Bank and epoch come from the instance path of each SRAM.
proc sram_bank_epoch { sram } {
  set name [$sram getName]
  if { ![regexp {bank[^0-9]*([0-3])} $name -> bank]
       || ![regexp {(?:epoch|memory)[^0-9]*([01])} $name -> epoch] } {
    error "macros: no bank and epoch in $name"
  }
  return [list $bank $epoch]
}

# Each SRAM lies in the core, on the manufacturing grid, with its signal pins
# on M4 tracks, and overlaps no other SRAM.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set track_ys [$tracks getGridY]
  set srams [sram_instances]
  foreach sram $srams {
    set name [$sram getName]
    set box [$sram getBBox]
    if { ![$sram isFixed] } {
      error "macros: $name is not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      error "macros: $name lies outside the core"
    }
    lassign [$sram getOrigin] x y
    if { $x % $grid || $y % $grid } {
      error "macros: $name is off the manufacturing grid"
    }
    foreach iterm [$sram getITerms] {
      if { [[$iterm getMTerm] getSigType] != "SIGNAL" } { continue }
      lassign [$iterm getAvgXY] found pin_x pin_y
      if { [lsearch -sorted -integer $track_ys $pin_y] < 0 } {
        error "macros: [$iterm getName] is off the M4 tracks"
      }
    }
    foreach other $srams {
      if { $other == $sram } { continue }
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        error "macros: $name overlaps [$other getName]"
      }
    }
  }
}

# Every supply pin of every instance is on a net of its own kind.
proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type != "POWER" && $type != "GROUND" } { continue }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected to a $type net"
      }
    }
  }
}

proc write_stage { name } {
  write_db $::results_dir/$name.odb
}

# Worst and total setup slack and worst hold slack of each clock at each
# corner, in ps, and the count of failing endpoints
proc report_clock_slack { file } {
  set report [open $file w]
  puts $report [format "%-12s %-6s %10s %12s %8s %10s %8s" clock corner "setup WS" "setup TNS" failing "hold WS" failing]
  foreach corner [expr {[llength $::corner_names] ? $::corner_names : "slow"}] {
    set option [expr {[llength $::corner_names] ? [list -corner $corner] : {}}]
    foreach clock {core_clk fabric_clk reg_clk} {
      set row [list $clock $corner]
      foreach delay {max min} {
        set worst [get_property [find_timing_paths {*}$option -path_group $clock -path_delay $delay] slack]
        set total 0.0
        set count 0
        foreach path [find_timing_paths {*}$option -path_group $clock -path_delay $delay \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set total [expr {$total + [get_property $path slack]}]
          incr count
        }
        if { $delay == "max" } {
          lappend row $worst $total $count
        } else {
          lappend row $worst $count
        }
      }
      puts $report [format "%-12s %-6s %10.1f %12.1f %8d %10.1f %8d" {*}$row]
    }
  }
  close $report
  puts [exec cat $file]
}
