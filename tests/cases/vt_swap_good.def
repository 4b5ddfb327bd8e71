VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
TRACKS X 12 DO 80 STEP 54 LAYER M1 ;
TRACKS Y 9 DO 75 STEP 36 LAYER M2 ;
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - u_buf_in BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1188 1080 ) N ;
    - u_inv_a INVx2_ASAP7_75t_L + PLACED ( 1458 1080 ) N ;
    - u_inv_b INVx2_ASAP7_75t_SL + PLACED ( 1674 1080 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 1890 1080 ) N ;
    - u_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - u_buf_out BUFx2_ASAP7_75t_L + PLACED ( 2268 1350 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1728 2658 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 1188 ) N ;
    - qn + NET qn + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 4278 1476 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 3240 1350 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 3240 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 3240 1620 ) ;
END SPECIALNETS
NETS 8 ;
    - clk ( PIN clk ) ( u_q_reg CLK ) + USE SIGNAL ;
    - din ( PIN din ) ( u_buf_in A ) + USE SIGNAL
      + ROUTED M2 ( 42 1188 ) ( 1215 * )
      NEW M1 ( 1215 1188 ) VIA12 ;
    - n_buf ( u_buf_in Y ) ( u_inv_a A ) + USE SIGNAL
      + ROUTED M2 ( 1431 1215 ) ( 1485 * )
      NEW M1 ( 1431 1215 ) VIA12
      NEW M1 ( 1485 1215 ) VIA12 ;
    - n_inv ( u_inv_a Y ) ( u_inv_b A ) ( u_nand A ) + USE SIGNAL ;
    - n_inv_b ( u_inv_b Y ) ( u_nand B ) + USE SIGNAL ;
    - n_nand ( u_nand Y ) ( u_q_reg D ) + USE SIGNAL ;
    - n_q ( u_q_reg QN ) ( u_buf_out A ) + USE SIGNAL ;
    - qn ( PIN qn ) ( u_buf_out Y ) + USE SIGNAL ;
END NETS
END DESIGN
