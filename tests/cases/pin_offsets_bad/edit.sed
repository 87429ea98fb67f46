# ============================================================================
# edit.sed  Abstract with west, east and south pins moved
# ============================================================================

# two east pins on one layer, two tracks apart, swap places
s/(PIN|END) mc2_msg\[10\]\n/\1 pin_swap\n/g
s/(PIN|END) mc2_msg\[12\]\n/\1 mc2_msg[10]\n/g
s/(PIN|END) pin_swap\n/\1 mc2_msg[12]\n/g

# a west pin moves to M5
s/(PIN ing2_msg\[7\]\n([^\n]*\n){3} *LAYER )M[46]/\1M5/

# two south pins swap places
s/(PIN|END) reg_addr\[3\]\n/\1 pin_swap\n/g
s/(PIN|END) clk\n/\1 reg_addr[3]\n/g
s/(PIN|END) pin_swap\n/\1 clk\n/g
