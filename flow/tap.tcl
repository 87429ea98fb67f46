# ============================================================================
# tap.tcl  Row cuts at the macro halos, taps and end caps
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage floorplan

tapcell \
  -distance       $flow(tap_distance) \
  -tapcell_master $flow(tap_cell) \
  -endcap_master  $flow(tap_cell) \
  -halo_width_x   $flow(macro_halo) \
  -halo_width_y   $flow(macro_halo)

set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $flow(tap_cell)} {
    incr taps
  }
}
puts "taps: $taps cells in [llength [$block getRows]] rows"

save_stage tap
