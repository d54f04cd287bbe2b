VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN napier_tsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_source BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_routed BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_open BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - routed_net ( u_source Y ) ( u_routed A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1200 ) ( 3100 * ) ;
    - open_net ( u_routed Y ) ( u_open A ) + USE SIGNAL ;
END NETS
END DESIGN
