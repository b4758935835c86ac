VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + PLACED ( 9324 0 ) N ;
    - rfl_valid + NET rfl_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + PLACED ( 0 5040 ) N ;
END PINS
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - clkbuf_leaf_1_clk BUFx8_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1620 1080 ) N ;
    - u_refill.bubble_req$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_refill.in_valid$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - u_refill._05947_ AND2x2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_refill._04254_ AND2x2_ASAP7_75t_SL + PLACED ( 4320 1350 ) FS ;
    - u_refill._05946_ INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7560 1080 ) N ;
    - FILLER_0_1 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 8640 1080 ) N ;
    - FILLER_1_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 8640 1350 ) FS ;
END COMPONENTS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_leaf_1_clk A ) + USE CLOCK
      + ROUTED M5 ( 9324 0 ) ( * 1215 ) ;
    - clknet_leaf_1_clk ( clkbuf_leaf_1_clk Y ) ( u_refill.bubble_req$_SDFF_PP0_ CLK )
      ( u_refill.in_valid$_SDFF_PP0_ CLK ) + USE CLOCK
      + ROUTED M2 ( 1800 1215 ) ( 2300 * ) ;
    - rfl_valid ( PIN rfl_valid ) ( u_refill._04254_ A ) + USE SIGNAL ;
END NETS
END DESIGN
