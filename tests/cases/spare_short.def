VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 19 ;
    - spare_0_link0_rx_hold TIELOx1_ASAP7_75t_L + PLACED ( 9000 10000 ) N ;
    - spare_0_link0_rx_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 10270 ) N ;
    - spare_0_link0_rx_sdfh_1 SDFHx1_ASAP7_75t_L + PLACED ( 10600 10270 ) N ;
    - spare_0_link0_rx_nand2_0 NAND2xp5_ASAP7_75t_L + PLACED ( 11200 10270 ) N ;
    - spare_0_link0_rx_nor2_0 NOR2xp33_ASAP7_75t_L + PLACED ( 11800 10270 ) N ;
    - spare_0_link0_rx_nor2_1 NOR2xp33_ASAP7_75t_L + PLACED ( 12400 10270 ) N ;
    - spare_0_link0_rx_aoi21_0 AOI21xp5_ASAP7_75t_L + PLACED ( 13000 10270 ) N ;
    - spare_0_link0_rx_oai21_0 OAI21xp5_ASAP7_75t_L + PLACED ( 13600 10270 ) N ;
    - spare_0_link0_rx_xor2_0 XOR2xp5_ASAP7_75t_L + PLACED ( 14200 10270 ) N ;
    - spare_0_link0_rx_xnor2_0 XNOR2xp5_ASAP7_75t_L + PLACED ( 14800 10270 ) N ;
    - spare_0_link0_rx_ao22_0 AO22x1_ASAP7_75t_L + PLACED ( 15400 10270 ) N ;
    - spare_0_link0_rx_inv_0 INVx1_ASAP7_75t_L + PLACED ( 16000 10270 ) N ;
    - spare_0_link0_rx_inv_1 INVx1_ASAP7_75t_L + PLACED ( 16600 10270 ) N ;
    - spare_0_link0_rx_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 17200 10270 ) N ;
    - spare_0_link0_rx_hb_0 HB1xp67_ASAP7_75t_L + PLACED ( 17800 10270 ) N ;
    - spare_0_link0_rx_hb_1 HB1xp67_ASAP7_75t_L + PLACED ( 18400 10270 ) N ;
    - spare_0_link0_rx_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 19000 10270 ) N ;
    - spare_0_link0_rx_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 19600 10270 ) N ;
    - reg_near DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 12000 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_0_link0_rx_low ( spare_0_link0_rx_hold L ) ( spare_0_link0_rx_sdfh_0 CLK ) ( spare_0_link0_rx_sdfh_0 D ) ( spare_0_link0_rx_sdfh_0 SE ) ( spare_0_link0_rx_sdfh_0 SI ) ( spare_0_link0_rx_sdfh_1 CLK ) ( spare_0_link0_rx_sdfh_1 D ) ( spare_0_link0_rx_sdfh_1 SE ) ( spare_0_link0_rx_sdfh_1 SI ) ( spare_0_link0_rx_nand2_0 A ) ( spare_0_link0_rx_nand2_0 B ) ( spare_0_link0_rx_nor2_0 A ) ( spare_0_link0_rx_nor2_0 B ) ( spare_0_link0_rx_aoi21_0 A1 ) ( spare_0_link0_rx_aoi21_0 A2 ) ( spare_0_link0_rx_aoi21_0 B ) ( spare_0_link0_rx_oai21_0 A1 ) ( spare_0_link0_rx_oai21_0 A2 ) ( spare_0_link0_rx_oai21_0 B ) ( spare_0_link0_rx_xor2_0 A ) ( spare_0_link0_rx_xor2_0 B ) ( spare_0_link0_rx_xnor2_0 A ) ( spare_0_link0_rx_xnor2_0 B ) ( spare_0_link0_rx_ao22_0 A1 ) ( spare_0_link0_rx_ao22_0 A2 ) ( spare_0_link0_rx_ao22_0 B1 ) ( spare_0_link0_rx_ao22_0 B2 ) ( spare_0_link0_rx_inv_0 A ) ( spare_0_link0_rx_inv_1 A ) ( spare_0_link0_rx_buf_0 A ) ( spare_0_link0_rx_hb_0 A ) ( spare_0_link0_rx_hb_1 A ) + USE SIGNAL ;
    - fix_a ( spare_0_link0_rx_nor2_1 A ) ( spare_0_link0_rx_nor2_1 B ) + USE SIGNAL ;
    - fix_y ( spare_0_link0_rx_nor2_1 Y ) ( reg_near D ) + USE SIGNAL ;
END NETS
END DESIGN
