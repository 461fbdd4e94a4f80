VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16200 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - u0 INVx2_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
    - u1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 270 ) N ;
    - u2 BUFx2_ASAP7_75t_SL + PLACED ( 3240 270 ) N ;
    - u3 INVx2_ASAP7_75t_SL + PLACED ( 4320 270 ) N ;
    - u4 AND2x2_ASAP7_75t_R + PLACED ( 5400 270 ) N ;
    - u5 NOR2xp33_ASAP7_75t_L + PLACED ( 6480 270 ) N ;
    - u6 BUFx4_ASAP7_75t_R + PLACED ( 7560 270 ) N ;
    - u7 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 270 ) N ;
    - u8 AND2x2_ASAP7_75t_R + PLACED ( 9720 270 ) N ;
    - u9 BUFx2_ASAP7_75t_R + PLACED ( 10800 270 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 11880 270 ) N ;
    - tap2 TAPCELL_ASAP7_75t_R + PLACED ( 12960 270 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 14040 270 ) N ;
    - fill1 FILLER_ASAP7_75t_R + PLACED ( 15120 270 ) N ;
END COMPONENTS
END DESIGN
