# ============================================================================
# route.tcl  Global and detailed routing, antennas and fill
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage cts
read_corner_setup
set_wire_rc -clock -layer $flow(clock_wire_layer)
set ::clock_tree_built 1
read_modes

set reports $build_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- pin access

# The 128x64 register file's supply rails on M4 start 0.048 um from its
# signal pins. Vias dropped from M5 onto those pins crowd the rails, and
# the router left some 300 markers along the pin edge. A thin M5 blockage
# over the pin edge makes it reach the pins on M4, as it does elsewhere.
set blocked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $flow(large_macro)} {
    continue
  }
  set box  [$inst getBBox]
  set edge [expr {([$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]) / 1000.0}]
  create_obstruction -layer M5 -region [list \
    [expr {$edge - $flow(pin_edge_block)}] [expr {[$box yMin] / 1000.0}] \
    [expr {$edge + $flow(pin_edge_block)}] [expr {[$box yMax] / 1000.0}]]
  incr blocked
}
puts "route: M5 blocked along the pin edge of $blocked macros"

# ---------------------------------------------------------------- global route

# Signals use M2 to M7 and the trees M5 to M7; M8 and M9 carry the grid
# alone. The route must end without overflow, so congestion is not allowed.
set_global_routing_layer_adjustment $flow(signal_layers) $flow(route_adjustment)
utl::teeStringBegin
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $reports/route_congestion.rpt
set text [utl::teeStringEnd]
set edges [regexp -inline {\d+ gcell edges exceed[^\n]*} $text]
puts "route: global route without overflow[expr {[llength $edges] ? ", [lindex $edges 0]" : ""}]"

set_extraction_rules_file $platform/rcx_patterns.rules
estimate_parasitics -global_routing
report_timing_summary "global route"

# ---------------------------------------------------------------- repair on global routes

repair_design
repair_timing -setup -setup_margin $flow(route_setup_margin)
repair_timing -hold -hold_margin $flow(route_hold_margin)
detailed_placement
check_placement
connect_supplies
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary "global route, repaired"

# Detailed routing starts only near timing closure
set slack [scene_slack slow max]
if {$slack < $flow(route_start_slack)} {
  error [format "setup misses by %.1f ps at global route, beyond the %.1f ps that routing may take on" \
    [expr {-$slack}] [expr {-$flow(route_start_slack)}]]
}

# ---------------------------------------------------------------- decoupling and fill

# Decap cells take the gaps before detailed routing, and plain fillers
# close what the decap widths leave
filler_placement [concat $flow(decap_cells) $flow(fill_cells)]
connect_supplies
report_decap

# ---------------------------------------------------------------- antennas

set antennas [ant::antenna_violation_count]
puts "route: $antennas antenna violations on global routes"
if {$antennas > 0} {
  repair_antennas -jumper_only
  puts "route: [ant::antenna_violation_count] antenna violations after repair"
}

# ---------------------------------------------------------------- detailed route

detailed_route \
  -droute_end_iter $flow(route_iterations) \
  -output_drc $reports/route_drc.rpt \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations router violations"

connect_supplies
check_placement

check_antennas
puts "route: [ant::antenna_violation_count] antenna violations after detailed route"

save_stage route 1

# ---------------------------------------------------------------- reports

# Extraction comes after the database is written, since it drops the
# router's patches from the session. The ECO stage times on this SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
read_routed_parasitics $build_dir/route.spef
report_timing_summary "routed, extracted"
report_clock_spread
report_port_skew
check_slvt
report_run_time route
