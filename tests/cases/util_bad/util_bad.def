VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 100170 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 1852 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 99900 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_bank0 fakeram_256x128 + FIXED ( 10000 10000 ) N ;
    - u_bank1 fakeram_256x128 + FIXED ( 46720 10000 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_filler_0 FILLER_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
END COMPONENTS
END DESIGN
