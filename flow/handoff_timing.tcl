# ============================================================================
# handoff_timing.tcl  Timing view and parasitics of one corner
# ============================================================================

source [file dirname [info script]]/common.tcl

set handoff $::env(HANDOFF_DIR)
set corner  $::env(HANDOFF_CORNER)
set top     $flow(top)
set tags    {slow SS typical TT fast FF}
if {![dict exists $tags $corner]} {
  error "no corner $corner, only [dict keys $tags]"
}

# One corner alone in the session, so that the view holds only its delays
open_stage final
read_libraries [dict get $tags $corner]
source $platform/setRC.tcl

# ---------------------------------------------------------------- parasitics

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/${top}_$corner.spef
read_spef $handoff/${top}_$corner.spef

# ---------------------------------------------------------------- timing view

# The constraints leave out the input driver, which the view would count
# into every arc
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib

puts [format "handoff: %s view, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
