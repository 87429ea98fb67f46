# ============================================================================
# scan_stitch.tcl  Eight scan chains stitched by placement
# ============================================================================

source [file dirname [info script]]/common.tcl

open_stage global_place
read_timing_setup

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- tracing

# One input and one output: a buffer or an inverter passes a signal on
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock port behind a clock pin, through clock gates and repeaters
proc clock_source {net} {
  global clock_of
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists clock_of($net)]} {
    return $clock_of($net)
  }
  set source ""
  if {[llength [$net getBTerms]]} {
    set source [[lindex [$net getBTerms] 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set source [clock_source [[$inst findITerm CLK] getNet]]
      } elseif {[is_repeater $inst]} {
        set source [clock_source [repeater_input $inst]]
      }
    }
  }
  set clock_of($net) $source
  return $source
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------- scan flops

set domain_of_clock {clk fabric mgmt_clk management}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    error "[$inst getName] is a falling-edge flop, which the chains do not take"
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_of_clock $clock]} {
    error "[$inst getName] has no clock from a clock port"
  }
  set domain($inst) [dict get $domain_of_clock $clock]
  lappend flops $inst
}

# The two stages of each synchronizer go into the chain together, first
# stage then second, so that the first stage feeds only the next flop and
# never ends a chain. They are found by the synchronizer's register names.
foreach inst $flops {
  if {[regexp {^(.+)\.stage_first(\$.*)?$} [plain_name $inst] -> path]} {
    set first($path) $inst
  } elseif {[regexp {^(.+)\.stage_second(\$.*)?$} [plain_name $inst] -> path]} {
    set second($path) $inst
  }
}
set first_stages 0
foreach path [array names first] {
  if {![info exists second($path)] || $domain($first($path)) ne $domain($second($path))} {
    error "synchronizer $path has no second stage in its domain"
  }
  set partner($first($path)) $second($path)
  set partner_of($second($path)) $first($path)
  incr first_stages
}

# Units of one flop, or of a first stage with its second
set units {}
foreach inst $flops {
  if {[info exists partner_of($inst)]} {
    continue
  }
  set members [list $inst]
  if {[info exists partner($inst)]} {
    lappend members $partner($inst)
  }
  lassign [centre $inst] x y
  lappend units [list $members $x $y $domain($inst)]
}

# ---------------------------------------------------------------- partition

set chains $flow(scan_chains)
set total  [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set size($chain) [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}

set management [lsearch -all -inline -index 3 $units management]
set fabric     [lsort -integer -index 1 [lsearch -all -inline -index 3 $units fabric]]
set management_flops [tcl::mathop::+ 0 {*}[lmap unit $management {llength [lindex $unit 0]}]]

# The management flops open the chain whose stripe of the die holds them
set management_x [expr {[llength $management] ?
  [tcl::mathop::+ {*}[lmap unit $management {lindex $unit 1}]] / [llength $management] : 0}]
set core [$block getCoreArea]
set management_chain [expr {min($chains - 1, max(0,
  int($chains * ($management_x - [$core xMin]) / double([$core dx]))))}]
if {$management_flops >= $size($management_chain)} {
  error "$management_flops management flops do not fit one chain of $size($management_chain)"
}

# Fabric units fill the stripes from west to east; a pair that overshoots
# a stripe is taken from the next one.
set index 0
set carry 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set want [expr {$size($chain) - $carry - ($chain == $management_chain ? $management_flops : 0)}]
  set chain_units($chain) {}
  set count 0
  while {$index < [llength $fabric] && ($count < $want || $chain == $chains - 1)} {
    set unit [lindex $fabric $index]
    lappend chain_units($chain) $unit
    incr count [llength [lindex $unit 0]]
    incr index
  }
  set carry [expr {$count - $want}]
}

# ---------------------------------------------------------------- order

# Up the west half of a stripe and down its east half, in bands of rows
# that alternate direction, so that each chain starts and ends at the
# south edge, where its scan ports are.
proc serpentine {units} {
  global flow
  if {[llength $units] < 2} {
    return $units
  }
  set band  [expr {round($flow(scan_band) * 1000)}]
  set by_x  [lsort -integer -index 1 $units]
  set half  [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set keyed {}
    foreach unit $part {
      set row [expr {[lindex $unit 2] / $band}]
      set along [expr {$row % 2 ? -[lindex $unit 1] : [lindex $unit 1]}]
      lappend keyed [list [expr {$direction * $row}] $along $unit]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set ordered [serpentine $chain_units($chain)]
  if {$chain == $management_chain} {
    set ordered [concat [serpentine $management] $ordered]
  }
  set sequence($chain) {}
  foreach unit $ordered {
    set sequence($chain) [concat $sequence($chain) [lindex $unit 0]]
  }
}

# ---------------------------------------------------------------- stitch

set lockup_master [$db findMaster $flow(lockup_cell)]
set gate_master   [$db findMaster AND2x2_ASAP7_75t_R]
set scan_enable_net [[$block findBTerm scan_en] getNet]

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc place_at {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set link [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_domain ""
  set position 0
  foreach inst $sequence($chain) {
    # The lockup latch holds the management flop's bit for half a cycle, so
    # the fabric flop after it captures safely across the two clock trees.
    if {$previous_domain eq "management" && $domain($inst) eq "fabric"} {
      set latch [odb::dbInst_create $block $lockup_master scan_chain_${chain}_lockup]
      [$latch findITerm D] connect $link
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set link [new_net scan_chain_${chain}_lockup_q]
      [$latch findITerm Q] connect $link
      place_at $latch {*}[centre $previous]
    }
    [$inst findITerm SI] connect $link
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [new_net scan_chain_${chain}_link_$position]
    }
    set link [$output getNet]
    set previous $inst
    set previous_domain $domain($inst)
    incr position
  }

  # The port's tied driver gives way to an AND with scan_en on the last
  # flop, so that scan_out stays at its functional 0 outside shift. Most
  # chains end on data registers that no reset clears.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver   [driver_of $port_net]
  if {$driver ne "NULL"} {
    set old_driver [$driver getInst]
    $driver disconnect
    if {[string match BUF* [[$old_driver getMaster] getName]]} {
      odb::dbInst_destroy $old_driver
    }
  }
  set gate [odb::dbInst_create $block $gate_master scan_chain_${chain}_out]
  [$gate findITerm A] connect $link
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm Y] connect $port_net
  place_at $gate {*}[centre $previous]
}

# Tie cells left without loads go
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# ---------------------------------------------------------------- scan enable tree

# Clusters of nearby pins, split at the median of the longer side
proc clusters {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]
}

# The loads behind the buffers and inverters that an earlier repair put on
# a net; those repeaters and their nets go. Every load must have seen the
# net's own polarity.
proc tree_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set flip   [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]
      set branch [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$branch ne "NULL"} {
        set loads [concat $loads [tree_loads $branch $flip]]
        odb::dbNet_destroy $branch
      }
    } elseif {$inverted} {
      error "[$inst getName] takes [$net getName] inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Each level drives clusters of at most the fanout limit from a buffer at
# their centre, up to one buffer beside the port.
proc buffer_tree {port} {
  global flow block db
  set master [$db findMaster $flow(scan_enable_buffer)]
  set net    [[$block findBTerm $port] getNet]
  set pins   {}
  foreach iterm [tree_loads $net] {
    $iterm connect $net
    lappend pins [list $iterm {*}[centre [$iterm getInst]]]
  }
  set level 0
  set count 0
  while {1} {
    set groups [clusters $pins $flow(scan_enable_fanout)]
    set next {}
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
      set buffer [odb::dbInst_create $block $master ${port}_tree_${level}_$count]
      set branch [new_net ${port}_tree_${level}_${count}_net]
      foreach pin $group {
        [lindex $pin 0] connect $branch
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      place_at $buffer $x $y
      lappend next [list [$buffer findITerm A] $x $y]
      incr count
    }
    if {[llength $groups] == 1} {
      return $count
    }
    set pins $next
    incr level
  }
}

set tree_buffers [buffer_tree scan_en]

connect_supplies

# ---------------------------------------------------------------- repair

estimate_parasitics -placement
buffer_ports
repair_design
check_constraints

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [llength $sequence($chain)]
}
puts "scan: $chains chains of $lengths flops, $management_flops management flops in chain $management_chain,\
  $first_stages synchronizer first stages, $tree_buffers scan_en buffers"

save_stage scan_stitch 1
write_verilog -remove_cells [list $flow(tap_cell)] $build_dir/scan_stitch.v
