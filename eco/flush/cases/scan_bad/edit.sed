# ============================================================================
# edit.sed  Routed netlist with two chains crossed and one cut
# ============================================================================

# scan_in[2] and scan_in[5] swap their loads
s/\(scan_in\[2\]\)/(scan_in_swap)/g
s/\(scan_in\[5\]\)/(scan_in[2])/g
s/\(scan_in_swap\)/(scan_in[5])/g

# the port buffer of scan_out[6] loses its chain
s/\.A\([^)]*\)(,\s*\.Y\(scan_out\[6\]\))/.A(1'b0)\1/
