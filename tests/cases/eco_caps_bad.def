# ECO layout with a moved macro, a removed cell, too many changes, too much SLVT, a moved strap and
# pins swapped on a resized cell (u_logic_1) and on an unchanged one (u_logic_4), written by hand
VERSION 5.8 ;
DESIGN caps_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 12 ;
    - u_ram fakeram7_64x256 + PLACED ( 1200 1000 ) N ;
    - u_logic_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - u_logic_1 NAND2x1_ASAP7_75t_SL + PLACED ( 5216 1080 ) N ;
    - u_logic_3 NAND2xp5_ASAP7_75t_R + PLACED ( 5648 1080 ) N ;
    - u_logic_4 NAND2xp5_ASAP7_75t_R + PLACED ( 5864 1080 ) N ;
    - u_logic_5 NAND2xp5_ASAP7_75t_R + PLACED ( 6080 1080 ) N ;
    - u_logic_6 NAND2xp5_ASAP7_75t_R + PLACED ( 6296 1080 ) N ;
    - u_logic_7 NAND2xp5_ASAP7_75t_R + PLACED ( 6512 1080 ) N ;
    - u_logic_8 NAND2xp5_ASAP7_75t_SL + PLACED ( 6728 1080 ) N ;
    - u_logic_9 NAND2xp5_ASAP7_75t_SL + PLACED ( 6944 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 4500 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 4700 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 2400 0 ) ( 2400 10000 ) ;
END SPECIALNETS
NETS 27 ;
    - a_0 ( u_logic_0 A ) ;
    - b_0 ( u_logic_0 B )
      + ROUTED M2 ( 5000 1000 ) ( 5000 2000 ) ;
    - y_0 ( u_logic_0 Y ) ( PIN y_0 ) ;
    - a_1 ( u_logic_1 B ) ;
    - b_1 ( u_logic_1 A )
      + ROUTED M2 ( 5216 1000 ) ( 5216 2000 ) ;
    - y_1 ( u_logic_1 Y ) ( PIN y_1 ) ;
    - a_3 ( u_logic_3 A ) ;
    - b_3 ( u_logic_3 B )
      + ROUTED M2 ( 5648 1000 ) ( 5648 2000 ) ;
    - y_3 ( u_logic_3 Y ) ( PIN y_3 ) ;
    - a_4 ( u_logic_4 B ) ;
    - b_4 ( u_logic_4 A )
      + ROUTED M2 ( 5864 1000 ) ( 5864 2000 ) ;
    - y_4 ( u_logic_4 Y ) ( PIN y_4 ) ;
    - a_5 ( u_logic_5 A ) ;
    - b_5 ( u_logic_5 B )
      + ROUTED M2 ( 6080 1000 ) ( 6080 2000 ) ;
    - y_5 ( u_logic_5 Y ) ( PIN y_5 ) ;
    - a_6 ( u_logic_6 A ) ;
    - b_6 ( u_logic_6 B )
      + ROUTED M2 ( 6296 1000 ) ( 6296 2000 ) ;
    - y_6 ( u_logic_6 Y ) ( PIN y_6 ) ;
    - a_7 ( u_logic_7 A ) ;
    - b_7 ( u_logic_7 B )
      + ROUTED M2 ( 6512 1000 ) ( 6512 2000 ) ;
    - y_7 ( u_logic_7 Y ) ( PIN y_7 ) ;
    - a_8 ( u_logic_8 A ) ;
    - b_8 ( u_logic_8 B )
      + ROUTED M2 ( 6728 1000 ) ( 6728 2000 ) ;
    - y_8 ( u_logic_8 Y ) ( PIN y_8 ) ;
    - a_9 ( u_logic_9 A ) ;
    - b_9 ( u_logic_9 B )
      + ROUTED M2 ( 6944 1000 ) ( 6944 2000 ) ;
    - y_9 ( u_logic_9 Y ) ( PIN y_9 ) ;
END NETS
END DESIGN
