VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dinant_dmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
COMPONENTS 2 ;
    - u_near INVx2_ASAP7_75t_L + PLACED ( 21006 20250 ) N ;
    - u_far BUFx2_ASAP7_75t_L + PLACED ( 58482 40500 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( u_near Y ) ( u_far A ) + USE SIGNAL ;
END NETS
END DESIGN
