# Deliberate fault for the TopMetal2 spacing check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 20000 ) ( 220000 20000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 20000 65000 ) ( 220000 65000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 20000 102000 ) ( 220000 102000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 20000 135000 ) ( 50000 135000 )
      NEW TopMetal2 12000 + SHAPE STRIPE ( 306000 10000 ) ( 306000 190000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 20000 32000 ) ( 220000 32000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 20000 80000 ) ( 220000 80000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 20000 109000 ) ( 220000 109000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 20000 148000 ) ( 50000 148000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 318000 10000 ) ( 318000 190000 ) ;
END SPECIALNETS
END DESIGN
