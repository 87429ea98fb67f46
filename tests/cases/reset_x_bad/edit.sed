# ============================================================================
# edit.sed  Netlist whose completion valid register loses its reset
# ============================================================================

# The register's D takes its own output, so it holds its start value of X
# through the reset.
s/(u_completion\.cpl_valid_q[^ ]* +\([^;]*\.QN\(([^)]*)\)[^;]*\.D\()[^)]*\)/\1\2)/
