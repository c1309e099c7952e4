# ============================================================================
# handoff_spef.tcl : extracted parasitics of the routed tile
# ============================================================================

set platform_dir $env(FLOW_HOME)/platforms/asap7
set spef         $env(HANDOFF_SPEF)

read_db $env(HANDOFF_ODB)

# ----------------------------------------------------------------------------
# Routed nets
# ----------------------------------------------------------------------------
# Every signal net with two pins or more must have wire, or its parasitics
# would be left out of the file without a message.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } { continue }
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unrouted [$net getName]
  }
}
if { [llength $unrouted] } {
  error "handoff_spef: [llength $unrouted] nets without wire, first [lindex $unrouted 0]"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit's rules hold one process corner, so one extraction serves the
# slow, typical and fast corners alike.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef

# The layout that the file belongs to, as the timing sessions expect it
set channel [open $spef.source w]
puts $channel [list [file normalize $env(HANDOFF_ODB)] [file mtime $env(HANDOFF_ODB)] [file size $env(HANDOFF_ODB)]]
close $channel
