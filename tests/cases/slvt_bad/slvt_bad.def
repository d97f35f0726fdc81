VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
COMPONENTS 9 ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 270 ) N ;
    - u_nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 3240 270 ) N ;
    - u_inv_2 INVx1_ASAP7_75t_R + PLACED ( 4320 270 ) N ;
    - u_inv_3 INVx1_ASAP7_75t_L + PLACED ( 5400 270 ) N ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - u_filler_0 FILLER_ASAP7_75t_R + PLACED ( 6480 270 ) N ;
    - u_decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 7560 270 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 20000 5000 ) N ;
END COMPONENTS
END DESIGN
