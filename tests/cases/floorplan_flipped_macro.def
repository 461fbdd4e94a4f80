# ==============================================================================
# floorplan_flipped_macro.def
# One macro pair with its R0 macro mirrored
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 26148 56430 ) ;
ROW ROW_0 asap7sc7p5t 2214 2160 N DO 402 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 2214 54000 FS DO 402 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_level1.g_bank[0].u_macro fakeregfile_128x64 + FIXED ( 2214 2160 ) FN ;
    - u_level1.g_bank[1].u_macro fakeregfile_128x64 + FIXED ( 15574 2160 ) FN ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 3214 38460 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 5214 38460 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 7214 38460 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 9214 38460 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 11214 38460 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 13214 38460 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 15214 38460 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 17214 38460 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 19214 38460 ) N ;
END COMPONENTS
PINS 26 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -10000 ) ( 800 10000 )
        + FIXED ( 6000 28215 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -10000 ) ( 800 10000 )
        + FIXED ( 16000 28215 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 13074 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 14154 0 ) N ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 11994 0 ) N ;
    - upd_l1_valid[0] + NET upd_l1_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 13074 56430 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 37760 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 38260 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 38760 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 39260 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 39760 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 40260 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 40760 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 41260 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 41760 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 42260 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 42760 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26148 38760 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26148 39260 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26148 39760 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26148 40260 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26148 40760 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26148 41260 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26148 41760 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26148 42260 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26148 42760 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 10574 2160 ) ( 15574 35760 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 2214 20000 ) ( 23934 20000 )
      NEW M9 1600 + SHAPE STRIPE ( 6000 2160 ) ( 6000 54270 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 2214 20000 ) ( 23934 20000 )
      NEW M9 1600 + SHAPE STRIPE ( 6000 2160 ) ( 6000 54270 ) ;
END SPECIALNETS
NETS 21 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( flop_8 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ( flop_3 SE ) ( flop_4 SE ) ( flop_5 SE ) ( flop_6 SE ) ( flop_7 SE ) ( flop_8 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_1 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_2 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_3 SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( flop_4 SI ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( flop_5 SI ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( flop_6 SI ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( flop_7 SI ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( flop_8 SI ) + USE SIGNAL ;
    - scan_out[0] ( flop_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( flop_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( flop_2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( flop_3 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_out[4] ( flop_4 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_out[5] ( flop_5 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_out[6] ( flop_6 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_out[7] ( flop_7 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_out[8] ( flop_8 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
END NETS
END DESIGN
