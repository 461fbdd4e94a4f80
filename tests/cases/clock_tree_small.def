VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 9990 1080 ) N ;
    - leaf0 BUFx4_ASAP7_75t_R + PLACED ( 4968 5130 ) N ;
    - leaf1 BUFx4_ASAP7_75t_R + PLACED ( 14958 5130 ) N ;
    - ff0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3996 7020 ) N ;
    - ff1 DFFHQNx1_ASAP7_75t_R + PLACED ( 6048 7020 ) N ;
    - ff2 DFFHQNx1_ASAP7_75t_R + PLACED ( 13986 7020 ) N ;
    - ff3 DFFHQNx1_ASAP7_75t_R + PLACED ( 16038 7020 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10026 42 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK
      + ROUTED M5 ( 10026 42 ) ( * 1215 ) VIA45
      NEW M4 ( 10026 1215 ) VIA34
      NEW M3 ( 10026 1215 ) VIA23
      NEW M2 ( 10026 1215 ) VIA12 ;
    - trunk ( root Y ) ( leaf0 A ) ( leaf1 A ) + USE CLOCK
      + ROUTED M1 ( 10338 1215 ) VIA12
      NEW M2 ( 10338 1215 ) VIA23
      NEW M3 ( 10338 1215 ) VIA34
      NEW M4 ( 10338 1215 ) VIA45
      NEW M5 ( 10338 1215 ) ( * 5400 ) VIA56
      NEW M6 ( 5004 5400 ) ( 10338 * )
      NEW M6 ( 10338 5400 ) ( 14994 * )
      NEW M5 ( 5004 5400 ) VIA56
      NEW M5 ( 5004 5400 ) ( * 5265 ) VIA45
      NEW M4 ( 5004 5265 ) VIA34
      NEW M3 ( 5004 5265 ) VIA23
      NEW M2 ( 5004 5265 ) VIA12
      NEW M5 ( 14994 5400 ) VIA56
      NEW M5 ( 14994 5400 ) ( * 5265 ) VIA45
      NEW M4 ( 14994 5265 ) VIA34
      NEW M3 ( 14994 5265 ) VIA23
      NEW M2 ( 14994 5265 ) VIA12 ;
    - leaf0_clk ( leaf0 Y ) ( ff0 CLK ) ( ff1 CLK ) + USE CLOCK
      + ROUTED M1 ( 5316 5265 ) VIA12
      NEW M2 ( 5316 5265 ) VIA23
      NEW M3 ( 5316 5265 ) ( * 7200 ) VIA23
      NEW M2 ( 4104 7200 ) ( 6156 * )
      NEW M1 ( 4104 7200 ) VIA12
      NEW M1 ( 6156 7200 ) VIA12 ;
    - leaf1_clk ( leaf1 Y ) ( ff2 CLK ) ( ff3 CLK ) + USE CLOCK
      + ROUTED M1 ( 15306 5265 ) VIA12
      NEW M2 ( 15306 5265 ) VIA23
      NEW M3 ( 15306 5265 ) ( * 7200 ) VIA23
      NEW M2 ( 14094 7200 ) ( 16146 * )
      NEW M1 ( 14094 7200 ) VIA12
      NEW M1 ( 16146 7200 ) VIA12 ;
END NETS
END DESIGN
