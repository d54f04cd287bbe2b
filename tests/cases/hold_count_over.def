VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN napier_tsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 7 ;
    - u_first/data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_first/data_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_first/data_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 1080 ) N ;
    - hold2 HB2xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING
      + PLACED ( 4500 1080 ) N ;
    - hold4 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_fast + NET clk_fast + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - first_qn_0 ( u_first/data_q\[0\]$_DFF_P_ QN ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1300 ) ( 2100 * )
      NEW M1 ( 2100 1300 ) VIA12 ;
    - hold_net1 ( hold1 Y ) ( u_first/data_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - first_qn_1 ( u_first/data_q\[1\]$_DFF_P_ QN ) ( hold2 A ) ( hold4 A ) + USE SIGNAL ;
    - hold_net2 ( hold2 Y ) ( hold3 A ) + USE SIGNAL ;
    - hold_net3 ( hold3 Y ) ( u_first/data_q\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - hold_net4 ( hold4 Y ) ( u_first/data_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - clk_fast ( PIN clk_fast ) ( u_first/data_q\[0\]$_DFF_P_ CLK ) ( u_first/data_q\[1\]$_DFF_P_ CLK )
      ( u_first/data_q\[2\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
