# ============================================================================
# cts.tcl  Clock trees, spare cells and timing repair
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage detail_place
read_corner_setup
set_wire_rc -clock -layer $flow(clock_wire_layer)
check_constraints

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

# ---------------------------------------------------------------- port buffers

# Every output port is driven by a buffer of its own, which sign-off asks
# of each port that switches. Where a gate drives the port, a buffer goes
# in behind it, and dont_touch keeps it through the repairs.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || [string match BUF* [$driver getName]]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [insert_buffer -buffer_cell $flow(port_buffer) -net [$net getName] \
    -buffer_name port_buffer_$name -net_name port_net_$name]
  set_dont_touch [get_name $buffer]
  incr port_buffers
}
puts "clocks: $port_buffers output ports given a buffer"

# ---------------------------------------------------------------- spare cells

# Clusters of tied gates and flops for later metal-only changes, placed
# where the registers are. The gates are kept by dont_touch; the flops are
# left free, because the tree builder stops at a dont_touch sink, and they
# take a clock so that their clock pins are timed like every other register.
proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc add_cluster {name x y clock} {
  global block db flow
  set tie [odb::dbInst_create $block [$db findMaster $flow(spare_tie)] spare_${name}_tie]
  set low [odb::dbNet_create $block spare_${name}_low]
  [$tie findITerm L] connect $low
  place_near $tie $x $y
  set count 1
  foreach {master copies} $flow(spare_gates) {
    for {set copy 0} {$copy < $copies} {incr copy} {
      set gate [odb::dbInst_create $block [$db findMaster $master] spare_${name}_gate_$count]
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
    set flop [odb::dbInst_create $block [$db findMaster $flow(spare_flop)] spare_${name}_flop_$copy]
    foreach pin {D SI SE} {
      [$flop findITerm $pin] connect $low
    }
    [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
    place_near $flop [expr {$x + ($copy * 2 - 1) * 1500}] [expr {$y - 270}]
    incr count
  }
  return [list $tie $count]
}

set clock_net [[$block findBTerm clk] getNet]
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}

lassign $flow(spare_tile) tile_width tile_height
set columns [expr {int(ceil([$core dx] / ($tile_width * $dbu) - 1e-6))}]
set rows    [expr {int(ceil([$core dy] / ($tile_height * $dbu) - 1e-6))}]
foreach inst $registers {
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / ($tile_width * $dbu)))}]
  set row    [expr {min($rows - 1, int(($y - [$core yMin]) / ($tile_height * $dbu)))}]
  dict lappend tiles "$column $row" $inst
}

set ties {}
set spare_cells 0
dict for {tile members} $tiles {
  if {[llength $members] < $flow(spare_min_registers)} {
    continue
  }
  lassign $tile column row
  set x [median [lmap inst $members {lindex [$inst getLocation] 0}]]
  set y [median [lmap inst $members {lindex [$inst getLocation] 1}]]
  lassign [add_cluster tile_${column}_$row $x $y clk] tie count
  lappend ties $tie
  incr spare_cells $count
}

set members [lmap inst $registers {
  expr {[regexp $flow(spare_management) [plain_name $inst]] ? $inst : [continue]}
}]
set x [median [lmap inst $members {lindex [$inst getLocation] 0}]]
set y [median [lmap inst $members {lindex [$inst getLocation] 1}]]
lassign [add_cluster management $x $y mgmt_clk] tie count
lappend ties $tie
incr spare_cells $count

connect_supplies
detailed_placement

# Each unit's registers by their distance to the nearest cluster
set centres [lmap tie $ties {$tie getLocation}]
set farthest 0.0
foreach {unit pattern} $flow(spare_units) {
  set distances {}
  foreach inst $registers {
    if {![regexp $pattern [plain_name $inst]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend distances [expr {$nearest / double($dbu)}]
  }
  set distances [lsort -real $distances]
  set ninety [lindex $distances [expr {int(0.9 * ([llength $distances] - 1))}]]
  set farthest [expr {max($farthest, [lindex $distances end])}]
  puts [format "spares: %-12s %5d registers, 90%% within %.1f um of a cluster, all within %.1f um" \
    $unit [llength $distances] $ninety [lindex $distances end]]
}
puts [format "spares: %d cells in %d clusters, every register within %.1f um of one" \
  $spare_cells [llength $ties] $farthest]

# ---------------------------------------------------------------- register files

# Each register file clock pin is driven by its own gated stage from the
# RTL, a clock gate and a strong buffer. The gates leave the clock net
# while the tree is built, so that the builder does not give them a tree of
# their own, and are tapped from the register tree afterwards. Each stage
# stands in front of its macro's pin edge, at the height of the pins.
proc stage_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "[$net getName] has no driver"
  }
  return [$driver getInst]
}

set macros {}
set gates  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  foreach pin {rclk wclk} {
    set buffer [stage_driver [$inst findITerm $pin]]
    set gate   [stage_driver [$buffer findITerm A]]
    if {![string match BUF* [[$buffer getMaster] getName]] || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/$pin is not driven by a clock gate and a buffer"
    }
    set iterm [$gate findITerm CLK]
    if {[$iterm getNet] ne $clock_net} {
      error "[$gate getName] is not on the fabric clock"
    }
    $iterm disconnect
    lappend gates $inst $pin $gate $buffer
  }
}

set gap [expr {round(($flow(macro_halo) + 1.0) * $dbu)}]
foreach {macro pin gate buffer} $gates {
  lassign [pin_centre [$macro findITerm $pin]] pin_x pin_y
  set row [expr {$pin eq "rclk" ? 1 : -1}]
  set y   [expr {$pin_y + $row * [[$gate getMaster] getHeight] / 2}]
  set box [$macro getBBox]
  set buffer_width [[$buffer getMaster] getWidth]
  set gate_width   [[$gate getMaster] getWidth]
  if {[$macro getOrient] eq "MY"} {
    set x [expr {[$box xMax] + $gap + $buffer_width / 2}]
    place_near $buffer $x $y
    place_near $gate [expr {$x + $buffer_width / 2 + $gate_width / 2}] $y
  } else {
    set x [expr {[$box xMin] - $gap - $buffer_width / 2}]
    place_near $buffer $x $y
    place_near $gate [expr {$x - $buffer_width / 2 - $gate_width / 2}] $y
  }
}
puts "clocks: [expr {[llength $gates] / 4}] register file clock pins, each behind its own gate and buffer"
connect_supplies
detailed_placement

# ---------------------------------------------------------------- clock trees

estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $flow(clock_buffers) \
  -root_buf $flow(clock_root_buffer) \
  -max_skew $flow(clock_max_skew) \
  -max_slew $flow(clock_max_slew)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- macro gate taps

# Tree buffers of the fabric clock ahead of any clock gate
proc register_tree {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst
      set found [concat $found [register_tree [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

# The tap whose arrival at the slow corner, plus the gated stage's own
# delay and its wire, brings the macro pin nearest the target
proc best_tap {gate delay} {
  global taps radius dbu target flow
  lassign [pin_centre [$gate findITerm CLK]] pin_x pin_y
  set best ""
  set best_cost ""
  foreach {inst arrival} $taps {
    lassign [pin_centre [$inst findITerm Y]] tap_x tap_y
    set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
    if {$distance > $radius} {
      continue
    }
    set wire [expr {$flow(macro_tap_wire) * $distance / double($dbu)}]
    set cost [expr {abs($arrival + $wire + $delay - $target) + $wire}]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no register tree buffer within $flow(macro_tap_radius) um of [$gate getName]"
  }
  return $best
}

proc tap_distance {tap gate} {
  global dbu
  lassign [pin_centre [$gate findITerm CLK]] pin_x pin_y
  lassign [pin_centre [$tap findITerm Y]] tap_x tap_y
  expr {(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / double($dbu)}
}

set ::clock_tree_built 1
set target [expr {[mean_clock_arrival clk slow] - $flow(macro_clock_lead)}]
set radius [expr {round($flow(macro_tap_radius) * $dbu)}]
set taps   {}
foreach inst [register_tree $clock_net] {
  lappend taps $inst [clock_arrival [get_pins [$inst getName]/Y] slow clk]
}

foreach {macro pin gate buffer} $gates {
  [$gate findITerm CLK] connect [[[best_tap $gate $flow(macro_gate_delay)] findITerm Y] getNet]
}
estimate_parasitics -placement

# The tap that has brought each pin nearest the target so far
proc keep_best_taps {} {
  global gates target best_tap_of best_error_of
  foreach {macro pin gate buffer} $gates {
    set error [expr {abs([clock_arrival [get_pins [$macro getName]/$pin] slow clk] - $target)}]
    if {![info exists best_error_of($gate)] || $error < $best_error_of($gate)} {
      set best_error_of($gate) $error
      set best_tap_of($gate) [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    }
  }
}
keep_best_taps

# Later passes take each stage's own delay as placed, from its gate's clock
# pin rather than from its tap, whose wire the estimate judges coarsely
for {set pass 1} {$pass < $flow(macro_tap_passes)} {incr pass} {
  foreach {macro pin gate buffer} $gates {
    set delay [expr {[clock_arrival [get_pins [$macro getName]/$pin] slow clk] -
                     [clock_arrival [get_pins [$gate getName]/CLK] slow clk]}]
    set tap [best_tap $gate $delay]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[$tap findITerm Y] getNet]
  }
  estimate_parasitics -placement
  keep_best_taps
}

# The passes can swing between two taps, so each stage ends on its best
foreach {macro pin gate buffer} $gates {
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [[$best_tap_of($gate) findITerm Y] getNet]
}
estimate_parasitics -placement

# The stages stay as the RTL gives them through the repairs
foreach {macro pin gate buffer} $gates {
  set_dont_touch [list [$gate getName] [$buffer getName]]
}

# ---------------------------------------------------------------- timing repair

# Port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree stands.
read_modes
estimate_parasitics -placement
report_timing_summary "clock tree, before repair"

repair_timing -setup -setup_margin $flow(setup_margin)
report_timing_summary "setup repaired"

repair_timing -hold -hold_margin $flow(hold_margin)
report_timing_summary "hold repaired"

detailed_placement
check_placement
connect_supplies

# ---------------------------------------------------------------- reports

estimate_parasitics -placement
report_timing_summary "clock tree"
report_clock_spread
set mean [mean_clock_arrival clk slow]
foreach {macro pin gate buffer} $gates {
  set arrival [clock_arrival [get_pins [$macro getName]/$pin] slow clk]
  puts [format "clocks: [plain_name $macro]/$pin at %.1f ps, %+.1f ps from the registers' mean" $arrival [expr {$arrival - $mean}]]
}
report_port_skew
check_slvt

save_stage cts
report_run_time clocks
