VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dinant_dmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
COMPONENTS 8 ;
    - u_near INVx2_ASAP7_75t_L + PLACED ( 21006 20250 ) N ;
    - u_far BUFx2_ASAP7_75t_L + PLACED ( 58482 40500 ) N ;
    - eco1_sel_inv INVx2_ASAP7_75t_L + PLACED ( 21546 20250 ) N ;
    - spare_m00_inverter_0 INVx2_ASAP7_75t_L + FIXED ( 18036 20250 ) N ;
    - spare_m00_inverter_1 INVx2_ASAP7_75t_L + FIXED ( 18252 20250 ) N ;
    - spare_m00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 18468 20250 ) N ;
    - spare_m00_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 18792 20250 ) N ;
    - spare_m00_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 18954 20250 ) N ;
END COMPONENTS
NETS 5 ;
    - n1 ( u_near Y ) ( eco1_sel_inv A ) ( spare_m00_inverter_0 A ) + USE SIGNAL ;
    - eco2_far_n ( spare_m00_inverter_0 Y ) + USE SIGNAL ;
    - eco2_far ( spare_m00_inverter_1 Y ) ( u_far A ) + USE SIGNAL ;
    - spare_m00_low ( spare_m00_tielo_0 L ) ( spare_m00_inverter_1 A ) + USE SIGNAL ;
    - spare_m00_high ( spare_m00_tiehi_0 H ) ( spare_m00_nand2_0 A ) ( spare_m00_nand2_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
