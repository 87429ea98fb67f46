# ============================================================================
# expected.txt  Faults of the routed netlist's scan bad case
# ============================================================================
chain 2 stream mismatch
chain 5 stream mismatch
chain 6 passed no walking one
chains hold
