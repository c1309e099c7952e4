# ============================================================================
# fsa_tile.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives one 100 MHz clock into all three clock ports, so the
# clocks are in phase and timed together.
create_clock -name core_clk   -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name fabric_clk -period 10000 -waveform {0 5000} [get_ports fabric_clk]
create_clock -name reg_clk    -period 10000 -waveform {0 5000} [get_ports reg_clk]

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold    8.0 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is high for the whole of the shift.
set_case_analysis 1 [get_ports scan_en]

# Resets act through the flops' data inputs, which scan enable bypasses, so
# the tester holds them inactive while it shifts.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load         10                                 [all_outputs]

# ----------------------------------------------------------------------------
# Long-life grade
# ----------------------------------------------------------------------------

# GRADE_SCRIPT names the script where the flow reads a copy of this file.
set grade_script [file join [file dirname [info script]] .. grade long_life.tcl]
if {[info exists ::env(GRADE_SCRIPT)]} {
    set grade_script $::env(GRADE_SCRIPT)
}
source $grade_script

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers, which the
# sign-off helper finds once the clock tree is built.
source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival core_clk]
set fabric_clock [at_mean_arrival fabric_clk]
set reg_clock    [at_mean_arrival reg_clk]

# Scan chains, south edge
set_input_delay  {*}$core_clock   -max 3000 [get_ports scan_in*]
set_input_delay  {*}$core_clock   -min    0 [get_ports scan_in*]
set_output_delay {*}$core_clock   -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_clock   -min    0 [get_ports scan_out*]

# Functional ports, held to the same budget
set_input_delay  {*}$core_clock   -max 3000 [get_ports -filter "direction == input"  {md_* ex_*}]
set_input_delay  {*}$core_clock   -min    0 [get_ports -filter "direction == input"  {md_* ex_*}]
set_output_delay {*}$core_clock   -max 3000 [get_ports -filter "direction == output" {md_* ex_*}]
set_output_delay {*}$core_clock   -min    0 [get_ports -filter "direction == output" {md_* ex_*}]
set_input_delay  {*}$reg_clock    -max 3000 [get_ports -filter "direction == input"  csr_*]
set_input_delay  {*}$reg_clock    -min    0 [get_ports -filter "direction == input"  csr_*]
set_output_delay {*}$reg_clock    -max 3000 [get_ports -filter "direction == output" csr_*]
set_output_delay {*}$reg_clock    -min    0 [get_ports -filter "direction == output" csr_*]
set_input_delay  {*}$fabric_clock -max 3000 [get_ports -filter "direction == input"  pt_*]
set_input_delay  {*}$fabric_clock -min    0 [get_ports -filter "direction == input"  pt_*]
set_output_delay {*}$fabric_clock -max 3000 [get_ports -filter "direction == output" pt_*]
set_output_delay {*}$fabric_clock -min    0 [get_ports -filter "direction == output" pt_*]

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------

# The register port's crossings are the same wires as in functional use, where
# reg_clk and core_clk are asynchronous. In shift the tester clocks both trees
# from one source, and the reg_clk tree reaches its flops about 200 ps before
# the core_clk tree. Every path across a crossing ends on a D pin, and with
# scan enable high no flop samples its D pin, so no shift cycle depends on a
# hold check across them. Each crossing keeps the functional mode's
# exceptions, bounded to one shift period with no hold check. In capture
# cycles these paths do race; the test program's rule for them is in the
# integration notes, section 7.

# The request level crosses into core_clk through a two-flop synchronizer.
set_max_delay  10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins u_regs.u_request_sync.first_stage*/D]
set_false_path -hold                       -from [get_clocks reg_clk] -to [get_pins u_regs.u_request_sync.first_stage*/D]

# The acknowledge level crosses into reg_clk through a two-flop synchronizer.
set_max_delay  10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins u_csr_port.u_acknowledge_sync.first_stage*/D]
set_false_path -hold                       -from [get_clocks core_clk] -to [get_pins u_csr_port.u_acknowledge_sync.first_stage*/D]

# Write, address and data are held while the request is high and are used in
# core_clk only after the synchronized request.
set_max_delay  10000 -ignore_clock_latency -from [get_cells u_csr_port.request_*] -to [get_clocks core_clk]
set_false_path -hold                       -from [get_cells u_csr_port.request_*] -to [get_clocks core_clk]

# The read data register is loaded when the acknowledge rises and is sampled
# in reg_clk only after the synchronized acknowledge.
set_max_delay  10000 -ignore_clock_latency -from [get_cells u_regs.acknowledge_data*] -to [get_clocks reg_clk]
set_false_path -hold                       -from [get_cells u_regs.acknowledge_data*] -to [get_clocks reg_clk]
