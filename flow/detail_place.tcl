# ============================================================================
# detail_place.tcl  Legal placement and its checks
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage scan_stitch
read_timing_setup

# ---------------------------------------------------------------- legalize

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring

# ---------------------------------------------------------------- checks

utl::teeStringBegin
check_placement -verbose
set text [utl::teeStringEnd]
if {[regexp -nocase {violation|error} $text]} {
  error "the placement is not legal"
}

connect_supplies
set_layer_rc -layer M8 -resistance $flow(resistance_M8)
set_layer_rc -layer M9 -resistance $flow(resistance_M9)
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
puts [format "timing: placed, worst setup slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

save_stage detail_place 1
