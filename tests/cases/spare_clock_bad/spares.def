VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 194880 18900 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 7560 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 960 11340 N DO 400 BY 1 STEP 480 0 ;
COMPONENTS 36 ;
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
    - tie_lo_01_0 sg13g2_tielo + PLACED ( 38400 7560 ) FS ;
    - tie_lo_01_1 sg13g2_tielo + PLACED ( 43200 7560 ) FS ;
    - tie_lo_01_2 sg13g2_tielo + PLACED ( 48000 7560 ) FS ;
    - tie_hi_01 sg13g2_tiehi + PLACED ( 52800 7560 ) FS ;
    - spare_02_inv_0 sg13g2_inv_2 + FIXED ( 100800 3780 ) N ;
    - spare_02_inv_1 sg13g2_inv_2 + FIXED ( 102720 3780 ) N ;
    - spare_02_nand2_0 sg13g2_nand2_2 + FIXED ( 104640 3780 ) N ;
    - spare_02_nand2_1 sg13g2_nand2_2 + FIXED ( 107520 3780 ) N ;
    - spare_02_nor2_0 sg13g2_nor2_2 + FIXED ( 110400 3780 ) N ;
    - spare_02_nor2_1 sg13g2_nor2_2 + FIXED ( 113280 3780 ) N ;
    - spare_02_mux2_0 sg13g2_mux2_2 + FIXED ( 116160 3780 ) N ;
    - spare_02_xor2_0 sg13g2_xor2_1 + FIXED ( 121440 3780 ) N ;
    - spare_02_a21oi_0 sg13g2_a21oi_2 + FIXED ( 125280 3780 ) N ;
    - spare_02_o21ai_0 sg13g2_o21ai_1 + FIXED ( 129120 3780 ) N ;
    - spare_02_buf_0 sg13g2_buf_4 + FIXED ( 131520 3780 ) N ;
    - spare_02_sdfrbpq_0 sg13g2_sdfrbpq_1 + FIXED ( 100800 7560 ) FS ;
    - tie_lo_02_0 sg13g2_tielo + PLACED ( 119040 7560 ) FS ;
    - tie_lo_02_1 sg13g2_tielo + PLACED ( 123840 7560 ) FS ;
    - tie_lo_02_2 sg13g2_tielo + PLACED ( 128640 7560 ) FS ;
    - tie_hi_02 sg13g2_tiehi + PLACED ( 133440 7560 ) FS ;
    - u_stray sg13g2_buf_1 + PLACED ( 60000 11340 ) N ;
    - u_clock_inv sg13g2_inv_4 + PLACED ( 100000 11340 ) N ;
    - u_clock_buf sg13g2_buf_8 + PLACED ( 140000 11340 ) N ;
    - u_load sg13g2_sdfrbpq_1 + PLACED ( 170000 7560 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - strobe + NET strobe + DIRECTION INPUT + USE SIGNAL ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET reset_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in0 + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out0 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 20 ;
    - tie_lo_01_0 ( tie_lo_01_0 L_LO ) ( spare_01_inv_0 A ) ( spare_01_inv_1 A ) ( spare_01_nor2_0 A ) ( spare_01_nor2_0 B )
      ( spare_01_nand2_0 A ) ( spare_01_nand2_0 B ) ( spare_01_nand2_1 A ) ( spare_01_nand2_1 B ) + USE SIGNAL ;
    - tie_lo_01_1 ( tie_lo_01_1 L_LO ) ( spare_01_nor2_1 A ) ( spare_01_nor2_1 B ) ( spare_01_mux2_0 A0 ) ( spare_01_mux2_0 A1 )
      ( spare_01_mux2_0 S ) ( spare_01_xor2_0 A ) ( spare_01_xor2_0 B ) ( spare_01_a21oi_0 A1 ) + USE SIGNAL ;
    - tie_lo_01_2 ( tie_lo_01_2 L_LO ) ( spare_01_a21oi_0 A2 ) ( spare_01_a21oi_0 B1 ) ( spare_01_o21ai_0 A1 ) ( spare_01_o21ai_0 A2 )
      ( spare_01_o21ai_0 B1 ) ( spare_01_buf_0 A ) ( spare_01_sdfrbpq_0 D ) + USE SIGNAL ;
    - tie_hi_01 ( tie_hi_01 L_HI ) ( spare_01_sdfrbpq_0 RESET_B ) + USE SIGNAL ;
    - tie_lo_02_0 ( tie_lo_02_0 L_LO ) ( spare_02_inv_0 A ) ( spare_02_inv_1 A ) ( spare_02_nor2_0 A ) ( spare_02_nor2_0 B )
      ( spare_02_nand2_0 A ) ( spare_02_nand2_0 B ) ( spare_02_nand2_1 A ) ( spare_02_nand2_1 B ) + USE SIGNAL ;
    - tie_lo_02_1 ( tie_lo_02_1 L_LO ) ( spare_02_nor2_1 A ) ( spare_02_nor2_1 B ) ( spare_02_mux2_0 A0 ) ( spare_02_mux2_0 A1 )
      ( spare_02_mux2_0 S ) ( spare_02_xor2_0 A ) ( spare_02_xor2_0 B ) ( spare_02_a21oi_0 A1 ) + USE SIGNAL ;
    - tie_lo_02_2 ( tie_lo_02_2 L_LO ) ( spare_02_a21oi_0 A2 ) ( spare_02_a21oi_0 B1 ) ( spare_02_o21ai_0 A1 ) ( spare_02_o21ai_0 A2 )
      ( spare_02_o21ai_0 B1 ) ( spare_02_buf_0 A ) ( spare_02_sdfrbpq_0 D ) + USE SIGNAL ;
    - tie_hi_02 ( tie_hi_02 L_HI ) ( spare_02_sdfrbpq_0 RESET_B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_clock_inv A ) ( u_clock_buf A ) + USE CLOCK ;
    - clk_buffered ( u_clock_buf X ) ( u_load CLK ) + USE CLOCK ;
    - clk_inverted ( u_clock_inv Y ) ( spare_02_sdfrbpq_0 CLK ) + USE CLOCK ;
    - strobe ( PIN strobe ) ( u_stray A ) + USE SIGNAL ;
    - stray_clock ( u_stray X ) ( spare_01_sdfrbpq_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_01_sdfrbpq_0 SCE ) ( spare_02_sdfrbpq_0 SCE ) ( u_load SCE ) + USE SIGNAL ;
    - scan_in0 ( PIN scan_in[0] ) ( spare_01_sdfrbpq_0 SCD ) + USE SIGNAL ;
    - chain_1 ( spare_01_sdfrbpq_0 Q ) ( spare_02_sdfrbpq_0 SCD ) + USE SIGNAL ;
    - chain_2 ( spare_02_sdfrbpq_0 Q ) ( u_load SCD ) + USE SIGNAL ;
    - scan_out0 ( u_load Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - data ( PIN data ) ( u_load D ) + USE SIGNAL ;
    - reset_n ( PIN rst_n ) ( u_load RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
