# ============================================================================
# cts.tcl  Clock trees, spare cells and timing repair
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage detail_place
read_corner_setup
set_wire_rc -clock -layer $flow(clock_wire_layer)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc place_near {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------- spare cells

# Clusters of tied gates for later metal-only changes. The gates are kept
# by dont_touch; the flop is left free, because the tree builder stops at a
# dont_touch sink, and it takes the fabric clock so that its clock pin is
# timed like every other register.
set clock_net [[$block findBTerm clk] getNet]
set spares 0
foreach site $flow(spare_sites) {
  lassign $site share_x share_y
  set x [expr {round([$core xMin] + $share_x * [$core dx])}]
  set y [expr {round([$core yMin] + $share_y * [$core dy])}]
  set name spare_$spares
  set tie [odb::dbInst_create $block [$db findMaster $flow(spare_tie)] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  place_near $tie $x $y
  set count 0
  foreach {master copies} $flow(spare_gates) {
    for {set copy 0} {$copy < $copies} {incr copy} {
      set gate [odb::dbInst_create $block [$db findMaster $master] ${name}_gate_$count]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      place_near $gate [expr {$x + ($count % 4 - 2) * 1000}] [expr {$y + ($count / 4 + 1) * 270}]
      set_dont_touch [$gate getName]
      incr count
    }
  }
  for {set copy 0} {$copy < $flow(spare_flops)} {incr copy} {
    set flop [odb::dbInst_create $block [$db findMaster $flow(spare_flop)] ${name}_flop_$copy]
    foreach pin {D SI SE} {
      [$flop findITerm $pin] connect $low
    }
    [$flop findITerm CLK] connect $clock_net
    place_near $flop [expr {$x + 2000}] [expr {$y - 270}]
  }
  incr spares
}
connect_supplies
detailed_placement

# ---------------------------------------------------------------- register files

# The register files' clock pins leave the clock net while the tree is
# built, so that the builder does not give them a tree of their own; each
# macro gets its own leaf buffer on the register tree afterwards.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne $clock_net} {
        error "[$inst getName]/$pin is not on the fabric clock"
      }
      $iterm disconnect
    }
  }
}

# ---------------------------------------------------------------- clock trees

estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $flow(clock_buffers) \
  -root_buf $flow(clock_root_buffer) \
  -max_skew $flow(clock_max_skew) \
  -max_slew $flow(clock_max_slew)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- macro leaf buffers

# Tree buffers of the fabric clock ahead of any clock gate, with the
# arrival at their outputs at the slow corner
proc register_tree {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      lappend found [list $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
      set found [concat $found [register_tree [$output getNet]]]
    }
  }
  return $found
}

set ::clock_tree_built 1
set target [expr {[mean_clock_arrival clk slow] - $flow(macro_clock_delay)}]
set taps   [register_tree $clock_net]
set radius [expr {round($flow(macro_tap_radius) * $dbu)}]
set index  0

foreach macro $macros {
  lassign [pin_centre [$macro findITerm rclk]] pin_x pin_y
  set best ""
  set best_cost ""
  foreach tap $taps {
    lassign $tap inst arrival
    lassign [pin_centre [$inst findITerm Y]] tap_x tap_y
    set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
    if {$distance > $radius} {
      continue
    }
    set cost [expr {abs($arrival - $target) + 0.5 * $distance / double($dbu)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no register tree buffer within $flow(macro_tap_radius) um of [$macro getName]"
  }

  # The buffer stands in front of the pin edge, at the height of the pins
  set name clkbuf_macro_$index
  set buffer [odb::dbInst_create $block [$db findMaster $flow(macro_clock_buffer)] $name]
  set leaf [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  [$buffer findITerm Y] connect $leaf
  foreach pin {rclk wclk} {
    [$macro findITerm $pin] connect $leaf
  }
  set box [$macro getBBox]
  set gap [expr {round(($flow(macro_halo) + 1.0) * $dbu)}]
  if {[$macro getOrient] eq "MY"} {
    set x [expr {[$box xMax] + $gap + [[$buffer getMaster] getWidth] / 2}]
  } else {
    set x [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth] / 2}]
  }
  place_near $buffer $x $pin_y
  incr index
}
connect_supplies
detailed_placement

# ---------------------------------------------------------------- timing repair

# Port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree stands.
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

proc report_stage {label} {
  global block
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  puts [format "timing: %s, setup WNS %.1f ps TNS %.1f ps (slow), hold WNS %.1f ps (fast), %d cells, SLVT %.1f%%" \
    $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $cells [expr {100.0 * $slvt / $cells}]]
  return [expr {double($slvt) / $cells}]
}

report_stage "clock tree, before repair"

repair_timing -setup -setup_margin $flow(setup_margin)
report_stage "setup repaired"

repair_timing -hold -hold_margin $flow(hold_margin)
report_stage "hold repaired"

detailed_placement
check_placement
connect_supplies

# ---------------------------------------------------------------- reports

estimate_parasitics -placement
set share [report_stage "clock tree"]
foreach row [cts::measure -by_clock] {
  lassign $row clock first last skew slew
  puts [format "clocks: %s latency %.1f to %.1f ps, skew %.1f ps, largest slew %.1f ps (slow)" $clock $first $last $skew $slew]
}
report_clock_skew
report_clock_latency

save_stage cts
