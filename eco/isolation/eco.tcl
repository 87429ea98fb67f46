# ============================================================================
# eco.tcl  Metal-only isolation ECO on the release 1.0 layout
# ============================================================================

source [file dirname [info script]]/../../flow/common.tcl

read_db $::env(ECO_START)
read_corner_setup
set ::clock_tree_built 1
read_modes

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- start state

foreach inst [$block getInsts] {
  set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ---------------------------------------------------------------- edits

# Every edit names the net that it expects to find, so that an edit list
# written from another layout stops here instead of changing the wrong pin.
set touched {}

proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_pin {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_gate {spare inputs output} {
  set inst [[ord::get_db_block] findInst $spare]
  if {$inst eq "NULL" || ![string match "spare_*" $spare]} {
    error "eco: $spare is not a spare cell"
  }
  # The spares are kept from repair by dont_touch, which also bars any
  # change of their pins; it is lifted for the edit and set again.
  $inst setDoNotTouch 0
  foreach {pin name} $inputs {
    set iterm [find_pin $spare $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || ![string match "spare_*_low" [$old getName]]} {
      error "eco: $spare/$pin is not tied low; the spare is in use"
    }
    touch $old
    $iterm disconnect
    set net [find_net $name]
    $iterm connect $net
    touch $net
  }
  set out [find_pin $spare Y]
  if {[$out getNet] ne "NULL"} {
    error "eco: $spare/Y already drives [[$out getNet] getName]"
  }
  set net [[ord::get_db_block] findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $output]
  }
  $out connect $net
  touch $net
  $inst setDoNotTouch 1
}

proc eco_move {inst_name pin old_name new_name} {
  set iterm [find_pin $inst_name $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $old_name} {
    error "eco: $inst_name/$pin is not on $old_name"
  }
  touch $old
  $iterm disconnect
  set net [find_net $new_name]
  $iterm connect $net
  touch $net
}

global_route -start_incremental
source [file dirname [info script]]/edits.tcl
puts "eco: [dict size $touched] nets touched by the edits"

# A netlist of the edits alone, for a quick proof before routing
if {[info exists ::env(ECO_EDITS_ONLY)]} {
  write_verilog -remove_cells [concat [list $flow(tap_cell)] $flow(decap_cells) $flow(fill_cells)] $::env(ECO_EDITS_ONLY)
  exit 0
}

# ---------------------------------------------------------------- incremental route

# The touched nets lose their wires and are routed again. Cells, fill and
# decap stay where they are, so only metal and vias change.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route \
  -droute_end_iter $flow(route_iterations) \
  -output_drc $reports/eco_isolation_drc.rpt \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations router violations"
connect_supplies
check_placement

# ---------------------------------------------------------------- base layers

# Nothing may be added, removed, moved, turned or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![info exists start($name)]} {
    lappend changed "$name added"
  } elseif {$start($name) ne $now} {
    lappend changed "$name changed"
  }
  unset -nocomplain start($name)
}
foreach name [array names start] {
  lappend changed "$name removed"
}
if {[llength $changed]} {
  error "eco: [llength $changed] cells changed, first: [lindex $changed 0]"
}
puts "eco: every cell in place, [llength [$block getInsts]] cells"

# ---------------------------------------------------------------- views

save_stage final 1
write_verilog -remove_cells [concat [list $flow(tap_cell)] $flow(decap_cells) $flow(fill_cells)] $build_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_routed_parasitics $build_dir/final.spef
report_timing_summary "after the isolation ECO, extracted"
report_run_time eco
