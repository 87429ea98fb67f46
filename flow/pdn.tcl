# ============================================================================
# pdn.tcl  Power grid from the rails to the M9 supply pins
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage tap

# ---------------------------------------------------------------- supplies

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid

proc add_straps {grid layer {extra {}}} {
  global flow
  lassign $flow(grid_$layer) width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$extra
}

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width [lindex $flow(grid_M1) 0] -followpins
add_pdn_stripe -grid core -layer M2 -width [lindex $flow(grid_M2) 0] -followpins
add_straps core M5
add_straps core M6
add_straps core M7
add_straps core M8
add_straps core M9

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $flow(cut_pitch_M6_M7)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $flow(cut_pitch_M7_M8)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $flow(cut_pitch_M8_M9)

# ---------------------------------------------------------------- macro grid

# The register files have their supply pins on M4 across their width; M5
# straps over each macro take them up to the core grid's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} -halo $flow(macro_halo)
lassign $flow(grid_macro_M5) width spacing pitch offset
add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ---------------------------------------------------------------- checks

set_layer_rc -layer M8 -resistance $flow(resistance_M8)
set_layer_rc -layer M9 -resistance $flow(resistance_M9)
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

puts "grid: straps M5 M6 M7 M8 M9, supply pins on M9"

save_stage pdn
