VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN napier_tsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
ROW ROW_1 asap7sc7p5t 540 540 N DO 60 BY 1 STEP 54 0 ;
TRACKS X 9 DO 120 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 75 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 75 STEP 36 LAYER M2 ;
TRACKS X 9 DO 120 STEP 36 LAYER M2 ;
TRACKS X 9 DO 120 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 75 STEP 36 LAYER M3 ;
TRACKS Y 12 DO 56 STEP 48 LAYER M4 ;
TRACKS X 12 DO 90 STEP 48 LAYER M4 ;
TRACKS X 12 DO 90 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 56 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 42 STEP 64 LAYER M6 ;
TRACKS X 16 DO 67 STEP 64 LAYER M6 ;
TRACKS X 16 DO 67 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 42 STEP 64 LAYER M7 ;
COMPONENTS 3 ;
    - spare_nand NAND2xp5_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - inv_a INVx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - tie_low TIELOx1_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
END COMPONENTS
NETS 3 ;
    - tie_net ( tie_low L ) ( spare_nand B ) + USE SIGNAL
      + ROUTED M3 ( 1737 1557 ) ( * 2133 ) ;
    - inv_y ( inv_a Y ) ( spare_nand A ) + USE SIGNAL
      + ROUTED M3 ( 1737 1845 ) ( * 2421 ) ;
    - inv_a_in ( inv_a A ) ( spare_nand Y ) + USE SIGNAL ;
END NETS
END DESIGN
