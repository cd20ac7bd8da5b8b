VERSION 5.8 ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
- _001_ NAND2xp5_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
- _002_ INVx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
- _003_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
- _004_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
- hold_like BUFx2_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
- TAPCELL_1 TAPCELL_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
END COMPONENTS
END DESIGN
