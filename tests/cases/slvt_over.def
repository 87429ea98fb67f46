VERSION 5.8 ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
- u_a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u_b INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u_c INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_d NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_e TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
