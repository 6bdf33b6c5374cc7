VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tpg_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - input1 sg13g2_buf_1 + PLACED ( 10080 11340 ) N ;
    - core1 sg13g2_buf_1 + PLACED ( 50400 11340 ) N ;
END COMPONENTS
PINS 1 ;
    - link_valid[0] + NET link_valid[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - link_valid[0] ( PIN link_valid[0] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 X ) ( core1 A ) + USE SIGNAL ;
END NETS
END DESIGN
