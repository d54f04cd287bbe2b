# channels to the edge on M5 for clk_fast and trig_out, none for trig_in
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO handoff_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN handoff_case 0 0 ;
  SIZE 10.000 BY 8.000 ;
  PIN clk_fast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.980 0.000 5.004 0.084 ;
    END
  END clk_fast
  PIN trig_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.020 7.916 4.044 8.000 ;
    END
  END trig_in
  PIN trig_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.988 7.916 6.012 8.000 ;
    END
  END trig_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2.200 1.000 3.800 7.000 ;
      LAYER M8 ;
        RECT 1.000 2.200 9.000 3.800 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 6.200 1.000 7.800 7.000 ;
      LAYER M8 ;
        RECT 1.000 4.700 9.000 6.300 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 10.000 8.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 10.000 8.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 10.000 8.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 10.000 8.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 4.908 8.000 ;
      RECT 4.908 0.156 5.076 8.000 ;
      RECT 5.076 0.000 5.916 8.000 ;
      RECT 5.916 0.000 6.084 7.844 ;
      RECT 6.084 0.000 10.000 8.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 10.000 8.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 10.000 8.000 ;
  END
END handoff_case

END LIBRARY
