# ============================================================================
# eco_flush.tcl  Flush ECO on release 2.0.1's routed database
# ============================================================================

source [file dirname [info script]]/../../flow/common.tcl

set start_db $::env(FLUSH_START)
set edit_list $::env(FLUSH_EDITS)
set eco_dir $::env(FLUSH_ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports

read_db $start_db
read_corner_setup
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set db [ord::get_db]

# The router keeps count of every net that the edits below touch
global_route -start_incremental

proc fail {message} {
  puts "eco-flush: stopped, $message"
  error $message
}

proc is_fill {inst} {
  global flow
  set master [[$inst getMaster] getName]
  expr {[lsearch -exact [concat $flow(decap_cells) $flow(fill_cells)] $master] >= 0}
}

# ---------------------------------------------------------------- start state

foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# ---------------------------------------------------------------- edit list

set edits {}
set handle [open $edit_list]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lappend edits [regexp -all -inline {\S+} $line]
}
close $handle

# Every pin reference names the net on that pin before any edit
proc find_iterm {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $pin on $name"
  }
  return $iterm
}

set resolved {}
foreach edit $edits {
  if {[lindex $edit 0] eq "connect" && [string match pin:* [lindex $edit 3]]} {
    set reference [string range [lindex $edit 3] 4 end]
    set split [string last / $reference]
    set net [[find_iterm [string range $reference 0 [expr {$split - 1}]] [string range $reference [expr {$split + 1}] end]] getNet]
    if {$net eq "NULL"} {
      fail "$reference has no net"
    }
    dict set resolved $reference $net
  }
}

set new_cells {}
set spares {}
set touched {}
set anchors {}
foreach edit $edits {
  switch [lindex $edit 0] {
    cell {
      lassign $edit - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        fail "cell $name of $master not created"
      }
      lappend new_cells $inst
    }
    spare {
      lassign $edit - spare name
      set inst [$block findInst $spare]
      if {$inst eq "NULL"} {
        fail "no spare $spare"
      }
      $inst setDoNotTouch 0
      # Names keep the netlist's escaped brackets, as every other register's
      set name [string map {[ \\[ ] \\]} $name]
      if {$name ne $spare} {
        $inst rename $name
      }
      dict set spares $name $spare
    }
    connect {
      lassign $edit - name pin reference
      set iterm [find_iterm $name $pin]
      switch -glob $reference {
        pin:* {
          set net [dict get $resolved [string range $reference 4 end]]
        }
        net:* {
          set net [$block findNet [string range $reference 4 end]]
          if {$net eq "NULL"} {
            fail "no net $reference"
          }
        }
        new:* {
          set net [$block findNet [string range $reference 4 end]]
          if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [string range $reference 4 end]]
          }
        }
        default {
          fail "unknown net $reference"
        }
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    place {
      lassign $edit - name - near
      dict set anchors $name $near
    }
    default {
      fail "unknown edit [lindex $edit 0]"
    }
  }
}
puts "eco-flush: [llength $new_cells] new cells, [dict size $spares] spare cells used, [llength $edits] edits"

# ---------------------------------------------------------------- placement

# Each new cell starts at the mean place of the cells that it connects to,
# big nets aside, and is then legalized with every other cell held
proc net_points {net skip} {
  set points {}
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $skip && [$inst getPlacementStatus] ne "NONE"} {
      lappend points [$inst getLocation]
    }
  }
  return $points
}

foreach inst $new_cells {
  $inst setPlacementStatus NONE
}
# A cell that drives one register's pin, or gates its output, starts at it
foreach inst $new_cells {
  if {[dict exists $anchors [$inst getName]]} {
    set anchor [$block findInst [dict get $anchors [$inst getName]]]
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
  }
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $anchors [$inst getName]]} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend points {*}[net_points [$iterm getNet] $inst]
      }
    }
    if {[llength $points]} {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    fail "[$inst getName] has no placed neighbour"
  }
}

# Filler and decap cells are taken out, and come back wherever no new cell
# stands
set fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {40 10}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

proc boxes_of {insts} {
  lmap inst $insts {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc restore_fill {fill new_boxes} {
  global block db
  set removed {}
  foreach item $fill {
    lassign $item name master location orient status
    set master [$db findMaster $master]
    lassign $location x y
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set under 0
    foreach box $new_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
        set under 1
        break
      }
    }
    if {$under} {
      lappend removed $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  return $removed
}

# ---------------------------------------------------------------- buffering

# Only the ECO's own nets may take buffers: every other cell and net is
# held, so that no start cell is resized or moved
foreach inst $held {
  $inst setDoNotTouch 1
}
set eco_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  } else {
    lappend eco_nets $net
  }
}
set_extraction_rules_file $platform/rcx_patterns.rules
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
repair_design
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])] && ![dict exists $spares [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend new_cells $inst
  }
}
foreach inst $held {
  $inst setDoNotTouch 0
  $inst setPlacementStatus LOCKED
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
detailed_placement -max_displacement {40 10}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
puts "eco-flush: [expr {[llength [$block getInsts]] - $cells_before}] buffers from the repair of the ECO's nets"

set removed [restore_fill $fill [boxes_of $new_cells]]
filler_placement -prefix FLUSH_FILL_ [concat $flow(decap_cells) $flow(fill_cells)]
connect_supplies
set added_fill 0
foreach inst [$block getInsts] {
  if {[string match FLUSH_FILL_* [$inst getName]]} {
    incr added_fill
  }
}
puts "eco-flush: [llength $removed] filler and decap cells removed under new cells, $added_fill placed around them"
set handle [open $reports/fill_removed.txt w]
puts $handle [join $removed \n]
close $handle

check_placement

# ---------------------------------------------------------------- start cells unchanged

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $spares $name]} {
    set name [dict get $spares $name]
  }
  if {[info exists before($name)]} {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {$now ne $before($name)} {
      lappend changed "$name: $before($name) -> $now"
    }
    unset before($name)
  }
}
set lost [array names before]
if {[llength $changed] || [llength $lost]} {
  fail "[llength $changed] start cells moved or resized, [llength $lost] removed, first: [lindex [concat $changed $lost] 0]"
}
puts "eco-flush: no start cell moved, removed or resized"

# ---------------------------------------------------------------- routing

set rerouted 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
puts "eco-flush: $rerouted nets routed again"
set handle [open $reports/nets_rerouted.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

detailed_route \
  -droute_end_iter $flow(route_iterations) \
  -output_drc $reports/eco_flush_drc.rpt \
  -verbose 1
puts "eco-flush: [detailed_route_num_drvs] router violations"
connect_supplies
check_placement

# ---------------------------------------------------------------- results

set_layer_rc -layer M8 -resistance $flow(resistance_M8)
set_layer_rc -layer M9 -resistance $flow(resistance_M9)
check_power_grid -net VDD
check_power_grid -net VSS
lassign [check_routing $reports/final_drc.rpt] violations
lassign [count_cells] cells slvt
puts [format "eco-flush: %d cells, SLVT %d (%.1f%%), router violations %s" $cells $slvt [expr {100.0 * $slvt / $cells}] $violations]

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat [list $flow(tap_cell)] $flow(decap_cells) $flow(fill_cells)] $eco_dir/final.v

set handle [open $reports/cells_added.txt w]
foreach inst $new_cells {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
dict for {name spare} $spares {
  puts $handle "$name [[[$block findInst $name] getMaster] getName] spare $spare"
}
close $handle

# ---------------------------------------------------------------- changed paths

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_routed_parasitics $eco_dir/final.spef
report_timing_summary "after the flush ECO, extracted"

# Changed paths pass an output of a new or used cell, or the driver of a
# net that was routed again
set pins {}
foreach inst [concat $new_cells [lmap name [dict keys $spares] {$block findInst $name}]] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set pins [$inst getName]/[[$iterm getMTerm] getName] 1
    }
  }
}
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
  }
}
set handle [open $reports/changed_paths.txt w]
set excerpts [open $reports/changed_worst.txt w]
foreach {scene side} {slow max fast min shift_fast min} {
  set worst ""
  set count 0
  dict for {name -} $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach path [find_timing_paths -through $pin -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      incr count
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] $name]
      }
    }
  }
  puts $handle [format "%s %s: %d pins of new cells and rerouted nets, worst %.1f ps from %s to %s through %s" \
    $scene $side [dict size $pins] {*}$worst]
  puts [format "eco-flush: changed paths %s %s, worst %.1f ps from %s to %s" $scene $side {*}[lrange $worst 0 2]]
  with_output_to_variable text [list report_checks -path_delay $side -scenes $scene \
    -through [get_pins [lindex $worst 3]] -to [lindex $worst 2] -fields {fanout cap slew} -digits 1]
  puts $excerpts $text
}
close $handle
close $excerpts
report_run_time eco-flush
