# ============================================================================
# edit.sed  Abstract with pins swapped, moved to a layer and left out
# ============================================================================

# two message pins of one slice, two places apart on one layer, swap
s/(PIN|END) mc2_msg\[10\]\n/\1 pin_swap\n/g
s/(PIN|END) mc2_msg\[12\]\n/\1 mc2_msg[10]\n/g
s/(PIN|END) pin_swap\n/\1 mc2_msg[12]\n/g

# a west pin and an east pin swap
s/(PIN|END) cpl_epoch\[0\]\n/\1 pin_swap\n/g
s/(PIN|END) mc6_credit\n/\1 cpl_epoch[0]\n/g
s/(PIN|END) pin_swap\n/\1 mc6_credit\n/g

# an ingress pin moves from M6 to M5
s/(PIN ing1_msg\[3\]\n([^\n]*\n){3} *LAYER )M6/\1M5/

# a read data pin is left out
s/  PIN reg_rdata\[7\]\n.*  END reg_rdata\[7\]\n//
