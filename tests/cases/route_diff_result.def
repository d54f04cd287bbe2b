VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN napier_tsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
ROW ROW_1 asap7sc7p5t 540 540 N DO 60 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - spare_nand NAND2xp5_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - u_first/data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - inv_a INVx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - tie_low TIELOx1_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_fast + NET clk_fast + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 2160 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 3780 540 ) ;
END SPECIALNETS
NETS 4 ;
    - first_q ( u_first/data_q\[0\]$_DFF_P_ QN ) ( inv_a A ) + USE SIGNAL
      + ROUTED M2 ( 1863 693 ) ( 2781 * )
      NEW M1 ( 1863 693 ) VIA12
      NEW M1 ( 2781 693 ) VIA12 ;
    - tie_net ( tie_low L ) ( spare_nand B ) + USE SIGNAL
      + ROUTED M2 ( 729 765 ) ( 3321 * )
      NEW M1 ( 729 765 ) VIA12
      NEW M1 ( 3321 765 ) VIA12 ;
    - inv_y ( inv_a Y ) ( spare_nand A ) + USE SIGNAL
      + ROUTED M3 ( 621 837 ) ( * 909 )
      NEW M2 ( 621 909 ) ( 2862 * )
      NEW M1 ( 2862 621 ) ( * 909 )
      NEW M2 ( 621 837 ) VIA23
      NEW M2 ( 621 909 ) VIA23
      NEW M1 ( 621 837 ) VIA12
      NEW M1 ( 2862 909 ) VIA12 ;
    - clk_fast ( PIN clk_fast ) ( u_first/data_q\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M4 ( 2160 12 ) ( * 600 )
      NEW M3 ( 2160 600 ) VIA34 ;
END NETS
END DESIGN
