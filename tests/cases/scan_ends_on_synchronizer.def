VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209736 131760 ) ;
ROW ROW_0 asap7sc7p5t 1080 95040 N DO 3844 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_mtlb.g_way\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 46764 1080 ) S ;
    - u_mtlb.g_way\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 83484 1080 ) FS ;
    - u_mtlb.g_way\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 100204 1080 ) S ;
    - u_mtlb.g_way\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 136924 1080 ) FS ;
    - u_walk_cache.g_way\[0\].u_tag.u_macro fakeram7_128x64 + FIXED ( 121776 109056 ) FN ;
    - u_walk_cache.g_way\[1\].u_tag.u_macro fakeram7_128x64 + FIXED ( 165216 109056 ) FN ;
    - u_walk_cache.g_way\[0\].u_data.u_macro fakeram7_128x64 + FIXED ( 148496 109056 ) N ;
    - u_walk_cache.g_way\[1\].u_data.u_macro fakeram7_128x64 + FIXED ( 191936 109056 ) N ;
    - chain0_q SDFHx1_ASAP7_75t_L + PLACED ( 3080 95040 ) N ;
    - chain1_q SDFHx1_ASAP7_75t_L + PLACED ( 13080 95040 ) N ;
    - chain2_q SDFHx1_ASAP7_75t_L + PLACED ( 23080 95040 ) N ;
    - chain3_q SDFHx1_ASAP7_75t_L + PLACED ( 33080 95040 ) N ;
    - chain4_q SDFHx1_ASAP7_75t_L + PLACED ( 43080 95040 ) N ;
    - chain5_q SDFHx1_ASAP7_75t_L + PLACED ( 53080 95040 ) N ;
    - chain6_q SDFHx1_ASAP7_75t_L + PLACED ( 63080 95040 ) N ;
    - u_reg_port.u_ack_sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 73080 95040 ) N ;
END COMPONENTS
PINS 20 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4080 131760 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 155942 0 ) N ;
    - lk0_valid + NET lk0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 90000 ) N ;
    - rs0_valid + NET rs0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 209736 60000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 3000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 209736 3000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 4000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 209736 4000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 5000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 209736 5000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 6000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 209736 6000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 7000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 209736 7000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 8000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 209736 8000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 9000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 209736 9000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 157942 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 158942 0 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT + SOFT RECT ( 62782 79080 ) ( 82782 91080 ) ;
    - PLACEMENT + SOFT RECT ( 116222 79080 ) ( 136222 91080 ) ;
    - PLACEMENT + SOFT RECT ( 135472 101190 ) ( 145472 113190 ) ;
    - PLACEMENT + SOFT RECT ( 178912 101190 ) ( 188912 113190 ) ;
END BLOCKAGES
NETS 18 ;
    - clk ( PIN clk ) ( chain0_q CLK ) ( chain1_q CLK ) ( chain2_q CLK ) ( chain3_q CLK ) ( chain4_q CLK ) ( chain5_q CLK ) ( chain6_q CLK ) + USE CLOCK ;
    - reg_clk ( PIN reg_clk ) ( u_reg_port.u_ack_sync.stage1$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_q SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_q QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_q SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_q QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_q SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_q QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_q SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_q QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_q SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain4_q QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_q SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain5_q QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_q SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain6_q QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_reg_port.u_ack_sync.stage1$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_reg_port.u_ack_sync.stage1$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
