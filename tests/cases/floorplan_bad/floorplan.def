VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adrastea_mif ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400000 0 ) ( 1400000 600000 ) ( 900000 600000 ) ( 900000 1000000 ) ( 0 1000000 ) ;
COMPONENTS 9 ;
    - u_sw0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 50400 102060 ) FS ;
    - u_sw1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 50400 321300 ) N ;
    - u_rrb0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 100320 600000 ) E ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 60000 240660 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 1000320 49140 ) N ;
    - flop_c sg13g2_sdfrbpq_1 + PLACED ( 1100160 49140 ) N ;
    - flop_d sg13g2_dfrbpq_1 + PLACED ( 1200000 49140 ) N ;
    - u_sync.stage1_reg sg13g2_sdfrbpq_1 + PLACED ( 1300320 49140 ) N ;
    - buf_0 sg13g2_buf_1 + PLACED ( 1000320 102060 ) N ;
END COMPONENTS
PINS 6 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 899500 700140 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 899500 720300 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 899500 740460 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 899500 760200 ) N ;
    - sdram_cke + NET sdram_cke + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 300090 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1600 -400000 ) ( 1600 400000 )
        + FIXED ( 300000 500000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + ROUTED TopMetal2 3200 + SHAPE STRIPE ( 0 300000 ) ( 1400000 300000 ) + USE POWER ;
END SPECIALNETS
NETS 7 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - q_a ( flop_a Q ) ( buf_0 A ) + USE SIGNAL ;
    - q_buf ( buf_0 X ) ( flop_b SCD ) ( u_sync.stage1_reg D ) + USE SIGNAL ;
    - q_b ( flop_b Q ) ( u_sync.stage1_reg SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync.stage1_reg Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_c SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_c Q ) + USE SIGNAL
      + ROUTED TopMetal2 ( 1100160 60000 ) ( 899500 60000 ) ;
END NETS
END DESIGN
