# ============================================================================
# report.tcl  Placed timing at the slow corner, area and congestion
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage detail_place
read_timing_setup

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- timing

# Slow corner cells, the register files' typical view under the SDC's 10%
# derate, 5% OCV and the SDC's uncertainty; clocks are ideal before the tree
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

report_checks -path_delay max -group_path_count $flow(report_paths) -format end -digits 1 > $reports/placed_setup_ends.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {capacitance slew fanout} -digits 1 > $reports/placed_setup_paths.rpt
report_checks -path_delay min -group_path_count $flow(report_paths) -format end -digits 1 > $reports/placed_hold_ends.rpt

# The worst paths of the design, with their start points
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
  puts [format "path: slack %7.1f ps  from %s  to %s" [sta::time_sta_ui [$path slack]] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

# ---------------------------------------------------------------- cells

set counts [dict create R 0 L 0 SL 0]
set cells  0
set area   0.0
set macro_area 0.0
set dbu    [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "cells: %d, area %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cells $area $macro_area [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts [format "threshold: RVT %d, LVT %d, SLVT %d (%.1f%% of cells)" \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]

# ---------------------------------------------------------------- congestion

set_global_routing_layer_adjustment $flow(signal_layers) $flow(route_adjustment)
global_route -allow_congestion -congestion_report_file $reports/placed_congestion.rpt
