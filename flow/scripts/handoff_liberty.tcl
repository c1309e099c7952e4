# ============================================================================
# handoff_liberty.tcl : late and early timing models, one corner
# ============================================================================

set corner       $env(HANDOFF_CORNER)
set work_dir     $env(HANDOFF_WORK)
set flow_scripts [file dirname [info script]]

source $flow_scripts/timing_corner.tcl
file mkdir $work_dir
read_corner_libraries $corner

# ----------------------------------------------------------------------------
# Routed tile and constraints
# ----------------------------------------------------------------------------
read_db $env(HANDOFF_ODB)

# The grade script reads the corner's role as the sign-off gives it.
set env(SIGNOFF_ROLE) $corner
set env(GRADE_SCRIPT) $env(HANDOFF_GRADE)
unset -nocomplain env(CORNERS) env(CORNER)
foreach sdc $env(HANDOFF_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The functional SDC holds the scan ports by case analysis, which would
# leave them without arcs. They are released so that the model also times
# scan_en and the chains' ends.
unset_case_analysis [get_ports {scan_en scan_in*}]

# The model's output tables add the chip's load to the delay at the port's
# own wire, so the delays below are taken without the SDC's output load.
# Left in, the load would be counted twice (26 ps at SS). The SPEF is read
# after the load is set, because a reduced network takes it in only then.
set_load 0 [all_outputs]
read_spef $env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Slack with the grade derates
# ----------------------------------------------------------------------------
proc clock_slacks {} {
  set slacks {}
  foreach clock {core_clk fabric_clk reg_clk} {
    foreach delay {max min} {
      lappend slacks [get_property [find_timing_paths -path_delay $delay -path_group $clock] slack]
    }
  }
  return $slacks
}
set derated_slacks [clock_slacks]

# ----------------------------------------------------------------------------
# Derates as the session holds them
# ----------------------------------------------------------------------------
# write_timing_model sets every derate aside while it times the ports. The
# derates are therefore folded into the delays themselves: each arc's early
# (min) and late (max) delay is scaled by the factor that the timer would
# apply to it, and read back as an SDF without derates.
write_sdc -no_timestamp $work_dir/session.sdc
set channel [open $work_dir/session.sdc]
set factors [open $work_dir/derates.txt w]
foreach line [split [read $channel] \n] {
  if { ![string match set_timing_derate* $line] } { continue }
  if { ![regexp {^set_timing_derate(?: -(cell_delay|net_delay))? -(early|late)(?: -(clock|data))? ([0-9.]+)(?: \[get_lib_cells \{?[^/]*/([^\]\}]*)\}?\])?$} \
         $line -> type side path value lib_cell] } {
    error "handoff_liberty: unparsed derate: $line"
  }
  foreach kind [expr {$type == "" ? {cell_delay net_delay} : $type}] {
    foreach branch [expr {$path == "" ? {clock data} : $path}] {
      puts $factors [list $kind $side $branch $value [expr {$lib_cell == "" ? "*" : $lib_cell}]]
    }
  }
}
close $channel
close $factors

# Clock tree cells and the nets that they drive take the clock derates.
source $flow_scripts/handoff_clock_tree.tcl
set channel [open $work_dir/clock_tree.txt w]
foreach {kind name} [clock_tree_objects {core_clk fabric_clk reg_clk}] {
  puts $channel [list $kind $name]
}
close $channel

write_sdf -no_timestamp -no_version -digits 4 $work_dir/plain.sdf
exec $env(PYTHON_EXE) $flow_scripts/derate_sdf.py --sdf $work_dir/plain.sdf --derates $work_dir/derates.txt \
  --clock-tree $work_dir/clock_tree.txt --out $work_dir/derated.sdf >@ stdout

unset_timing_derate
suppress_message STA 191
read_sdf $work_dir/derated.sdf
unsuppress_message STA 191

# The annotated delays must reproduce the derated slack of every clock. At
# the fast corner the SDF reader matches some conditional arcs of the kit's
# views to no arc, and those keep their delay without derate, which moved
# the worst slack by 0.9 ps, so up to 2 ps is accepted.
set annotated_slacks [clock_slacks]
foreach derated $derated_slacks annotated $annotated_slacks {
  if { abs($derated - $annotated) > 2.0 } {
    error "handoff_liberty: slack $annotated ps with derated delays, $derated ps with the derates"
  }
}
puts "handoff_liberty: derated delays give the slack of the derates: $annotated_slacks"

# ----------------------------------------------------------------------------
# Late and early timing models
# ----------------------------------------------------------------------------
# write_timing_model gives each output the late arrival of its clock edge,
# which a chip would also read for hold. The early model is the late one
# with every clock-to-output table moved earlier by the output's late less
# its early arrival, both from the derated delays, and a chip reads it with
# read_liberty -min.
set channel [open $work_dir/output_arrivals.txt w]
foreach port [all_outputs] {
  set pin [sta::find_pin [get_full_name $port]]
  set row [get_full_name $port]
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    lappend row [get_property $pin $property]
  }
  puts $channel [join $row " "]
}
close $channel

write_timing_model -library_name fsa_tile_$corner -cell_name fsa_tile $env(HANDOFF_LIB)
exec $env(PYTHON_EXE) $flow_scripts/early_model.py --lib $env(HANDOFF_LIB) --arrivals $work_dir/output_arrivals.txt \
  --library-name fsa_tile_${corner}_early --out $env(HANDOFF_EARLY_LIB) >@ stdout
