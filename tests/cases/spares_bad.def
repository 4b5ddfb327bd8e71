VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 7 ;
    - u_drive INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_state DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - spare_0_0_TIELOx1 TIELOx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - spare_0_1_NAND2x1 NAND2x1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - spare_0_2_INVx2 INVx2_ASAP7_75t_L + PLACED ( 12096 1080 ) N ;
    - spare_0_3_AND2x2 AND2x2_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - spare_0_4_BUFx4 BUFx4_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 12000 0 ) ( 14000 10000 ) ;
END BLOCKAGES
NETS 4 ;
    - tie ( spare_0_0_TIELOx1 L ) ( spare_0_1_NAND2x1 A ) ( spare_0_2_INVx2 A ) ( spare_0_3_AND2x2 B ) ( spare_0_4_BUFx4 A ) ;
    - n1 ( u_drive Y ) ( spare_0_3_AND2x2 A ) ( u_state D ) ;
    - n2 ( spare_0_4_BUFx4 Y ) ( u_drive A ) ;
    - clk ( u_state CLK ) ;
END NETS
END DESIGN
