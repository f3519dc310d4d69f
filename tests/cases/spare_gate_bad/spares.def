VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_gate ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 194880 18900 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 7560 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 960 11340 N DO 400 BY 1 STEP 480 0 ;
COMPONENTS 21 ;
    - spare_01_inv_0 sg13g2_inv_2 + FIXED ( 20160 3780 ) N ;
    - spare_01_inv_1 sg13g2_inv_2 + FIXED ( 22080 3780 ) N ;
    - spare_01_nand2_0 sg13g2_nand2_2 + FIXED ( 24000 3780 ) N ;
    - spare_01_nand2_1 sg13g2_nand2_2 + FIXED ( 26880 3780 ) N ;
    - spare_01_nor2_0 sg13g2_nor2_2 + FIXED ( 29760 3780 ) N ;
    - spare_01_nor2_1 sg13g2_nor2_2 + FIXED ( 32640 3780 ) N ;
    - spare_01_mux2_0 sg13g2_mux2_2 + FIXED ( 35520 3780 ) N ;
    - spare_01_xor2_0 sg13g2_xor2_1 + FIXED ( 40800 3780 ) N ;
    - spare_01_a21oi_0 sg13g2_a21oi_2 + FIXED ( 44640 3780 ) N ;
    - spare_01_o21ai_0 sg13g2_o21ai_1 + FIXED ( 48480 3780 ) N ;
    - spare_01_buf_0 sg13g2_buf_4 + FIXED ( 50880 3780 ) N ;
    - spare_01_sdfrbpq_0 sg13g2_sdfrbpq_1 + FIXED ( 20160 7560 ) FS ;
    - tie_lo_0 sg13g2_tielo + PLACED ( 38400 7560 ) FS ;
    - tie_lo_1 sg13g2_tielo + PLACED ( 43200 7560 ) FS ;
    - tie_lo_2 sg13g2_tielo + PLACED ( 48000 7560 ) FS ;
    - tie_hi_0 sg13g2_tiehi + PLACED ( 52800 7560 ) FS ;
    - tie_hi_1 sg13g2_tiehi + PLACED ( 180000 7560 ) FS ;
    - spare_clock_gate sg13g2_slgcp_1 + PLACED ( 170400 7560 ) FS ;
    - clk_root_buffer sg13g2_buf_16 + FIXED ( 150720 11340 ) N ;
    - u_load sg13g2_nand2_1 + PLACED ( 184800 7560 ) FS ;
    - u_spare sg13g2_inv_1 + PLACED ( 60000 3780 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 9450 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in0 + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out0 + DIRECTION OUTPUT + USE SIGNAL ;
    - probe + NET probe + DIRECTION OUTPUT + USE SIGNAL ;
    - probe_n + NET probe_n + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - tie_lo_0 ( tie_lo_0 L_LO ) ( spare_01_inv_0 A ) ( spare_01_inv_1 A ) ( spare_01_nor2_0 A ) ( spare_01_nor2_0 B )
      ( spare_01_nand2_0 A ) ( spare_01_nand2_0 B ) ( spare_01_nand2_1 A ) ( spare_01_nand2_1 B ) + USE SIGNAL ;
    - tie_lo_1 ( tie_lo_1 L_LO ) ( spare_01_nor2_1 A ) ( spare_01_nor2_1 B ) ( spare_01_mux2_0 A0 ) ( spare_01_mux2_0 A1 )
      ( spare_01_mux2_0 S ) ( spare_01_xor2_0 A ) ( spare_01_xor2_0 B ) ( spare_01_a21oi_0 A1 ) + USE SIGNAL ;
    - tie_lo_2 ( tie_lo_2 L_LO ) ( spare_01_a21oi_0 A2 ) ( spare_01_a21oi_0 B1 ) ( spare_01_o21ai_0 A1 ) ( spare_01_o21ai_0 A2 )
      ( spare_01_o21ai_0 B1 ) ( spare_01_buf_0 A ) ( spare_01_sdfrbpq_0 D ) + USE SIGNAL ;
    - tie_hi_0 ( tie_hi_0 L_HI ) ( spare_01_sdfrbpq_0 RESET_B ) + USE SIGNAL ;
    - tie_hi_1 ( tie_hi_1 L_HI ) ( spare_clock_gate GATE ) + USE SIGNAL ;
    - clk ( PIN clk ) ( spare_01_sdfrbpq_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_01_sdfrbpq_0 SCE ) ( u_spare A ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( spare_clock_gate SCE ) ( u_load B ) + USE SIGNAL ;
    - spare_gated_clock ( spare_clock_gate GCLK ) ( u_load A ) + USE CLOCK ;
    - probe ( u_load Y ) ( PIN probe ) + USE SIGNAL ;
    - probe_n ( u_spare Y ) ( PIN probe_n ) + USE SIGNAL ;
    - scan_in0 ( PIN scan_in[0] ) ( spare_01_sdfrbpq_0 SCD ) + USE SIGNAL ;
    - scan_out0 ( spare_01_sdfrbpq_0 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
