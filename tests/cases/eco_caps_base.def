# Small base layout for the ECO caps check's failure case, written by hand
VERSION 5.8 ;
DESIGN caps_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 13 ;
    - u_ram fakeram7_64x256 + PLACED ( 1000 1000 ) N ;
    - u_logic_0 NAND2xp5_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_logic_1 NAND2xp5_ASAP7_75t_R + PLACED ( 5216 1080 ) N ;
    - u_logic_2 NAND2xp5_ASAP7_75t_R + PLACED ( 5432 1080 ) N ;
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
      + ROUTED M9 1600 + SHAPE STRIPE ( 2000 0 ) ( 2000 10000 ) ;
END SPECIALNETS
END DESIGN
