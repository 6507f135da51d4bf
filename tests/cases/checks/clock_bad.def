# Unbalanced core_clk tree of SLVT buffers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 10000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3660 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 3660 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 3660 BY 1 STEP 54 0 ;

COMPONENTS 22 ;
- u_root BUFx2_ASAP7_75t_L + PLACED ( 1998 1080 ) N ;
- u_near_0 SDFHx1_ASAP7_75t_L + PLACED ( 5022 1350 ) FS ;
- u_near_1 SDFHx1_ASAP7_75t_L + PLACED ( 7020 1350 ) FS ;
- u_near_2 SDFHx1_ASAP7_75t_L + PLACED ( 9018 1350 ) FS ;
- u_near_3 SDFHx1_ASAP7_75t_L + PLACED ( 11016 1350 ) FS ;
- u_chain_0 BUFx2_ASAP7_75t_SL + PLACED ( 11988 1080 ) N ;
- u_chain_1 BUFx2_ASAP7_75t_SL + PLACED ( 23490 1080 ) N ;
- u_chain_2 BUFx2_ASAP7_75t_SL + PLACED ( 34992 1080 ) N ;
- u_chain_3 BUFx2_ASAP7_75t_SL + PLACED ( 46494 1080 ) N ;
- u_chain_4 BUFx2_ASAP7_75t_SL + PLACED ( 57996 1080 ) N ;
- u_chain_5 BUFx2_ASAP7_75t_SL + PLACED ( 69498 1080 ) N ;
- u_chain_6 BUFx2_ASAP7_75t_SL + PLACED ( 81000 1080 ) N ;
- u_chain_7 BUFx2_ASAP7_75t_SL + PLACED ( 92502 1080 ) N ;
- u_chain_8 BUFx2_ASAP7_75t_SL + PLACED ( 104004 1080 ) N ;
- u_chain_9 BUFx2_ASAP7_75t_SL + PLACED ( 115506 1080 ) N ;
- u_chain_10 BUFx2_ASAP7_75t_SL + PLACED ( 127008 1080 ) N ;
- u_chain_11 BUFx2_ASAP7_75t_SL + PLACED ( 138510 1080 ) N ;
- u_chain_12 BUFx2_ASAP7_75t_SL + PLACED ( 150012 1080 ) N ;
- u_chain_13 BUFx2_ASAP7_75t_SL + PLACED ( 161514 1080 ) N ;
- u_chain_14 BUFx2_ASAP7_75t_SL + PLACED ( 173016 1080 ) N ;
- u_chain_15 BUFx2_ASAP7_75t_SL + PLACED ( 184518 1080 ) N ;
- u_far SDFHx1_ASAP7_75t_L + PLACED ( 196020 1350 ) FS ;
END COMPONENTS

PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 200 )
    + PLACED ( 1020 0 ) N ;
END PINS

NETS 18 ;
- core_clk ( PIN core_clk ) ( u_root A ) + USE CLOCK ;
- clk_root ( u_root Y ) ( u_near_0 CLK ) ( u_near_1 CLK ) ( u_near_2 CLK ) ( u_near_3 CLK ) ( u_chain_0 A ) + USE CLOCK ;
- clk_chain_0 ( u_chain_0 Y ) ( u_chain_1 A ) + USE CLOCK ;
- clk_chain_1 ( u_chain_1 Y ) ( u_chain_2 A ) + USE CLOCK ;
- clk_chain_2 ( u_chain_2 Y ) ( u_chain_3 A ) + USE CLOCK ;
- clk_chain_3 ( u_chain_3 Y ) ( u_chain_4 A ) + USE CLOCK ;
- clk_chain_4 ( u_chain_4 Y ) ( u_chain_5 A ) + USE CLOCK ;
- clk_chain_5 ( u_chain_5 Y ) ( u_chain_6 A ) + USE CLOCK ;
- clk_chain_6 ( u_chain_6 Y ) ( u_chain_7 A ) + USE CLOCK ;
- clk_chain_7 ( u_chain_7 Y ) ( u_chain_8 A ) + USE CLOCK ;
- clk_chain_8 ( u_chain_8 Y ) ( u_chain_9 A ) + USE CLOCK ;
- clk_chain_9 ( u_chain_9 Y ) ( u_chain_10 A ) + USE CLOCK ;
- clk_chain_10 ( u_chain_10 Y ) ( u_chain_11 A ) + USE CLOCK ;
- clk_chain_11 ( u_chain_11 Y ) ( u_chain_12 A ) + USE CLOCK ;
- clk_chain_12 ( u_chain_12 Y ) ( u_chain_13 A ) + USE CLOCK ;
- clk_chain_13 ( u_chain_13 Y ) ( u_chain_14 A ) + USE CLOCK ;
- clk_chain_14 ( u_chain_14 Y ) ( u_chain_15 A ) + USE CLOCK ;
- clk_chain_15 ( u_chain_15 Y ) ( u_far CLK ) + USE CLOCK ;
END NETS

END DESIGN
