VERSION 5.8 ;
DESIGN bump_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Pad ( -8000 -8000 ) ( 8000 8000 )
        + FIXED ( 10000 10000 ) N
      + PORT
        + LAYER Pad ( -8000 -8000 ) ( 8000 8000 )
        + FIXED ( 50000 50000 ) N ;
END PINS
END DESIGN
