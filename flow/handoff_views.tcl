# ============================================================================
# handoff_views.tcl  Abstract, netlist and constraints for integration
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage final
read_corner_setup
set ::clock_tree_built 1
read_modes

set handoff $::env(HANDOFF_DIR)
set top     $flow(top)

# ---------------------------------------------------------------- abstract

# The pins keep the places and layers that the floorplan gave them, which
# is the order agreed for the die
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef

set pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr pins
  }
}
puts "handoff: abstract with $pins signal pins"

# ---------------------------------------------------------------- netlist

write_verilog -remove_cells [concat [list $flow(tap_cell)] $flow(decap_cells) $flow(fill_cells)] $handoff/$top.v

# ---------------------------------------------------------------- constraints

# Written from the session, so the port delays carry the reference pins of
# the built tree and need no other script to be read
write_sdc -mode func  $handoff/${top}_func.sdc
write_sdc -mode shift $handoff/${top}_shift.sdc
