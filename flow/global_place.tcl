# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage scan_swap
read_timing_setup

set_placement_padding -global -left $flow(place_padding) -right $flow(place_padding)

# ---------------------------------------------------------------- edge registers

# Registers that take a port straight in, or drive one through at most one
# gate, belong to the band beside that port's edge: ingress and completion
# registers west, multicast, credit and ack registers east. They go into a
# region of their edge's band, which other cells may still use.
proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc port_registers {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found $inst
      continue
    }
    if {[$bterm getIoType] ne "OUTPUT" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach source [[$input getNet] getITerms] {
        if {[$source isOutputSignal] && [is_flop [$source getInst]]} {
          lappend found [$source getInst]
        }
      }
    }
  }
  return $found
}

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set band     [expr {round($flow(edge_band) * [$block getDbUnitsPerMicron])}]
set sides(west) [list [$core xMin] [$core yMin] [expr {[$core xMin] + $band}] [$core yMax]]
set sides(east) [list [expr {[$core xMax] - $band}] [$core yMin] [$core xMax] [$core yMax]]

foreach side {west east} {
  set members($side) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(ing\d|cpl)_} $name]} {
    set side west
  } elseif {[regexp {^(mc\d|ack\d)_} $name]} {
    set side east
  } else {
    continue
  }
  foreach inst [port_registers $bterm] {
    dict set members($side) [$inst getName] $inst
  }
}

foreach side {west east} {
  set region [odb::dbRegion_create $block edge_$side]
  odb::dbBox_create $region {*}$sides($side)
  foreach inst [dict values $members($side)] {
    $region addInst $inst
  }
  puts "placement: [dict size $members($side)] port registers in the $side edge band"
}

global_placement \
  -timing_driven \
  -routability_driven \
  -density $flow(place_density)

puts "placement: global, density $flow(place_density), [llength [[ord::get_db_block] getInsts]] instances"

save_stage global_place
