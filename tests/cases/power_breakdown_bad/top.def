VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ric_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;
COMPONENTS 8 ;
    - u_part0 ric_part + FIXED ( 160000 10000 ) N ;
    - u_part1 ric_part + FIXED ( 160000 100000 ) FS ;
    - u_part2 ric_part + FIXED ( 40000 10000 ) FN ;
    - u_part3 ric_part + FIXED ( 40000 100000 ) S ;
    - clk_root_buffer sg13g2_buf_16 + FIXED ( 145000 94500 ) N ;
    - out_valid$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 145000 7560 ) N ;
    - out_valid$_DFF_P__1 sg13g2_tiehi + PLACED ( 145000 11340 ) FS ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 150000 7560 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clk_root_buffer A ) + USE CLOCK ;
    - clk_root ( clk_root_buffer X ) ( u_part0 clk ) ( u_part1 clk ) ( u_part2 clk ) ( u_part3 clk )
      ( out_valid$_DFF_P_ CLK ) ( ANTENNA_1 A ) + USE CLOCK ;
    - net1 ( out_valid$_DFF_P__1 L_HI ) ( out_valid$_DFF_P_ RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
