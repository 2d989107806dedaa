VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2311680 1659420 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4774 BY 1 STEP 480 0 ;
ROW ROW_432 CoreSite 10080 1644300 FS DO 4774 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_bank_3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 10080 1452960 ) FS ;
    - u_bank_2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 20080 1151620 ) N ;
END COMPONENTS
PINS 2 ;
    - sym_clk + NET sym_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 400000 ) N ;
    - dfr_valid + NET dfr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1000000 360 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
