VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frx_x2 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2646720 1897560 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 5472 BY 1 STEP 480 0 ;
ROW ROW_495 CoreSite 10080 1882440 FS DO 5472 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_frx.u_bank_3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 10080 1694880 ) FS ;
    - u_frx.u_bank_0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 10080 709520 ) FS ;
END COMPONENTS
PINS 3 ;
    - sym_clk + NET sym_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 80000 ) N ;
    - sym_iq[39] + NET sym_iq[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1000000 ) N ;
    - ldpc_llr_valid + NET ldpc_llr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2000000 1897200 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
