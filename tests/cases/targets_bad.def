VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 129870 206712 ) ;
COMPONENTS 18 ;
    - g_way[0].u_way fakeram_256x128 + FIXED ( 1080 20000 ) N ;
    - g_way[1].u_way fakeram_256x128 + FIXED ( 1080 40000 ) N ;
    - g_way[2].u_way fakeram_256x128 + FIXED ( 1080 60000 ) N ;
    - g_way[3].u_way fakeram_256x128 + FIXED ( 1080 80000 ) N ;
    - g_way[0].u_tag fakeram7_128x64 + FIXED ( 60000 20000 ) N ;
    - g_way[0].u_data fakeram7_128x64 + FIXED ( 60000 40000 ) N ;
    - g_way[1].u_tag fakeram7_128x64 + FIXED ( 60000 60000 ) N ;
    - g_way[1].u_data fakeram7_128x64 + FIXED ( 60000 80000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 1350 1080 ) N ;
    - u_cell_0 INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_cell_1 INVx1_ASAP7_75t_SL + PLACED ( 2200 1080 ) N ;
    - u_cell_2 BUFx2_ASAP7_75t_SL + PLACED ( 2400 1080 ) N ;
    - u_cell_3 NAND2xp5_ASAP7_75t_SL + PLACED ( 2800 1080 ) N ;
    - u_cell_4 INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_cell_5 BUFx2_ASAP7_75t_L + PLACED ( 3200 1080 ) N ;
    - u_cell_6 SDFHx1_ASAP7_75t_L + PLACED ( 3600 1080 ) N ;
    - u_cell_7 SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
END COMPONENTS
END DESIGN
