VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN voq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 28080 N DO 1000 BY 1 STEP 54 0 ;
TRACKS X 16 DO 937 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - u_bank0.u_data_a.u_ram fakeram7_256x256 + FIXED ( 1080 1080 ) W ;
    - near_macro BUFx2_ASAP7_75t_L + PLACED ( 3000 28080 ) N ;
    - chain_flop SDFHx1_ASAP7_75t_L + PLACED ( 40000 28080 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 45000 28080 ) N ;
END COMPONENTS
PINS 3 ;
    - frm_valid + NET frm_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41000 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 16 1080 ) ( * 28000 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_flop QN ) + USE SIGNAL ;
    - frm_valid ( PIN frm_valid ) ( plain_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
