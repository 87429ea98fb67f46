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

# The writer leaves the derate off the clock to output and clock tree arcs,
# which the make rule puts on afterwards with the block's factors. The
# register files take a larger derate, so none may lie on an output's path.
set macros [get_cells -quiet -filter "ref_name =~ fakeregfile_*" *]
if {![llength $macros]} {
  error "no register file found in the design"
}
set macro_outputs [get_pins -quiet -of_objects $macros -filter "direction == output"]
foreach side {max min} {
  if {[llength [find_timing_paths -through $macro_outputs -to [all_outputs] -path_delay $side -group_path_count 1]]} {
    error "a register file lies on a path of an output, which the view's derate would not cover"
  }
}

write_timing_model -library_name ${top}_$corner -cell_name $top $::env(HANDOFF_MODEL)

puts [format "handoff: %s view, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
