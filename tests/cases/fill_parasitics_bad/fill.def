FILLS 2 ;
    - LAYER Metal2 RECT ( 1000 1000 ) ( 6000 3000 ) ;
    - LAYER Metal2 RECT ( 1000 5000 ) ( 6000 ) ;
END FILLS
