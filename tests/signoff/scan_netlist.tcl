# ============================================================================
# scan_netlist.tcl : netlist and chain lengths for the shift test
# ============================================================================

read_db $env(CHECK_ODB)
set block [ord::get_db_block]
set out_dir $env(SCAN_DIR)

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Every line of the stitch report names a chain and its next flop, which must
# be a scan flop of this database. Every scan flop must be listed once.
set lengths [lrepeat 16 0]
set listed  [dict create]
set file    [open $env(SCAN_CHAINS)]
foreach line [split [string trim [read $file]] \n] {
  if { ![regexp {^([0-9]+) (\S+)$} $line -> chain name] || $chain > 15 } {
    error "scan_netlist: unparsed line '$line'"
  }
  set inst [$block findInst $name]
  if { $inst == "NULL" || ![string match SDFH* [[$inst getMaster] getName]] } {
    error "scan_netlist: $name of chain $chain is no scan flop of the database"
  }
  if { [dict exists $listed $name] } {
    error "scan_netlist: $name is listed twice"
  }
  dict set listed $name 1
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}
close $file

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
    if { ![dict exists $listed [$inst getName]] } {
      error "scan_netlist: [$inst getName] is on no chain of the report"
    }
  }
}

set file [open $out_dir/chain_lengths.hex w]
foreach length $lengths {
  if { $length == 0 } {
    error "scan_netlist: a chain of the report is empty"
  }
  puts $file [format %x $length]
}
close $file
set sorted [lsort -integer $lengths]
puts "scan_netlist: $scan_flops scan flops, chains of [lindex $sorted 0] to [lindex $sorted end]"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
source [file dirname [info script]]/../../flow/scripts/logical_netlist.tcl
write_logical_netlist $out_dir/fsa_tile.v
