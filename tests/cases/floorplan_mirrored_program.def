VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN napier_tsq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 233280 228960 ) ;
ROW ROW_1_1 asap7sc7p5t 4320 4590 FS DO 241 BY 1 STEP 54 0 ;
ROW ROW_815_2 asap7sc7p5t 179550 224370 FS DO 279 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - g_seq\[0\].u_seq\/u_program\/u_ram fakeram7_64x256 + FIXED ( 145180 177840 ) FN ;
    - g_seq\[1\].u_seq\/u_program\/u_ram fakeram7_64x256 + FIXED ( 195710 177840 ) N ;
    - g_seq\[2\].u_seq\/u_program\/u_ram fakeram7_64x256 + FIXED ( 145180 131040 ) N ;
    - g_seq\[3\].u_seq\/u_program\/u_ram fakeram7_64x256 + FIXED ( 195710 131040 ) N ;
    - u_capture\/g_bank\[0\].g_macro\[0\].u_mem\/u_ram fakeram_256x64 + FIXED ( 18440 4320 ) FN ;
    - u_capture\/g_bank\[0\].g_macro\[1\].u_mem\/u_ram fakeram_256x64 + FIXED ( 48120 4320 ) N ;
    - u_capture\/g_bank\[0\].g_macro\[2\].u_mem\/u_ram fakeram_256x64 + FIXED ( 64840 4320 ) FN ;
    - u_capture\/g_bank\[0\].g_macro\[3\].u_mem\/u_ram fakeram_256x64 + FIXED ( 94520 4320 ) N ;
    - u_capture\/g_bank\[1\].g_macro\[0\].u_mem\/u_ram fakeram_256x64 + FIXED ( 122040 4320 ) FN ;
    - u_capture\/g_bank\[1\].g_macro\[1\].u_mem\/u_ram fakeram_256x64 + FIXED ( 151720 4320 ) N ;
    - u_capture\/g_bank\[1\].g_macro\[2\].u_mem\/u_ram fakeram_256x64 + FIXED ( 168440 4320 ) FN ;
    - u_capture\/g_bank\[1\].g_macro\[3\].u_mem\/u_ram fakeram_256x64 + FIXED ( 198120 4320 ) N ;
    - u_capture\/g_bank\[2\].g_macro\[0\].u_mem\/u_ram fakeram_256x64 + FIXED ( 18440 46320 ) FN ;
    - u_capture\/g_bank\[2\].g_macro\[1\].u_mem\/u_ram fakeram_256x64 + FIXED ( 48120 46320 ) N ;
    - u_capture\/g_bank\[2\].g_macro\[2\].u_mem\/u_ram fakeram_256x64 + FIXED ( 64840 46320 ) FN ;
    - u_capture\/g_bank\[2\].g_macro\[3\].u_mem\/u_ram fakeram_256x64 + FIXED ( 94520 46320 ) N ;
    - u_capture\/g_bank\[3\].g_macro\[0\].u_mem\/u_ram fakeram_256x64 + FIXED ( 122040 46320 ) FN ;
    - u_capture\/g_bank\[3\].g_macro\[1\].u_mem\/u_ram fakeram_256x64 + FIXED ( 151720 46320 ) N ;
    - u_capture\/g_bank\[3\].g_macro\[2\].u_mem\/u_ram fakeram_256x64 + FIXED ( 168440 46320 ) FN ;
    - u_capture\/g_bank\[3\].g_macro\[3\].u_mem\/u_ram fakeram_256x64 + FIXED ( 198120 46320 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_fast + NET clk_fast + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 116652 42 ) N ;
    - link_rx0[0] + NET link_rx0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 233238 2652 ) N ;
    - pkt_clk + NET pkt_clk + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 109740 228918 ) N ;
    - probe_valid + NET probe_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 114492 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 112236 42 ) N ;
    - trig_clk + NET trig_clk + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 142572 228918 ) N ;
END PINS
END DESIGN
