# ============================================================================
# eco.tcl  Timing and routing repair on the routed hub
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage route
read_corner_setup
set ::clock_tree_built 1
read_modes

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- findings

# Timing comes from the routed stage's extraction, which leaves the
# router's patches in this session intact.
read_routed_parasitics $build_dir/route.spef
report_timing_summary "routed, before the ECO"

set setup_misses [llength [find_timing_paths -path_delay max -scenes slow -slack_max $flow(eco_slack) -group_path_count 1000 -endpoint_path_count 1]]
set hold_misses {}
foreach scene {fast shift_fast} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $flow(eco_hold_slack) -group_path_count 1000 -endpoint_path_count 1] {
    lappend hold_misses [get_full_name [$path endpoint]]
  }
}
set hold_misses [lsort -unique $hold_misses]

# The router's own check names the nets to take up again
lassign [check_routing $reports/eco_drc_before.rpt] markers marker_nets

puts "eco: $setup_misses setup ends and [llength $hold_misses] hold ends miss,\
  $markers router markers on [llength $marker_nets] nets"

# ---------------------------------------------------------------- edits

if {$setup_misses == 0 && ![llength $hold_misses] && $markers == 0} {
  puts "eco: nothing to mend, the routed database goes on unchanged"
  save_stage eco
  report_run_time eco
  exit 0
}

# Cells as they stand, so that new and resized ones are known afterwards
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

if {$setup_misses > 0} {
  repair_timing -setup -setup_margin [expr {max($flow(route_setup_margin), $flow(eco_slack))}] -skip_cell_moves
}
if {[llength $hold_misses]} {
  repair_timing -hold -hold_margin [expr {max($flow(route_hold_margin), $flow(eco_hold_slack))}]
}

# Ends that repair left behind get a delay cell right in front of them
set inserted 0
foreach scene {fast shift_fast} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $flow(eco_hold_slack) -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path endpoint]
    insert_buffer -buffer_cell [lindex $flow(hold_cells) end] -load_pins [list $pin] \
      -buffer_name eco_hold_$inserted -net_name eco_hold_$inserted
    incr inserted
  }
}

# Hold buffers on a long net can leave a slow edge behind them, so slew and
# capacitance are repaired with a margin before the new cells are placed
repair_design -slew_margin $flow(eco_slew_margin) -cap_margin $flow(eco_slew_margin)

# Only new and resized cells move; the rest are held while they are placed
set changed {}
set held    {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
connect_supplies

# Nets on the changed cells and those with markers are routed again
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $marker_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells new or resized, $inserted delay cells, [dict size $touched] nets routed again"

# Decap cells and fillers come back before routing
filler_placement [concat $flow(decap_cells) $flow(fill_cells)]
connect_supplies
report_decap

global_route -end_incremental
detailed_route \
  -droute_end_iter $flow(route_iterations) \
  -output_drc $reports/eco_drc.rpt \
  -verbose 1
puts "eco: [detailed_route_num_drvs] router violations"

connect_supplies
check_placement

save_stage eco

# ---------------------------------------------------------------- reports

# Extraction only after the database is written, as in the routing stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_routed_parasitics $build_dir/eco.spef
report_timing_summary "after the ECO, extracted"
check_slvt
report_run_time eco
