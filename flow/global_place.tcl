# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage scan_swap
read_timing_setup

set_placement_padding -global -left $flow(place_padding) -right $flow(place_padding)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- port slice bounds

# The registers of each east port slice, those that take one of its pins
# straight in or drive one through at most one gate, go into a bound of
# their own at the east edge. Beside the scoreboard macros the edge has no
# room and no horizontal layer but M6 over the macros, so every bound
# lies in the open stretch of the edge between the macro rows, stacked in
# port order. A bound is as tall as the edge's free stretch allows for
# eight and as wide as its registers need at the bound density.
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

if {$flow(port_bounds)} {
  # Free stretch of the east edge between the macro rows
  set reach  [expr {round($flow(port_bound_reach) * $dbu)}]
  set halo   [expr {round($flow(macro_halo) * $dbu)}]
  set free_low  [$core yMin]
  set free_high [$core yMax]
  set middle    [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < [$core xMax] - $reach} {
      continue
    }
    if {[$box yMax] < $middle} {
      set free_low [expr {max($free_low, [$box yMax] + $halo)}]
    } else {
      set free_high [expr {min($free_high, [$box yMin] - $halo)}]
    }
  }

  set slices  8
  set height  [expr {($free_high - $free_low) / $slices}]
  set top     $free_high
  for {set port 0} {$port < $slices} {incr port} {
    set members {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^(mc$port|ack$port)_" [$bterm getName]]} {
        foreach inst [port_registers $bterm] {
          dict set members [$inst getName] $inst
        }
      }
    }
    set area 0
    foreach inst [dict values $members] {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set width  [expr {round($area / $flow(port_bound_density) / $height)}]
    set region [odb::dbRegion_create $block port_slice_$port]
    odb::dbBox_create $region [expr {[$core xMax] - $width}] [expr {$top - $height}] [$core xMax] $top
    foreach inst [dict values $members] {
      $region addInst $inst
    }
    puts [format "placement: port %d slice, %d registers in %.1f x %.1f um at y %.1f to %.1f um" \
      $port [dict size $members] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
      [expr {($top - $height) / double($dbu)}] [expr {$top / double($dbu)}]]
    set top [expr {$top - $height}]
  }
}

# ---------------------------------------------------------------- west port bounds

# The registers of each west pin group, those that take one of its pins
# straight in or drive one through at most one gate, and the ingress
# count, ready and valid registers that the port's valid reaches through
# one select, go into a bound of their own along the west edge, as tall as
# the group's pins and as wide as its registers need at the bound density.
# The strip between the edge and the ingress macros is free along the
# whole edge.
proc pin_span {bterms} {
  set low  {}
  set high {}
  foreach bterm $bterms {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set low  [expr {$low  eq "" ? [$box yMin] : min($low,  [$box yMin])}]
      set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
  }
  list $low $high
}

if {$flow(west_bounds)} {
  set margin [expr {round($flow(west_bound_margin) * $dbu)}]
  set groups {}
  for {set port 0} {$port < 4} {incr port} {
    lappend groups ingress_$port "^ing${port}_" "^g_ingress\\\[$port\\\]\\.u_ingress\\.($flow(west_bound_extra))"
  }
  lappend groups completion "^cpl_" {^$}
  foreach {name pattern extra} $groups {
    set members {}
    set bterms  {}
    foreach bterm [$block getBTerms] {
      if {[regexp $pattern [$bterm getName]]} {
        lappend bterms $bterm
        foreach inst [port_registers $bterm] {
          dict set members [$inst getName] $inst
        }
      }
    }
    if {$extra ne {^$}} {
      foreach inst [$block getInsts] {
        if {[is_flop $inst] && [regexp $extra [plain_name $inst]]} {
          dict set members [$inst getName] $inst
        }
      }
    }
    lassign [pin_span $bterms] low high
    set low    [expr {max([$core yMin], $low - $margin)}]
    set high   [expr {min([$core yMax], $high + $margin)}]
    set area 0
    foreach inst [dict values $members] {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set width  [expr {round($area / $flow(port_bound_density) / ($high - $low))}]
    set region [odb::dbRegion_create $block west_$name]
    odb::dbBox_create $region [$core xMin] $low [expr {[$core xMin] + $width}] $high
    foreach inst [dict values $members] {
      $region addInst $inst
    }
    puts [format "placement: west %s bound, %d registers in %.1f x %.1f um at y %.1f to %.1f um" \
      $name [dict size $members] [expr {$width / double($dbu)}] [expr {($high - $low) / double($dbu)}] \
      [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
  }
}

# ---------------------------------------------------------------- placement

# The channels' blockages open to a share of their sites during global
# placement where the rows need it. DEF has no soft blockage with a
# density, so they close again before the database is saved.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    $blockage setMaxDensity $flow(channel_density)
  }
}

global_placement \
  -timing_driven \
  -routability_driven \
  -density $flow(place_density)

foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    $blockage setMaxDensity 0
  }
}

puts "placement: global, density $flow(place_density), [llength [$block getInsts]] instances"

save_stage global_place
