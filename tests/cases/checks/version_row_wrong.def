VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2475840 1776600 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 5116 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 86940 N DO 5116 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 90720 FS DO 5116 BY 1 STEP 480 0 ;
COMPONENTS 24 ;
    - u_regs.u_version.g_bit\[0\].u_high sg13g2_tiehi + FIXED ( 1390560 86940 ) N ;
    - u_regs.u_version.g_bit\[0\].u_low sg13g2_tielo + FIXED ( 1392480 86940 ) N ;
    - u_regs.u_version.g_bit\[1\].u_high sg13g2_tiehi + FIXED ( 1394400 86940 ) N ;
    - u_regs.u_version.g_bit\[1\].u_low sg13g2_tielo + FIXED ( 1396320 86940 ) N ;
    - u_regs.u_version.g_bit\[2\].u_high sg13g2_tiehi + FIXED ( 1398240 86940 ) N ;
    - u_regs.u_version.g_bit\[2\].u_low sg13g2_tielo + FIXED ( 1400160 86940 ) N ;
    - u_regs.u_version.g_bit\[3\].u_high sg13g2_tiehi + FIXED ( 1402080 86940 ) N ;
    - u_regs.u_version.g_bit\[3\].u_low sg13g2_tielo + FIXED ( 1404000 86940 ) N ;
    - u_regs.u_version.g_bit\[4\].u_high sg13g2_tiehi + FIXED ( 1405920 86940 ) N ;
    - u_regs.u_version.g_bit\[4\].u_low sg13g2_tielo + FIXED ( 1407840 86940 ) N ;
    - u_regs.u_version.g_bit\[5\].u_high sg13g2_tiehi + FIXED ( 1409760 86940 ) N ;
    - u_regs.u_version.g_bit\[5\].u_low sg13g2_tielo + FIXED ( 1421280 86940 ) N ;
    - u_regs.u_version.g_bit\[6\].u_high sg13g2_tiehi + FIXED ( 1413600 86940 ) N ;
    - u_regs.u_version.g_bit\[6\].u_low sg13g2_tielo + FIXED ( 1415520 86940 ) N ;
    - u_regs.u_version.g_bit\[7\].u_high sg13g2_tiehi + FIXED ( 1417440 86940 ) N ;
    - u_regs.u_version.g_bit\[7\].u_low sg13g2_tielo + FIXED ( 1419360 86940 ) N ;
    - id_read_0 sg13g2_a22oi_1 + PLACED ( 1390560 90720 ) FS ;
    - id_read_1 sg13g2_a22oi_1 + PLACED ( 1396320 90720 ) FS ;
    - id_read_2 sg13g2_a22oi_1 + PLACED ( 1402080 90720 ) FS ;
    - id_read_3 sg13g2_a22oi_1 + PLACED ( 1407840 90720 ) FS ;
    - id_read_4 sg13g2_a22oi_1 + PLACED ( 1413600 90720 ) FS ;
    - id_read_5 sg13g2_a22oi_1 + PLACED ( 1419360 90720 ) FS ;
    - id_read_6 sg13g2_a22oi_1 + PLACED ( 1425120 90720 ) FS ;
    - id_read_7 sg13g2_a22oi_1 + PLACED ( 1430880 90720 ) FS ;
END COMPONENTS
NETS 16 ;
    - u_regs.u_version.g_bit\[0\].high ( u_regs.u_version.g_bit\[0\].u_high L_HI ) + USE SIGNAL ;
    - u_regs.u_version.g_bit\[0\].low ( u_regs.u_version.g_bit\[0\].u_low L_LO ) ( id_read_0 A2 ) + USE SIGNAL ;
    - u_regs.u_version.g_bit\[1\].high ( u_regs.u_version.g_bit\[1\].u_high L_HI ) + USE SIGNAL ;
    - u_regs.u_version.g_bit\[1\].low ( u_regs.u_version.g_bit\[1\].u_low L_LO ) ( id_read_1 A2 ) + USE SIGNAL ;
    - u_regs.u_version.g_bit\[2\].high ( u_regs.u_version.g_bit\[2\].u_high L_HI ) + USE SIGNAL ;
    - u_regs.u_version.g_bit\[2\].low ( u_regs.u_version.g_bit\[2\].u_low L_LO ) ( id_read_2 A2 ) + USE SIGNAL ;
    - u_regs.u_version.g_bit\[3\].high ( u_regs.u_version.g_bit\[3\].u_high L_HI ) + USE SIGNAL ;
    - u_regs.u_version.g_bit\[3\].low ( u_regs.u_version.g_bit\[3\].u_low L_LO ) ( id_read_3 A2 ) + USE SIGNAL ;
    - u_regs.u_version.g_bit\[4\].high ( u_regs.u_version.g_bit\[4\].u_high L_HI ) + USE SIGNAL ;
    - u_regs.u_version.g_bit\[4\].low ( u_regs.u_version.g_bit\[4\].u_low L_LO ) ( id_read_4 A2 ) + USE SIGNAL ;
    - u_regs.u_version.g_bit\[5\].high ( u_regs.u_version.g_bit\[5\].u_high L_HI ) + USE SIGNAL ;
    - u_regs.u_version.g_bit\[5\].low ( u_regs.u_version.g_bit\[5\].u_low L_LO ) ( id_read_5 A2 ) + USE SIGNAL ;
    - u_regs.u_version.g_bit\[6\].high ( u_regs.u_version.g_bit\[6\].u_high L_HI ) + USE SIGNAL ;
    - u_regs.u_version.g_bit\[6\].low ( u_regs.u_version.g_bit\[6\].u_low L_LO ) ( id_read_6 A2 ) + USE SIGNAL ;
    - u_regs.u_version.g_bit\[7\].high ( u_regs.u_version.g_bit\[7\].u_high L_HI ) + USE SIGNAL ;
    - u_regs.u_version.g_bit\[7\].low ( u_regs.u_version.g_bit\[7\].u_low L_LO ) ( id_read_7 A2 ) + USE SIGNAL ;
END NETS
END DESIGN
