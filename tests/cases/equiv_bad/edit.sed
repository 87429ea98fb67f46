# ============================================================================
# edit.sed  Stitched netlist with the cpl_valid output buffer made an inverter
# ============================================================================

# A reset output, so that the difference shows from the first cycle after
# reset. An output whose register has no reset, such as a message bit, can
# leave the proof without a trace.
/ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* output[0-9]* (/{
  N
  s/ BUFx[0-9a-z]*_ASAP7_75t_\([A-Z]*\) \(output[0-9]* ([^\n]*\n *\.Y(cpl_valid));\)/ INVx2_ASAP7_75t_\1 \2/
}
