VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ric_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
COMPONENTS 9 ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 10080 7560 ) N ;
    - in_valid_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 20160 7560 ) N ;
    - in_valid_q$_DFF_P__1 sg13g2_tiehi + PLACED ( 40320 7560 ) N ;
    - input1 sg13g2_buf_2 + PLACED ( 960 11340 ) FS ;
    - output2 sg13g2_buf_2 + PLACED ( 96000 11340 ) FS ;
    - u_wide_buffer sg13g2_buf_32 + PLACED ( 50400 11340 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 44160 7560 ) N ;
    - spare_0_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 60480 7560 ) N ;
    - spare_0_inv_0 sg13g2_inv_2 + FIXED ( 77280 7560 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - sp_in_valid + NET sp_in_valid + DIRECTION INPUT + USE SIGNAL ;
    - sp_out_valid + NET sp_out_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( in_valid_q$_DFF_P_ CLK ) ( spare_0_flop_0 CLK ) + USE CLOCK ;
    - sp_in_valid ( PIN sp_in_valid ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 X ) ( in_valid_q$_DFF_P_ D ) + USE SIGNAL ;
    - net2 ( in_valid_q$_DFF_P__1 L_HI ) ( in_valid_q$_DFF_P_ RESET_B ) + USE SIGNAL ;
    - in_valid_q ( in_valid_q$_DFF_P_ Q ) ( u_wide_buffer A ) + USE SIGNAL ;
    - sp_out_valid ( PIN sp_out_valid ) ( output2 X ) + USE SIGNAL ;
END NETS
END DESIGN
