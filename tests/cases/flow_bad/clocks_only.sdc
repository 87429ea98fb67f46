# ============================================================================
# clocks_only.sdc  Clocks without port budgets, leaving endpoints untimed
# ============================================================================

create_clock -name clk      -period 1000 [get_ports clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
