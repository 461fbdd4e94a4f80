VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - flop0 DFFHQNx1_ASAP7_75t_R ;
    - flop1 DFFHQNx1_ASAP7_75t_R ;
    - flop2 DFFHQNx1_ASAP7_75t_R ;
    - flop3 DFFHQNx1_ASAP7_75t_R ;
    - flop4 DFFHQNx1_ASAP7_75t_R ;
    - flop5 DFFHQNx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
