# ============================================================================
# finish.tcl  Final database, DEF and netlist of the hub
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage eco
read_corner_setup
set ::clock_tree_built 1
read_modes

# ---------------------------------------------------------------- checks

utl::teeStringBegin
check_placement -verbose
set text [utl::teeStringEnd]
if {[regexp -nocase {violation|error} $text]} {
  error "the final placement is not legal"
}
connect_supplies
set_layer_rc -layer M8 -resistance $flow(resistance_M8)
set_layer_rc -layer M9 -resistance $flow(resistance_M9)
check_power_grid -net VDD
check_power_grid -net VSS

file mkdir $build_dir/reports
lassign [check_routing $build_dir/reports/final_drc.rpt] violations
lassign [count_cells] cells slvt
puts [format "finish: %d cells, SLVT %d (%.1f%%), router violations %s" $cells $slvt [expr {100.0 * $slvt / $cells}] $violations]

# ---------------------------------------------------------------- views

# The database and the DEF are written before any extraction, which
# would drop the router's patches.
save_stage final 1
write_verilog -remove_cells [concat [list $flow(tap_cell)] $flow(decap_cells) $flow(fill_cells)] $build_dir/final.v
report_run_time finish
