# ============================================================================
# ivh_hub_shift.sdc  Scan shift mode constraints, times in ps
# ============================================================================

# ---------------------------------------------------------------- clocks

# The tester drives both clock pins from one source on the same edge, so
# paths between the two domains are timed as synchronous in this mode.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]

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

# Test mode bypasses the reset synchronizers; scan_en stays a timed input
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- drive and load

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- fabric clock ports

source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk]

set fabric_inputs  [get_ports {ing*_valid ing*_msg[*] mc*_credit ack* scan_en test_mode scan_in[*]}]
set fabric_outputs [get_ports {ing*_ready cpl_* mc*_valid mc*_msg[*] scan_out[*]}]
set_input_delay  {*}$fabric -max 3000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs

# ---------------------------------------------------------------- management clock ports

set management [at_mean_arrival mgmt_clk]

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$management -max 3000 $register_inputs
set_input_delay  {*}$management -min 0    $register_inputs
set_output_delay {*}$management -max 3000 $register_outputs
set_output_delay {*}$management -min 0    $register_outputs

# ---------------------------------------------------------------- resets

# Test mode bypasses the reset synchronizers, and the tester drives both
# resets on its own clock edge, so they are timed inputs with the budget.
set_input_delay {*}$fabric     -max 3000 [get_ports rst_n]
set_input_delay {*}$fabric     -min 0    [get_ports rst_n]
set_input_delay {*}$management -max 3000 [get_ports mgmt_rst_n]
set_input_delay {*}$management -min 0    [get_ports mgmt_rst_n]
