VERSION 5.8 ;
DESIGN feed_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 5000 + SHAPE STRIPE ( 960 15000 ) ( 199040 15000 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 960 75000 ) ( 120000 75000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 5000 + SHAPE STRIPE ( 960 45000 ) ( 199040 45000 ) ;
END SPECIALNETS
END DESIGN
