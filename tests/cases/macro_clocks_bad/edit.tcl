# ============================================================================
# edit.tcl  Weak driver on one register file clock pin
# ============================================================================

set block [ord::get_db_block]

# The cell that drives the write clock of one ingress file, found through
# its net, becomes the smallest hold buffer
set macro [$block findInst {g_ingress[0].u_ingress.u_buffer_high.u_macro}]
if {$macro eq "NULL"} {
  error "macro-clocks bad case: no ingress register file"
}
set driver [[[[$macro findITerm wclk] getNet] getFirstOutput] getInst]

# A gated stage of the wrapper is marked dont_touch, which the swap respects
$driver setDoNotTouch 0
$driver swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
puts "macro-clocks bad case: [$driver getName] is now [[$driver getMaster] getName]"
