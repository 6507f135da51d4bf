# Layout with exceptions of each kind to the manufacturability rules
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 24000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 N DO 500 BY 1 STEP 54 0 ;

TRACKS X 16 DO 468 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 375 STEP 64 LAYER M6 ;

COMPONENTS 9 ;
- u_flop_tight SDFHx1_ASAP7_75t_L + PLACED ( 8100 1080 ) N ;
- u_inv_touch INVx1_ASAP7_75t_L + PLACED ( 9450 1080 ) N ;
- u_fill FILLER_ASAP7_75t_L + PLACED ( 11934 1080 ) N ;
- u_flop_good SDFHx1_ASAP7_75t_L + PLACED ( 12042 1080 ) N ;
- u_inv_spaced INVx1_ASAP7_75t_L + PLACED ( 13446 1080 ) N ;
- u_root BUFx4_ASAP7_75t_L + PLACED ( 8100 1350 ) FS ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 14472 1620 ) N ;
- u_flop_clk SDFHx1_ASAP7_75t_L + PLACED ( 14580 1620 ) N ;
- u_branch BUFx4_ASAP7_75t_L + PLACED ( 20034 1620 ) N ;
END COMPONENTS

PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 200 )
    + PLACED ( 2028 0 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 400 + SHAPE STRIPE ( 3000 1080 ) ( 3000 22680 )
    NEW M7 400 + SHAPE STRIPE ( 10000 1080 ) ( 10000 22680 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M7 400 + SHAPE STRIPE ( 12000 1080 ) ( 12000 22680 ) ;
END SPECIALNETS

NETS 5 ;
- core_clk ( PIN core_clk ) ( u_root A ) + USE CLOCK
  + ROUTED M5 ( 2028 0 ) ( * 900 ) VIA45
    NEW M4 ( 2028 900 ) ( 8127 * ) VIA34
    NEW M3 ( 8127 900 ) ( * 1440 ) VIA23
    NEW M2 ( 8127 1440 ) VIA12 ;
- clk_trunk ( u_root Y ) ( u_branch A ) ( u_flop_tight CLK ) + USE CLOCK
  + ROUTED M1 ( 8448 1485 ) VIA12
    NEW M2 ( 8448 1485 ) VIA23
    NEW M3 ( 8448 1485 ) VIA34
    NEW M4 ( 8448 1485 ) VIA45
    NEW M5 ( 8448 1485 ) ( * 9000 ) VIA56
    NEW M6 ( 8448 9000 ) ( 20052 * ) VIA56
    NEW M5 ( 20052 9000 ) ( * 1755 ) VIA45
    NEW M4 ( 20052 1755 ) VIA34
    NEW M3 ( 20052 1755 ) VIA23
    NEW M2 ( 20052 1755 ) VIA12 ;
- clk_leaf ( u_branch Y ) ( u_flop_good CLK ) ( u_flop_clk CLK ) + USE CLOCK ;
- sig_band ( u_inv_touch Y ) ( u_flop_good D )
  + ROUTED M6 ( 9000 3000 ) ( 12000 * ) ;
- sig_clear ( u_flop_tight QN ) ( u_flop_clk SI )
  + ROUTED M6 ( 9000 8000 ) ( 14000 * ) ;
END NETS

END DESIGN
