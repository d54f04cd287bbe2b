VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN napier_tsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - u_ram fakeram7_64x256 + FIXED ( 10000 10000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) FS ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - u_b NAND2xp7_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_c BUFx2_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - u_d AO22x1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - u_e INVx1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - u_f NOR2xp33_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - u_g BUFx2_ASAP7_75t_R + PLACED ( 1620 270 ) FS ;
    - u_h SDFHx1_ASAP7_75t_L + PLACED ( 2160 270 ) FS ;
    - u_i SDFHx1_ASAP7_75t_L + PLACED ( 2700 270 ) FS ;
    - u_j ICGx1_ASAP7_75t_L + PLACED ( 3240 270 ) FS ;
END COMPONENTS
END DESIGN
