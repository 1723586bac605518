# Square floorplan at low utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_square ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1812 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1812 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 1080 98280 FS DO 1812 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_ram fakeram7_64x256 + FIXED ( 1080 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 50000 1080 ) FS ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 50000 1350 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 98280 ) FS ;
END COMPONENTS
END DESIGN
