VERSION 5.8 ;
DESIGN decap_total_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - FILLER_0_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
    - FILLER_0_1 DECAPx3_ASAP7_75t_R + SOURCE DIST + PLACED ( 1000 0 ) N ;
END COMPONENTS
END DESIGN
