VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handoff_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -3000 ) ( 800 3000 )
        + FIXED ( 3000 4000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -3000 ) ( 800 3000 )
        + FIXED ( 7000 4000 ) N ;
    - clk_fast + NET clk_fast + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 4992 0 ) N ;
    - trig_in + NET trig_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + FIXED ( 4032 8000 ) N ;
    - trig_out + NET trig_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + FIXED ( 6000 8000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 3000 1000 ) ( 3000 7000 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 3000 ) ( 9000 3000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 7000 1000 ) ( 7000 7000 )
      NEW M8 1600 + SHAPE STRIPE ( 1000 5500 ) ( 9000 5500 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
