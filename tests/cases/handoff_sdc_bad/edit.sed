# ============================================================================
# edit.sed  Functional hand-off constraints with faults of three kinds
# ============================================================================

# the ack inputs of port 3 lose their delays
/^set_input_delay .*\[get_ports \{ack3_[a-z]+(\[[0-9]+\])?\}\]$/d

# the load of the completion valid names a port that does not exist
s/^(set_load .*\[get_ports \{)cpl_valid\}\]$/\1cpl_valid_out}]/

# a closing output delay carries an option that the timer does not know
$a set_output_delay 400 -clock [get_clocks {clk}] -maximum [get_ports {cpl_valid}]
