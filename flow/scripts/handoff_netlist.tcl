# ============================================================================
# handoff_netlist.tcl : scan netlists and the traced scan chains
# ============================================================================

read_db $env(HANDOFF_ODB)
set block     [ord::get_db_block]
set out_dir   $env(HANDOFF_NETLIST_DIR)
set chain_count 16

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The physical netlist keeps every cell with its supply pins.
source [file dirname [info script]]/logical_netlist.tcl
write_logical_netlist $out_dir/fsa_tile.v
write_verilog -include_pwr_gnd $out_dir/fsa_tile_phys.v

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
# From each scan_in port the chain is followed through buffers and
# inverters to the SI pin of a scan flop or the D pin of a lockup latch,
# and on from that cell's output, until it reaches its scan_out port.
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "NULL" } {
      error "handoff_netlist: clock net [$net getName] has no driver"
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
}

# The chain cells and the scan_out port that one net reaches
proc next_stops { net } {
  set stops {}
  set nets [list $net 0]
  while { [llength $nets] } {
    set nets [lassign $nets net inversions]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend stops [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if { [string match SDFH* $master] && $pin == "SI" } {
        lappend stops [list flop $inst $inversions]
      } elseif { [string match DLL* $master] && $pin == "D" } {
        lappend stops [list lockup $inst $inversions]
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet] [expr {$inversions + [string match INV* $master]}]
          }
        }
      }
    }
  }
  return $stops
}

set on_chain [dict create]
set description [open $out_dir/scan_chains.txt w]
puts $description [format "%-5s %-5s %-6s %-11s %-10s %s" chain index kind clock inversions cell]
set lengths {}
for { set c 0 } { $c < $chain_count } { incr c } {
  set bterm [$block findBTerm scan_in\[$c\]]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    error "handoff_netlist: scan_in\[$c\] is missing or unconnected"
  }
  set net   [$bterm getNet]
  set index 0
  set flops 0
  puts $description [format "%-5d %-5d %-6s %-11s %-10s %s" $c $index port - - scan_in\[$c\]]
  while { 1 } {
    set stops [next_stops $net]
    if { [llength $stops] != 1 } {
      error "handoff_netlist: chain $c after step $index reaches [llength $stops] chain cells or ports"
    }
    lassign [lindex $stops 0] kind cell inversions
    incr index
    if { $kind == "port" } {
      if { $cell != "scan_out\[$c\]" } {
        error "handoff_netlist: chain $c ends on $cell"
      }
      puts $description [format "%-5d %-5d %-6s %-11s %-10d %s" $c $index port - $inversions $cell]
      break
    }
    if { [dict exists $on_chain [$cell getName]] } {
      error "handoff_netlist: [$cell getName] is reached twice"
    }
    dict set on_chain [$cell getName] $c
    set clock [clock_port [$cell findITerm CLK]]
    puts $description [format "%-5d %-5d %-6s %-11s %-10d %s" $c $index $kind $clock $inversions [$cell getName]]
    if { $kind == "flop" } {
      incr flops
      set net [[$cell findITerm QN] getNet]
    } else {
      set net [[$cell findITerm Q] getNet]
    }
    if { $net == "NULL" } {
      error "handoff_netlist: chain $c stops at [$cell getName]"
    }
  }
  lappend lengths $flops
}
close $description

# Every scan flop of the tile is on exactly one chain.
set missed {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]] } {
    lappend missed [$inst getName]
  }
}
if { [llength $missed] } {
  error "handoff_netlist: [llength $missed] scan flops on no chain, first [lindex $missed 0]"
}
puts "handoff_netlist: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
