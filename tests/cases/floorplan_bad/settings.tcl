# ============================================================================
# settings.tcl  Settings that break the routing and utilization targets
# ============================================================================

set flow(signal_layers)        M2-M8
set flow(utilization)          0.55
