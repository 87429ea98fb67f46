# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage scan_swap
read_timing_setup

set_placement_padding -global -left $flow(place_padding) -right $flow(place_padding)

global_placement \
  -timing_driven \
  -routability_driven \
  -density $flow(place_density)

puts "placement: global, density $flow(place_density), [llength [[ord::get_db_block] getInsts]] instances"

save_stage global_place
