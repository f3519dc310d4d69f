VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ric_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
COMPONENTS 9 ;
    - clk_tap_buffer sg13g2_buf_8 + PLACED ( 10000 3780 ) N ;
    - u_word_gate.u_cell sg13g2_slgcp_1 + PLACED ( 20000 3780 ) N ;
    - word_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 30000 3780 ) N ;
    - word_q\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 30000 7560 ) FS ;
    - valid_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 40000 3780 ) N ;
    - stray_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 40000 7560 ) FS ;
    - _101_ sg13g2_nand2_1 + PLACED ( 50000 3780 ) N ;
    - spare_00_sdfrbpq_0 sg13g2_sdfrbpq_1 + PLACED ( 60000 3780 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + PLACED ( 70000 3780 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clk_tap_buffer A ) + USE CLOCK ;
    - clk_tap ( clk_tap_buffer X ) ( u_word_gate.u_cell CLK ) ( valid_q$_DFF_P_ CLK ) ( spare_00_sdfrbpq_0 CLK )
      ( _101_ A ) + USE CLOCK ;
    - word_clock ( u_word_gate.u_cell GCLK ) ( word_q\[0\]$_DFF_P_ CLK ) ( word_q\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_word_gate.u_cell GATE ) ( _101_ B ) + USE SIGNAL ;
    - stray_clock ( _101_ Y ) ( stray_q$_DFF_P_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
