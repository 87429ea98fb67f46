# ============================================================================
# ivh_hub_func.sdc  Functional mode constraints, times in ps
# ============================================================================

# The 1100 speed grade: the fabric clock at 1.1 GHz. Every fabric port
# budget is a share of its period, as the specification's limits give it.
set fabric_period 909.0

# ---------------------------------------------------------------- clocks

create_clock -name clk      -period $fabric_period [get_ports clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks mgmt_clk]
set_clock_uncertainty -hold  8   [get_clocks mgmt_clk]

# ---------------------------------------------------------------- derates

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ---------------------------------------------------------------- mode

# Scan shift is off and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- drive and load

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- fabric clock ports

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]

set ingress_inputs  [get_ports {ing*_valid ing*_msg[*]}]
set ingress_outputs [get_ports ing*_ready]
set_input_delay  {*}$fabric -max [expr {$fabric_period * 0.50}] $ingress_inputs
set_input_delay  {*}$fabric -min 0   $ingress_inputs
set_output_delay {*}$fabric -max [expr {$fabric_period * 0.50}] $ingress_outputs
set_output_delay {*}$fabric -min 0   $ingress_outputs

set completion_outputs [get_ports cpl_*]
set_output_delay {*}$fabric -max [expr {$fabric_period * 0.40}] $completion_outputs
set_output_delay {*}$fabric -min 0   $completion_outputs

set multicast_outputs [get_ports {mc*_valid mc*_msg[*]}]
set credit_inputs     [get_ports mc*_credit]
set_output_delay {*}$fabric -max [expr {$fabric_period * 0.55}] $multicast_outputs
set_output_delay {*}$fabric -min 0   $multicast_outputs
set_input_delay  {*}$fabric -max [expr {$fabric_period * 0.50}] $credit_inputs
set_input_delay  {*}$fabric -min 0   $credit_inputs

set ack_inputs [get_ports ack*]
set_input_delay {*}$fabric -max [expr {$fabric_period * 0.45}] $ack_inputs
set_input_delay {*}$fabric -min 0   $ack_inputs

# The scan ports carry no function in this mode and keep the shift budget
# of 30% of the fabric period, so that no port is left untimed.
set scan_inputs  [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports scan_out[*]]
set_input_delay  {*}$fabric -max [expr {$fabric_period * 0.30}] $scan_inputs
set_input_delay  {*}$fabric -min 0   $scan_inputs
set_output_delay {*}$fabric -max [expr {$fabric_period * 0.30}] $scan_outputs
set_output_delay {*}$fabric -min 0   $scan_outputs

# ---------------------------------------------------------------- management clock ports

set management [at_mean_arrival mgmt_clk]

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$management -max 1600 $register_inputs
set_input_delay  {*}$management -min 0    $register_inputs
set_output_delay {*}$management -max 1600 $register_outputs
set_output_delay {*}$management -min 0    $register_outputs

# ---------------------------------------------------------------- resets

# The resets carry a zero delay only so that every input has one; the
# bounds below replace the clock on their paths.
set_input_delay {*}$fabric     0 [get_ports rst_n]
set_input_delay {*}$management 0 [get_ports mgmt_rst_n]

# Only the reset synchronizers have flops with an asynchronous clear. An
# assertion passes their clear at any time, and every register takes it at
# its next edge, so the arc is not timed; the release is timed from their
# clock, and the reset pins keep the bounds below.
set_disable_timing -from RESETN -to QN [get_lib_cells */DFFASRHQNx1_ASAP7_75t_*]

# rst_n asserts asynchronously and is released through its reset
# synchronizer, so its paths get a bound of one fabric period, not a clock.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports rst_n]
# Removal of the asynchronous reset is held by the synchronizer, not by a hold check
set_false_path -hold -from [get_ports rst_n]

# mgmt_rst_n asserts asynchronously and is released through its reset
# synchronizer, so its paths get a bound of one fabric period, not a clock.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports mgmt_rst_n]
# Removal of the asynchronous reset is held by the synchronizer, not by a hold check
set_false_path -hold -from [get_ports mgmt_rst_n]

# ---------------------------------------------------------------- crossings

# The register port crosses by a four-phase handshake through two-flop
# synchronizers while address and data are held, so each path from the
# management clock is bounded to one fabric period and has no hold check.
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning; the handshake holds the data
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]

# The acknowledge and the read data cross back the same way, bounded to
# one fabric period.
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
# Hold between asynchronous clocks has no meaning; the handshake holds the data
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
