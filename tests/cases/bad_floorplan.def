VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rawang_dsp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 3 ;
    - g_slice_0_.u_row_slice.g_bank_1_.u_spad_ram.u_macro fakeram_256x128 + FIXED ( 30000 1080 ) N ;
    - u_stray INVx1_ASAP7_75t_L + PLACED ( 47000 20000 ) N ;
    - u_lone_flop SDFHx1_ASAP7_75t_L + PLACED ( 70000 30000 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 50000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 5000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M8 ( -24 0 ) ( 24 48 ) + PLACED ( 6000 0 ) N ;
END PINS
NETS 3 ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_stray A ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_stray Y ) ;
END NETS
END DESIGN
