VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ric_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1675200 1625400 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 3486 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 1617840 FS DO 3486 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 790560 800100 N DO 20 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_sram_nw RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 960 994920 ) N + HALO 0 12000 5000 0 ;
    - u_sram_ne RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 889760 994920 ) FN + HALO 0 12000 5000 0 ;
    - u_sram_sw RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 960 3780 ) FS + HALO 0 12000 5000 0 ;
    - u_sram_se RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 889760 3780 ) N ;
    - u_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 800160 812700 ) N ;
    - u_flop_1 sg13g2_dfrbpq_1 + PLACED ( 820320 812700 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 812700 ) N ;
    - sp_in_valid + NET sp_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 100800 ) N ;
    - ch_in_valid + NET ch_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 800160 1625040 ) N ;
    - ch_out_valid + NET ch_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 850080 1625040 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 800100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 820260 ) N ;
END PINS
BLOCKAGES 3 ;
    - PLACEMENT RECT ( 960 982920 ) ( 790440 1621620 ) ;
    - PLACEMENT RECT ( 884760 982920 ) ( 1674240 1621620 ) ;
    - PLACEMENT RECT ( 960 3780 ) ( 790440 642480 ) ;
END BLOCKAGES
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_0 SCD ) + USE SIGNAL ;
    - flop_0_q ( u_flop_0 Q ) ( u_flop_1 D ) + USE SIGNAL ;
END NETS
END DESIGN
