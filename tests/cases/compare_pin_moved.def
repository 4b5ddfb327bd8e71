VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209736 131760 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3844 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3844 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 130410 FS DO 3844 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_mtlb.g_way\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 46764 1080 ) S ;
    - u_walk_unit.u_walk_cache.g_way\[0\].u_tag.u_macro fakeram7_128x64 + FIXED ( 121776 109056 ) FN ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4092 131718 ) N ;
    - lk0_va[3] + NET lk0_va[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 101100 ) N ;
    - rs0_pa[3] + NET rs0_pa[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 209694 60396 ) N ;
END PINS
END DESIGN
