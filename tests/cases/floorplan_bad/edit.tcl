# ============================================================================
# edit.tcl  Floorplan faults planted in the loaded design
# ============================================================================

set block [ord::get_db_block]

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
