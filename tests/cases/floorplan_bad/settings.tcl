# ============================================================================
# settings.tcl  Settings that break the routing, outline and zone targets
# ============================================================================

set flow(signal_layers)        M2-M8
set flow(die_area_max)         30000
set flow(utilization)          0.50
set flow(zone_density)         0.65
