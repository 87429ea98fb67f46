# ============================================================================
# narrow_channel.tcl  Macro channels too narrow for the pin clearance
# ============================================================================

set flow(macro_channel)        6.0
