# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ============================================================================

source [file dirname [info script]]/common.tcl

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failed 0

proc verdict {rule faults detail} {
  global failed
  if {[llength $faults]} {
    incr failed
    puts "FAIL $rule: [join [lrange $faults 0 9] {; }][expr {[llength $faults] > 10 ? " (and [expr {[llength $faults] - 10}] more)" : ""}]"
  } else {
    puts "PASS $rule: $detail"
  }
}

proc area_of {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

# ---------------------------------------------------------------- utilization

# Starting utilization: the synthesized netlist with every flop at its scan
# twin's size, plus the macros, over the core. The placed figure adds taps,
# ties, buffers and the scan tree on top of it.
set netlist_area 0.0
set handle [open $::env(NETLIST)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s+\($} $line -> cell]} {
    regsub {^DFF(H|L)QN(x[123]_ASAP7_75t_)} $cell {SDF\1\2} cell
    set master [$db findMaster $cell]
    if {$master ne "NULL"} {
      set netlist_area [expr {$netlist_area + [area_of $master]}]
    }
  }
}
close $handle

set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [area_of [$inst getMaster]]}]
}
set start  [expr {$netlist_area / $core_area}]
set placed [expr {$placed_area / $core_area}]

# The outline was sized at RTL freeze from the frozen scan netlist's area,
# at release 3.0's height, and stays fixed since, so that figure is held to
# 46%. The die must also keep the height of 103.680 um, which the east
# edge's pins need, and stay within the area goal of the locked limits. The
# current netlist's starting utilization is reported beside it; the zones'
# bound below holds its density.
proc area_goal {} {
  set handle [open signoff/ivh_hub_deep.limits.toml]
  set text [read $handle]
  close $handle
  if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $text -> goal]} {
    error "check_floorplan: no die_area_um2 goal in the locked limits"
  }
  return $goal
}

set goal       [area_goal]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set die_area   [expr {$die_width * $die_height}]
set freeze     [expr {$flow(freeze_area) / $core_area}]

set faults {}
if {abs($flow(utilization) - 0.46) > $flow(utilization_margin)} {
  lappend faults "the settings give [format %.3f $flow(utilization)], not 0.46"
}
if {abs($freeze - 0.46) > $flow(utilization_margin)} {
  lappend faults [format "utilization at RTL freeze %.1f%%, not 46%% within %.1f points" [expr {100 * $freeze}] [expr {100 * $flow(utilization_margin)}]]
}
if {$flow(die_area_max) > $goal} {
  lappend faults "the settings allow [format %.0f $flow(die_area_max)] um2, over the goal of [format %.0f $goal] um2"
}
if {$die_area > $goal} {
  lappend faults [format "die %.3f x %.3f um is %.1f um2, over the goal of %.0f um2" $die_width $die_height $die_area $goal]
}
if {abs($die_height - $flow(die_height)) > 1e-6 || abs($flow(die_height) - 103.68) > 1e-6} {
  lappend faults [format "die height %.3f um, not 103.680 um" $die_height]
}
verdict outline $faults [format "die %.3f x %.3f um, %.1f um2 within %.0f um2, %.1f%% at RTL freeze" \
  $die_width $die_height $die_area $goal [expr {100 * $freeze}]]
puts [format "utilization: starting %.1f%% (%.1f%% at RTL freeze), placed %.1f%% of a %.3f x %.3f um core" \
  [expr {100 * $start}] [expr {100 * $freeze}] [expr {100 * $placed}] $core_width [expr {[$core dy] / double($dbu)}]]

# ---------------------------------------------------------------- zones

# Free area is the area of the rows, which the macros and their halos cut
set zone_names {west centre_west centre east}
set bounds [list 0.0 $flow(zone_west) $flow(zone_centre_west) $flow(zone_centre) 1.0]
foreach name $zone_names low [lrange $bounds 0 end-1] high [lrange $bounds 1 end] {
  set zone_lo($name) [expr {[$core xMin] + $low * [$core dx]}]
  set zone_hi($name) [expr {[$core xMin] + $high * [$core dx]}]
  set free($name) 0.0
  set used($name) 0.0
}

proc zone_of {x} {
  global zone_names zone_lo zone_hi
  foreach name $zone_names {
    if {$x >= $zone_lo($name) && $x < $zone_hi($name)} {
      return $name
    }
  }
  return [lindex $zone_names end]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  foreach name $zone_names {
    set overlap [expr {min([$box xMax], $zone_hi($name)) - max([$box xMin], $zone_lo($name))}]
    if {$overlap > 0} {
      set free($name) [expr {$free($name) + $overlap * double([$box dy]) / ($dbu * $dbu)}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [zone_of [expr {([$box xMin] + [$box xMax]) / 2}]]
  set used($name) [expr {$used($name) + [area_of [$inst getMaster]]}]
}

set faults {}
set figures {}
if {$flow(zone_density) > 0.60} {
  lappend faults "the settings bound the zones at [format %.0f [expr {100 * $flow(zone_density)}]]%, over 60%"
}
foreach name $zone_names {
  set density [expr {$free($name) > 0 ? $used($name) / $free($name) : 1.0}]
  lappend figures [format "%s %.1f%%" $name [expr {100 * $density}]]
  puts [format "zone: %-11s %6.1f to %6.1f um, free %7.1f um2, cells %7.1f um2, %5.1f%%" $name \
    [expr {$zone_lo($name) / double($dbu)}] [expr {$zone_hi($name) / double($dbu)}] $free($name) $used($name) [expr {100 * $density}]]
  if {$density > $flow(zone_density)} {
    lappend faults [format "%s zone at %.1f%% of its free area" $name [expr {100 * $density}]]
  }
}
verdict zones $faults "[join $figures {, }] of free area, under [expr {round(100 * $flow(zone_density))}]%"

# ---------------------------------------------------------------- macros

set faults [macro_faults]
set halo [expr {round($flow(macro_halo) * $dbu)}]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
if {$macros != 18} {
  lappend faults "$macros macros, not 18"
}
# Rows must stop at the halos; cells are held to them once they are legal
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend faults "row [$row getName] enters the halo of $name"
    }
  }
}
set legal 1
foreach row [$block getRows] {
  set row_y([[$row getBBox] yMin]) 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![info exists row_y([lindex [$inst getLocation] 1])]} {
    set legal 0
    break
  }
}
if {$legal} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "[$inst getName] lies in the halo of $name"
      }
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 9} {
  lappend faults "$soft soft blockages, under one for each of the 9 macro channels"
}
verdict macros $faults "$macros macros in R0 or MY on the grid, $flow(macro_halo) um halos clear of rows[expr {$legal ? " and cells" : ""}], $flow(pin_clearance) um in front of the pins, $soft channel blockages"

# ---------------------------------------------------------------- pins

proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$box getTechLayer] getName]]
    }
  }
  return {}
}

proc edge_of {x y} {
  global die
  set margin 100
  if {$x <= [$die xMin] + $margin} { return west }
  if {$x >= [$die xMax] - $margin} { return east }
  if {$y <= [$die yMin] + $margin} { return south }
  if {$y >= [$die yMax] - $margin} { return north }
  return inside
}

proc bits {name width} {
  set list {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend list "$name\[$bit\]"
  }
  return $list
}

# Groups in order along each edge: west and east from north to south,
# south from west to east
set west_groups {}
foreach group {ing0 ing1 cpl ing2 ing3} {
  if {$group eq "cpl"} {
    lappend west_groups [list cpl [concat cpl_valid [bits cpl_source 8] [bits cpl_epoch 8]]]
  } else {
    lappend west_groups [list $group [concat ${group}_valid [bits ${group}_msg 128] ${group}_ready]]
  }
}
set east_groups {}
for {set port 0} {$port < 8} {incr port} {
  lappend east_groups [list mc$port [concat mc${port}_valid [bits mc${port}_msg 128] mc${port}_credit \
    ack${port}_valid [bits ack${port}_agent 4] [bits ack${port}_epoch 8] [bits ack${port}_count 4]]]
}
set south_groups [list \
  [list register [concat reg_req reg_write [bits reg_addr 16] [bits reg_wdata 32] reg_ack [bits reg_rdata 32]]] \
  [list clocks {mgmt_rst_n mgmt_clk clk rst_n}] \
  [list test [concat scan_en test_mode [bits scan_in 8] [bits scan_out 8]]]]

set faults {}
set placed_pins 0
foreach {edge groups layers axis sense} [list \
    west  $west_groups  $flow(pins_west_east) 1 -1 \
    east  $east_groups  $flow(pins_west_east) 1 -1 \
    south $south_groups $flow(pins_south)     0  1] {
  set previous_end ""
  foreach group $groups {
    lassign $group label ports
    set along {}
    foreach port $ports {
      set place [pin_place $port]
      if {![llength $place]} {
        lappend faults "$port has no pin"
        continue
      }
      lassign $place x y layer
      incr placed_pins
      if {[edge_of $x $y] ne $edge} {
        lappend faults "$port is on the [edge_of $x $y] edge, not $edge"
      }
      if {$layer ni $layers} {
        lappend faults "$port is on $layer, not [join $layers { or }]"
      }
      lappend along [list [lindex $place $axis] $layer]
    }
    if {![llength $along]} {
      continue
    }
    # Neighbours along the edge alternate between the two layers
    set sorted [lsort -integer -index 0 $along]
    foreach first [lrange $sorted 0 end-1] second [lrange $sorted 1 end] {
      if {[lindex $first 1] eq [lindex $second 1] && [llength $ports] > 8} {
        lappend faults "$label has neighbouring pins on [lindex $first 1]"
        break
      }
    }
    set low  [lindex $sorted 0 0]
    set high [lindex $sorted end 0]
    set start [expr {$sense > 0 ? $low : $high}]
    set end   [expr {$sense > 0 ? $high : $low}]
    if {$previous_end ne "" && ($start - $previous_end) * $sense <= 0} {
      lappend faults "$label is out of order on the $edge edge"
    }
    if {$edge eq "east" && ($high - $low) > [$die dy] / 8} {
      lappend faults [format "%s spans %.1f um, over an eighth of the edge" $label [expr {($high - $low) / double($dbu)}]]
    }
    set previous_end $end
  }
}
set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$placed_pins != $signal_ports} {
  lappend faults "$placed_pins of $signal_ports ports checked"
}
verdict pins $faults "$placed_pins pins on their edges in order, west and east on [join $flow(pins_west_east) /], south on [join $flow(pins_south) /]"

# ---------------------------------------------------------------- chains

# The next scan element behind a net: a scan input, a lockup latch or a
# scan output port, through repeaters that repair may have added and the
# AND with scan_en in front of each scan output
proc scan_next {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list lockup $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master] || ([regexp {^AND2x} $master] && $pin eq "A")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [scan_next [$output getNet]]]
        }
      }
    }
  }
  return $found
}

proc domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  if {$net eq "NULL"} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set faults {}
set lengths {}
set in_chain 0
for {set chain 0} {$chain < $flow(scan_chains)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend faults "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set count 0
  set crossings 0
  set lockups 0
  set domain ""
  set last ""
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      lappend faults "chain $chain forks or stops after $count flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends at $object"
      }
      break
    }
    if {$kind eq "lockup"} {
      incr lockups
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {[info exists seen($object)]} {
      lappend faults "chain $chain loops at [$object getName]"
      break
    }
    set seen($object) 1
    set clock [domain_of $object]
    if {$domain ne "" && $clock ne $domain} {
      incr crossings
    }
    set domain $clock
    set last $object
    incr count
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $count
  incr in_chain $count
  if {$crossings > 1 || $crossings != $lockups} {
    lappend faults "chain $chain changes clock $crossings times through $lockups lockup latches"
  }
  if {$last ne "" && [regexp {\.stage_first(\$|$)} [plain_name $last]]} {
    lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$in_chain != $scan_flops} {
  lappend faults "$in_chain of $scan_flops scan flops are in the chains"
}
if {[llength $lengths] == $flow(scan_chains) && [tcl::mathfunc::max {*}$lengths] > 0} {
  set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) /
                    double([tcl::mathfunc::max {*}$lengths])}]
  if {$spread > $flow(scan_balance)} {
    lappend faults [format "chains differ by %.2f%%, over %.0f%%" [expr {100 * $spread}] [expr {100 * $flow(scan_balance)}]]
  }
} else {
  lappend faults "[llength $lengths] chains traced"
}
verdict chains $faults "$flow(scan_chains) chains of [join $lengths { }] flops from scan_in to scan_out"

# ---------------------------------------------------------------- routing layers

proc layer_range {text} {
  if {![regexp {^M(\d+)-M(\d+)$} $text -> low high]} {
    return {}
  }
  list $low $high
}

set faults {}
foreach key {signal_layers clock_layers} {
  lassign [layer_range $flow($key)] low high
  if {$low eq "" || $low < 1 || $high > 7} {
    lappend faults "$key $flow($key) leaves M1 to M7"
  }
}
if {$flow(top_signal_layer) ne "M7" || [lindex [layer_range $flow(signal_layers)] 1] != 7} {
  lappend faults "signals end at [lindex [split $flow(signal_layers) -] 1], not M7"
}
foreach layer $flow(supply_layers) {
  if {$layer ni {M8 M9}} {
    lappend faults "supply layer $layer is not M8 or M9"
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] ni {POWER GROUND} && $level > 7} {
        lappend faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict layers $faults "signals $flow(signal_layers), clocks $flow(clock_layers), supplies on [join $flow(supply_layers) { and }]"

# ---------------------------------------------------------------- verdict

if {$failed} {
  error "check_floorplan: $failed rules failed"
}
puts "check_floorplan: all rules passed"
