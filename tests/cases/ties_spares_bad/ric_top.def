VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ric_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 18900 ) ;
ROW ROW_0 CoreSite 960 7560 N DO 600 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 11340 FS DO 600 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - tie_top sg13g2_tiehi + PLACED ( 960 11340 ) FS ;
    - u_top_flop sg13g2_sdfrbpq_1 + PLACED ( 60000 7560 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_top_flop CLK ) + USE CLOCK ;
    - tie_top ( tie_top L_HI ) ( u_top_flop RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
