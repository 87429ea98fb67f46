# ============================================================================
# retime.tcl  Slow-corner timing of a routed layout under the current SDC
# ============================================================================
# Used by the trial of the 1100 speed grade: the released layout, its
# slow-corner parasitics and the grade's constraints. Every endpoint whose
# setup slack is below RETIME_SLACK ps is written with its start point.

source [file dirname [info script]]/common.tcl

set out    $::env(RETIME_OUT)
set margin [expr {[info exists ::env(RETIME_SLACK)] ? $::env(RETIME_SLACK) : 0.0}]

read_db $::env(RETIME_DB)
read_libraries SS
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $out].spef
read_spef [file rootname $out].spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set count 0
set channel [open $out w]
puts $channel "# slack_ps startpoint endpoint (slow corner, propagated clocks, [file tail $::env(SDC_FUNC)])"
foreach path [find_timing_paths -path_delay max -sort_by_slack -slack_max $margin \
                -group_path_count 100000 -endpoint_path_count 1] {
  puts $channel [format "%.1f %s %s" [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  incr count
}
close $channel
report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout} -digits 1 \
  > [file rootname $out]_paths.rpt
puts [format "retime: worst setup slack %.1f ps, %d endpoints below %.1f ps" $worst $count $margin]
