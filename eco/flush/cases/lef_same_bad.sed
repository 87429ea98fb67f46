# ============================================================================
# lef_same_bad.sed  Abstract with its first pin moved down one track
# ============================================================================

0,/RECT  256\.524 91\.152 256\.608 91\.176 ;/s//RECT  256.524 91.104 256.608 91.128 ;/
