# ============================================================================
# edit.tcl  Floorplan faults planted in the loaded design
# ============================================================================

set block [ord::get_db_block]

# The die widened past the area goal and raised by two rows of pins
$block setDieArea [odb::new_Rect 0 0 280000 105840]

# The east zone's cells moved into the centre zone
set core [$block getCoreArea]
set east_from [expr {[$core xMin] + round(0.715 * [$core dx])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $east_from} {
    $inst setLocation [expr {$x - 34000}] $y
  }
}

# One scoreboard macro turned, so that its pins face north
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {g_port*5*u_counts*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}

# One ingress pin moved to the north edge
set bterm [$block findBTerm ing0_valid]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
set x [expr {[[$block getDieArea] xMax] / 2}]
set y [[$block getDieArea] yMax]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [expr {$x - 12}] [expr {$y - 100}] [expr {$x + 12}] $y
$pin setPlacementStatus PLACED

# One flop taken out of its chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
