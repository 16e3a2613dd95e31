VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_fixture ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 1 ;
- fill_0 sg13g2_fill_1 + PLACED ( 50000 10000 ) N ;
END COMPONENTS
PINS 1 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER Metal1 ( -220 -220 ) ( 220 220 )
    + FIXED ( 10000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE STRIPE ( 10000 50000 ) ( 90000 50000 ) ;
END SPECIALNETS
END DESIGN
