VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sve_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 100980 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_index_cache.u_tags.u_macro fakeram_256x128 + FIXED ( 1080 10000 ) N ;
    - u_index_cache.u_offsets.u_macro fakeram_256x128 + FIXED ( 40000 10000 ) N ;
    - stray_cell INVx1_ASAP7_75t_R + PLACED ( 38000 20000 ) N ;
    - chain_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 70000 20000 ) N ;
    - chain_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 72000 20000 ) N ;
END COMPONENTS
PINS 7 ;
    - dram_req_valid + NET dram_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 50000 100884 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 0 ) ( 16 96 ) + PLACED ( 60000 100884 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 70000 100884 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 72000 100884 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 96 ) + PLACED ( 74000 100884 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M5 ( -60 0 ) ( 60 500 ) + FIXED ( 2000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M5 ( -60 0 ) ( 60 500 ) + FIXED ( 4000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 2000 0 ) ( 2000 100980 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 4000 0 ) ( 4000 100980 ) ;
END SPECIALNETS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop_0 SI ) + USE SIGNAL ;
    - chain_0_1 ( chain_flop_0 QN ) ( chain_flop_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_flop_1 QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_flop_0 SE ) + USE SIGNAL ;
    - clock_a ( chain_flop_0 CLK ) ( chain_flop_1 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
