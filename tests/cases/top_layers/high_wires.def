VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN high_wires ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 29820 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -900 -900 ) ( 900 900 )
        + PLACED ( 30000 59000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2000 -2000 ) ( 2000 2000 )
        + PLACED ( 30000 30000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 30000 2000 ) ( 30000 58000 ) ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) + USE SIGNAL
      + ROUTED Metal3 ( 360 29820 ) ( 20000 * )
      NEW TopMetal1 ( 20000 29820 ) ( 40000 * ) ;
    - y ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
