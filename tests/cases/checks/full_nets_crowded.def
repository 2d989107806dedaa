VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2475840 1776600 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 5116 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 102060 N DO 5116 BY 1 STEP 480 0 ;
COMPONENTS 31 ;
    - spare_0_flop_1 sg13g2_sdfrbpq_1 + FIXED ( 100320 102060 ) N ;
    - spare_0_clkbuf_1 sg13g2_buf_4 + FIXED ( 117120 102060 ) N ;
    - spare_0_wirebuf_1 sg13g2_buf_2 + FIXED ( 120960 102060 ) N ;
    - spare_0_fanoutbuf_1 sg13g2_buf_1 + FIXED ( 123360 102060 ) N ;
    - spare_0_inv_1 sg13g2_inv_1 + FIXED ( 125280 102060 ) N ;
    - spare_0_inv_2 sg13g2_inv_1 + FIXED ( 126720 102060 ) N ;
    - spare_0_nand2_1 sg13g2_nand2_1 + FIXED ( 128160 102060 ) N ;
    - spare_0_nand2_2 sg13g2_nand2_1 + FIXED ( 130080 102060 ) N ;
    - spare_0_nor2_1 sg13g2_nor2_1 + FIXED ( 132000 102060 ) N ;
    - spare_0_nor2_2 sg13g2_nor2_1 + FIXED ( 133920 102060 ) N ;
    - spare_0_aoi21_1 sg13g2_a21oi_1 + FIXED ( 135840 102060 ) N ;
    - spare_0_oai21_1 sg13g2_o21ai_1 + FIXED ( 138240 102060 ) N ;
    - spare_0_mux2_1 sg13g2_mux2_1 + FIXED ( 140640 102060 ) N ;
    - spare_0_xor2_1 sg13g2_xor2_1 + FIXED ( 145440 102060 ) N ;
    - spare_0_delay_1 sg13g2_dlygate4sd3_1 + FIXED ( 158400 102060 ) N ;
    - spare_0_diode_1 sg13g2_antennanp + FIXED ( 149280 102060 ) N ;
    - spare_0_diode_2 sg13g2_antennanp + FIXED ( 150720 102060 ) N ;
    - spare_0_tielo_1 sg13g2_tielo + FIXED ( 152160 102060 ) N ;
    - spare_0_tiehi_1 sg13g2_tiehi + FIXED ( 154080 102060 ) N ;
    - spare_0_tielo_2 sg13g2_tielo + FIXED ( 156000 102060 ) N ;
    - spare_0_tielo_3 sg13g2_tielo + FIXED ( 166080 102060 ) N ;
    - reset_leaf sg13g2_buf_2 + PLACED ( 100320 11340 ) N ;
    - scan_leaf sg13g2_buf_2 + PLACED ( 110400 11340 ) N ;
    - register_0 sg13g2_sdfrbpq_1 + PLACED ( 120000 11340 ) N ;
    - register_1 sg13g2_sdfrbpq_1 + PLACED ( 140160 11340 ) N ;
    - register_2 sg13g2_sdfrbpq_1 + PLACED ( 160320 11340 ) N ;
    - register_3 sg13g2_sdfrbpq_1 + PLACED ( 180480 11340 ) N ;
    - register_4 sg13g2_sdfrbpq_1 + PLACED ( 200640 11340 ) N ;
    - register_5 sg13g2_sdfrbpq_1 + PLACED ( 220800 11340 ) N ;
    - register_6 sg13g2_sdfrbpq_1 + PLACED ( 240960 11340 ) N ;
    - register_7 sg13g2_sdfrbpq_1 + PLACED ( 261120 11340 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 6 ;
    - spare_0_low ( spare_0_tielo_1 L_LO ) ( spare_0_flop_1 CLK ) ( spare_0_flop_1 D ) ( spare_0_flop_1 SCE ) ( spare_0_clkbuf_1 A ) ( spare_0_wirebuf_1 A ) ( spare_0_fanoutbuf_1 A ) ( spare_0_inv_1 A ) ( spare_0_inv_2 A ) + USE SIGNAL ;
    - spare_0_low_2 ( spare_0_tielo_2 L_LO ) ( spare_0_nor2_1 A ) ( spare_0_nor2_1 B ) ( spare_0_nor2_2 A ) ( spare_0_nor2_2 B ) ( spare_0_aoi21_1 B1 ) ( spare_0_oai21_1 A1 ) ( spare_0_oai21_1 A2 ) ( spare_0_mux2_1 A0 ) + USE SIGNAL ;
    - spare_0_low_3 ( spare_0_tielo_3 L_LO ) ( spare_0_mux2_1 A1 ) ( spare_0_mux2_1 S ) ( spare_0_xor2_1 A ) ( spare_0_xor2_1 B ) ( spare_0_delay_1 A ) ( spare_0_diode_1 A ) ( spare_0_diode_2 A ) + USE SIGNAL ;
    - spare_0_high ( spare_0_tiehi_1 L_HI ) ( spare_0_flop_1 RESET_B ) ( spare_0_nand2_1 A ) ( spare_0_nand2_1 B ) ( spare_0_nand2_2 A ) ( spare_0_nand2_2 B ) ( spare_0_aoi21_1 A1 ) ( spare_0_aoi21_1 A2 ) ( spare_0_oai21_1 B1 ) + USE SIGNAL ;
    - reset_full ( reset_leaf X ) ( register_0 RESET_B ) ( register_1 RESET_B ) ( register_2 RESET_B ) ( register_3 RESET_B ) ( register_4 RESET_B ) ( register_5 RESET_B ) ( register_6 RESET_B ) ( register_7 RESET_B ) + USE SIGNAL ;
    - scan_enable_full ( scan_leaf X ) ( register_0 SCE ) ( register_1 SCE ) ( register_2 SCE ) ( register_3 SCE ) ( register_4 SCE ) ( register_5 SCE ) ( register_6 SCE ) ( register_7 SCE ) + USE SIGNAL ;
END NETS
END DESIGN
