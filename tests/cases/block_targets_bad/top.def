VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ric_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 230000 ) ;
COMPONENTS 7 ;
    - u_part0 ric_part + FIXED ( 160000 10000 ) N ;
    - u_part1 ric_part + FIXED ( 160000 130000 ) FS ;
    - u_part2 ric_part + FIXED ( 40000 10000 ) FN ;
    - u_part3 ric_part + FIXED ( 40000 115000 ) S ;
    - spine_buffer sg13g2_buf_1 + PLACED ( 80000 100000 ) N ;
    - port_q[0] sg13g2_sdfrbpq_1 + PLACED ( 145000 10000 ) N ;
    - port_q[1] sg13g2_sdfrbpq_1 + PLACED ( 145000 13780 ) FS ;
END COMPONENTS
END DESIGN
