VERSION 5.8 ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u2 NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u3 BUFx2_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
