# Hand-written DEF of a block with one TopMetal2 wire on VDD
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -1100 ) ( 1100 1100 )
        + FIXED ( 50000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 ) ;
END SPECIALNETS
END DESIGN
