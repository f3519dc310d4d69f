VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ric_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 49920 26460 ) ;
ROW ROW_0 CoreSite 960 3780 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 7560 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 960 11340 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 960 15120 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 960 18900 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - data_q[0] sg13g2_sdfrbpq_1 + PLACED ( 960 3780 ) FS ;
    - data_q[1] sg13g2_sdfrbpq_1 + PLACED ( 960 7560 ) N ;
    - data_q[2] sg13g2_sdfrbpq_1 + PLACED ( 960 11340 ) FS ;
    - data_q[3] sg13g2_sdfrbpq_1 + PLACED ( 960 15120 ) N ;
END COMPONENTS
END DESIGN
