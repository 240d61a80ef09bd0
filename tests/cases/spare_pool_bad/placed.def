VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adrastea_mif ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 0 ) ( 900000 181440 ) ( 394080 181440 ) ( 394080 279720 ) ( 0 279720 ) ;
COMPONENTS 19 ;
    - u_sw0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 60000 30240 ) N ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 20160 200340 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 60000 200340 ) N ;
    - flop_c sg13g2_sdfrbpq_1 + PLACED ( 100320 200340 ) N ;
    - spare_g00_tielo sg13g2_tielo + PLACED ( 20160 230580 ) N ;
    - spare_g00_tiehi sg13g2_tiehi + PLACED ( 24960 230580 ) N ;
    - spare_g00_flop sg13g2_sdfrbpq_1 + PLACED ( 30240 230580 ) N ;
    - spare_g00_tielo_a sg13g2_tielo + PLACED ( 45120 230580 ) N ;
    - spare_g00_buf4 sg13g2_buf_4 + PLACED ( 50400 230580 ) N ;
    - spare_g00_delay sg13g2_dlygate4sd3_1 + PLACED ( 60000 230580 ) N ;
    - spare_g01_tielo sg13g2_tielo + PLACED ( 150240 230580 ) N ;
    - spare_g01_tiehi sg13g2_tiehi + PLACED ( 155040 230580 ) N ;
    - spare_g01_flop sg13g2_sdfrbpq_1 + PLACED ( 160320 230580 ) N ;
    - spare_g02_tielo sg13g2_tielo + PLACED ( 250080 230580 ) N ;
    - spare_g02_tiehi sg13g2_tiehi + PLACED ( 254880 230580 ) N ;
    - spare_g02_flop sg13g2_sdfrbpq_1 + PLACED ( 260160 230580 ) N ;
    - spare_g03_tielo sg13g2_tielo + PLACED ( 150240 200340 ) N ;
    - spare_g03_tiehi sg13g2_tiehi + PLACED ( 155040 200340 ) N ;
    - spare_g03_flop sg13g2_sdfrbpq_1 + PLACED ( 160320 200340 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 393580 200340 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 393580 210420 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 393580 220500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 393580 230580 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1600 -80000 ) ( 1600 80000 )
        + FIXED ( 300000 90000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1600 -80000 ) ( 1600 80000 )
        + FIXED ( 320000 90000 ) N ;
END PINS
NETS 16 ;
    - core_clk ( PIN core_clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) ( spare_g03_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SCE ) ( flop_b SCE ) ( flop_c SCE ) ( spare_g03_flop SCE ) ( spare_g02_flop SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - q_a ( flop_a Q ) ( spare_g03_flop SCD ) + USE SIGNAL ;
    - q_spare ( spare_g03_flop Q ) ( flop_b SCD ) + USE SIGNAL ;
    - q_b ( flop_b Q ) ( flop_c SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_c Q ) + USE SIGNAL ;
    - spare_g00_low ( spare_g00_tielo L_LO ) ( spare_g00_flop D ) ( spare_g00_flop SCD ) ( spare_g00_flop SCE ) ( spare_g00_flop CLK ) + USE SIGNAL ;
    - spare_g00_low_a ( spare_g00_tielo_a L_LO ) ( spare_g00_buf4 A ) ( spare_g00_delay A ) + USE SIGNAL ;
    - spare_g00_high ( spare_g00_tiehi L_HI ) ( spare_g00_flop RESET_B ) + USE SIGNAL ;
    - spare_g01_low ( spare_g01_tielo L_LO ) ( spare_g01_flop D ) ( spare_g01_flop SCD ) ( spare_g01_flop SCE ) + USE SIGNAL ;
    - spare_g01_high ( spare_g01_tiehi L_HI ) ( spare_g01_flop RESET_B ) ( spare_g01_flop CLK ) + USE SIGNAL ;
    - spare_g02_low ( spare_g02_tielo L_LO ) ( spare_g02_flop D ) ( spare_g02_flop SCD ) ( spare_g02_flop CLK ) + USE SIGNAL ;
    - spare_g02_high ( spare_g02_tiehi L_HI ) ( spare_g02_flop RESET_B ) + USE SIGNAL ;
    - spare_g03_low ( spare_g03_tielo L_LO ) ( spare_g03_flop D ) + USE SIGNAL ;
    - spare_g03_high ( spare_g03_tiehi L_HI ) ( spare_g03_flop RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
