# ============================================================================
# flat_ports.tcl : port slack of the flat routed tile, one corner
# ============================================================================

set corner $env(CHECK_CORNER)
source [file dirname [info script]]/../../flow/scripts/timing_corner.tcl

# ----------------------------------------------------------------------------
# Libraries, layout, constraints and parasitics
# ----------------------------------------------------------------------------
# One corner, read as the sign-off reads it: the kit's cells and the SRAM's
# typical view, the committed SDC with the grade script for the corner's
# role, clocks propagated and the extracted SPEF.
read_corner_libraries $corner
read_db $env(CHECK_ODB)

set env(SIGNOFF_ROLE) $corner
set env(GRADE_SCRIPT) $env(CHECK_GRADE)
unset -nocomplain env(CORNERS) env(CORNER)
foreach sdc $env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $env(CHECK_SPEF)

# ----------------------------------------------------------------------------
# Ports under test
# ----------------------------------------------------------------------------
# A few ports of each interface, each with its clock and budget in ps. The
# chains start in fabric_clk, chain 15 in reg_clk, and end in core_clk.
set ports {
  md_valid       core_clk    400   md_data[0]     core_clk    400
  md_data[50]    core_clk    400   md_ready       core_clk    400
  md_epoch       core_clk    400
  csr_req        reg_clk    2000   csr_write      reg_clk    2000
  csr_addr[3]    reg_clk    2000   csr_wdata[17]  reg_clk    2000
  csr_ack        reg_clk    2000   csr_rdata[9]   reg_clk    2000
  ex_ready       core_clk    450   ex_valid       core_clk    450
  ex_last        core_clk    450   ex_data[0]     core_clk    450
  ex_data[77]    core_clk    450
  pt_in_data[0]  fabric_clk  500   pt_in_data[300] fabric_clk 500
  pt_in_ecc[63]  fabric_clk  500   pt_in_valid    fabric_clk  500
  pt_out_data[0] fabric_clk  500   pt_out_data[511] fabric_clk 500
  pt_out_ecc[7]  fabric_clk  500   pt_out_valid   fabric_clk  500
  scan_en        core_clk    450   scan_in[0]     fabric_clk  450
  scan_in[15]    reg_clk     450   scan_out[0]    core_clk    450
  scan_out[15]   core_clk    450
}

# ----------------------------------------------------------------------------
# Boundary as the model sees it
# ----------------------------------------------------------------------------
# The model is written with the scan ports released and without clock
# uncertainty, and it counts from the clock edge at the port, so each port
# under test is constrained the same way here and in the model session.
unset_case_analysis [get_ports {scan_en scan_in*}]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
foreach {name clock budget} $ports {
  set port [get_ports $name]
  if { [llength $port] != 1 } {
    error "flat_ports: no port $name"
  }
  if { [get_property $port direction] == "input" } {
    unset_input_delay $port
    set_input_delay -max $budget -clock $clock $port
    set_input_delay -min 0       -clock $clock $port
  } else {
    unset_output_delay $port
    set_output_delay -max $budget -clock $clock $port
    set_output_delay -min 0       -clock $clock $port
  }
}

# ----------------------------------------------------------------------------
# Slack of each port
# ----------------------------------------------------------------------------
# A port whose paths end in several clocks gets one path in each group, and
# the worst of them counts.
set table [open $env(CHECK_PORTS) w]
foreach clock {core_clk fabric_clk reg_clk} {
  puts $table [list clock $clock [get_property -object_type clock $clock period]]
}
foreach {name clock budget} $ports {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set side [expr {$direction == "input" ? "-from" : "-to"}]
  set row [list port $name $direction $clock $budget]
  foreach delay {max min} {
    set slacks [lmap path [find_timing_paths $side $port -path_delay $delay] { get_property $path slack }]
    if { [llength $slacks] == 0 } {
      error "flat_ports: no $delay path $side $name"
    }
    lappend row [format %.2f [tcl::mathfunc::min {*}$slacks]]
  }
  puts $table $row
}
close $table

# ----------------------------------------------------------------------------
# Wrapper for the model
# ----------------------------------------------------------------------------
# The model session instantiates the tile's Liberty cell in a top module
# with the tile's own ports, buses whole.
set buses [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } { continue }
  set name [string map {\\ {}} [$bterm getName]]
  set direction [string tolower [$bterm getIoType]]
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] } {
    if { [dict exists $buses $bus] } {
      lassign [dict get $buses $bus] direction low high
      dict set buses $bus [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
    } else {
      dict set buses $bus [list $direction $bit $bit]
    }
  } else {
    dict set buses $name [list $direction -1 -1]
  }
}
set wrapper [open $env(CHECK_WRAPPER) w]
puts $wrapper "module fsa_tile_top ([join [dict keys $buses] {, }]);"
dict for {name entry} $buses {
  lassign $entry direction low high
  puts $wrapper [expr {$low < 0 ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
}
puts $wrapper "  fsa_tile u_tile ([join [lmap name [dict keys $buses] { string cat .$name ($name) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
puts "flat_ports: [expr {[llength $ports] / 3}] ports timed at $corner"
