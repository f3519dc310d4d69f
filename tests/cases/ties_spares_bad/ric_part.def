VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ric_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500160 30240 ) ;
ROW ROW_0 CoreSite 10080 7560 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 11340 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 15120 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 18900 FS DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 30 ;
    - spare_a_inv_0 sg13g2_inv_2 + FIXED ( 20160 7560 ) N ;
    - spare_a_inv_1 sg13g2_inv_2 + PLACED ( 22080 7560 ) N ;
    - spare_a_nand_0 sg13g2_nand2_2 + FIXED ( 24000 7560 ) N ;
    - spare_a_nand_1 sg13g2_nand2_2 + FIXED ( 26880 7560 ) N ;
    - spare_a_nor_0 sg13g2_nor2_2 + FIXED ( 29760 7560 ) N ;
    - spare_a_nor_1 sg13g2_nor2_2 + FIXED ( 32640 7560 ) N ;
    - spare_a_mux sg13g2_mux2_2 + FIXED ( 35520 7560 ) N ;
    - spare_a_xor sg13g2_xor2_1 + FIXED ( 40800 7560 ) N ;
    - spare_a_aoi sg13g2_a21oi_2 + FIXED ( 44640 7560 ) N ;
    - spare_a_oai sg13g2_o21ai_1 + FIXED ( 48480 7560 ) N ;
    - spare_a_buf sg13g2_buf_4 + FIXED ( 50880 7560 ) N ;
    - spare_a_flop sg13g2_sdfrbpq_1 + FIXED ( 54720 7560 ) N ;
    - tie_a_lo_0 sg13g2_tielo + FIXED ( 24000 11340 ) FS ;
    - tie_a_lo_1 sg13g2_tielo + FIXED ( 40800 11340 ) FS ;
    - tie_a_lo_2 sg13g2_tielo + FIXED ( 52800 11340 ) FS ;
    - tie_a_hi sg13g2_tiehi + FIXED ( 64320 11340 ) FS ;
    - spare_b_inv_0 sg13g2_inv_2 + FIXED ( 80160 7560 ) N ;
    - spare_loose sg13g2_inv_2 + FIXED ( 84000 7560 ) N ;
    - u_logic sg13g2_nand2_1 + PLACED ( 75840 15120 ) N ;
    - u_fan_0 sg13g2_nand2_1 + PLACED ( 120000 15120 ) N ;
    - u_fan_1 sg13g2_nand2_1 + PLACED ( 122400 15120 ) N ;
    - u_fan_2 sg13g2_nand2_1 + PLACED ( 124800 15120 ) N ;
    - u_fan_3 sg13g2_nand2_1 + PLACED ( 127200 15120 ) N ;
    - u_fan_4 sg13g2_nand2_1 + PLACED ( 129600 15120 ) N ;
    - tie_fan sg13g2_tielo + PLACED ( 124800 18900 ) FS ;
    - tie_far sg13g2_tiehi + PLACED ( 150240 18900 ) FS ;
    - u_far sg13g2_nand2_1 + PLACED ( 250080 15120 ) N ;
    - tie_port sg13g2_tielo + PLACED ( 300000 18900 ) FS ;
    - u_port_load sg13g2_nand2_1 + PLACED ( 300480 15120 ) N ;
    - tie_const sg13g2_tiehi + PLACED ( 320160 18900 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET spare_a_q + DIRECTION OUTPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION OUTPUT + USE SIGNAL ;
    - const_hi + NET const_hi + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 12 ;
    - tie_a_lo_0 ( tie_a_lo_0 L_LO ) ( spare_a_inv_0 A ) ( spare_a_inv_1 A ) ( spare_a_nand_0 A ) ( spare_a_nand_0 B )
      ( spare_a_nand_1 A ) ( spare_a_nand_1 B ) ( spare_a_nor_0 A ) ( spare_a_nor_0 B ) + USE SIGNAL ;
    - tie_a_lo_1 ( tie_a_lo_1 L_LO ) ( spare_a_nor_1 A ) ( spare_a_nor_1 B ) ( spare_a_mux A0 ) ( spare_a_mux A1 )
      ( spare_a_mux S ) ( spare_a_xor A ) ( spare_a_xor B ) ( spare_a_aoi A1 ) + USE SIGNAL ;
    - tie_a_lo_2 ( tie_a_lo_2 L_LO ) ( spare_a_aoi A2 ) ( spare_a_aoi B1 ) ( spare_a_oai A1 ) ( spare_a_oai A2 )
      ( spare_a_buf A ) ( spare_a_flop D ) ( spare_a_flop RESET_B ) + USE SIGNAL ;
    - tie_a_hi ( tie_a_hi L_HI ) ( spare_a_oai B1 ) + USE SIGNAL ;
    - spare_a_x ( spare_a_buf X ) ( u_logic A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( spare_a_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_a_flop SCE ) + USE SIGNAL ;
    - spare_a_q ( spare_a_flop Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - tie_fan ( tie_fan L_LO ) ( u_fan_0 A ) ( u_fan_0 B ) ( u_fan_1 A ) ( u_fan_1 B ) ( u_fan_2 A ) ( u_fan_2 B )
      ( u_fan_3 A ) ( u_fan_3 B ) ( u_fan_4 A ) + USE SIGNAL ;
    - tie_far ( tie_far L_HI ) ( u_far A ) + USE SIGNAL ;
    - test_mode ( tie_port L_LO ) ( PIN test_mode ) ( u_port_load A ) + USE SIGNAL ;
    - const_hi ( tie_const L_HI ) ( PIN const_hi ) + USE SIGNAL ;
END NETS
END DESIGN
