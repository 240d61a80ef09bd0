VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adrastea_mif ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 17 ;
  - u_clocks.u_core_mux.u_cell sg13g2_mux2_2 + PLACED ( 10080 11340 ) N ;
  - u_clocks.tie sg13g2_tielo + PLACED ( 20160 11340 ) N ;
  - flop_a sg13g2_dfrbpq_1 + PLACED ( 10080 30240 ) N ;
  - flop_b sg13g2_dfrbpq_1 + PLACED ( 40320 30240 ) N ;
  - flop_tie sg13g2_tiehi + PLACED ( 60000 30240 ) N ;
  - spare_g00_tielo sg13g2_tielo + PLACED ( 10080 49140 ) N ;
  - spare_g00_tiehi sg13g2_tiehi + PLACED ( 14400 49140 ) N ;
  - spare_g00_flop sg13g2_sdfrbpq_1 + PLACED ( 20160 49140 ) N ;
  - spare_g00_delay sg13g2_dlygate4sd3_1 + PLACED ( 40320 49140 ) N ;
  - spare_g01_tielo sg13g2_tielo + PLACED ( 10080 68040 ) N ;
  - spare_g01_tiehi sg13g2_tiehi + PLACED ( 14400 68040 ) N ;
  - spare_g01_flop sg13g2_sdfrbpq_1 + PLACED ( 20160 68040 ) N ;
  - spare_g01_delay sg13g2_dlygate4sd3_1 + PLACED ( 40320 68040 ) N ;
  - spare_g02_tielo sg13g2_tielo + PLACED ( 10080 86940 ) N ;
  - spare_g02_tiehi sg13g2_tiehi + PLACED ( 14400 86940 ) N ;
  - spare_g02_flop sg13g2_sdfrbpq_1 + PLACED ( 20160 86940 ) N ;
  - spare_g02_delay sg13g2_dlygate4sd3_1 + PLACED ( 40320 86940 ) N ;
END COMPONENTS
PINS 1 ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 10560 0 ) N ;
END PINS
NETS 15 ;
  - core_clk ( PIN core_clk ) ( u_clocks.u_core_mux.u_cell A0 ) ( u_clocks.u_core_mux.u_cell A1 )
    + ROUTED Metal2 ( 10560 0 ) ( 10560 12000 ) ;
  - clock_select ( u_clocks.tie L_LO ) ( u_clocks.u_core_mux.u_cell S ) ;
  - core_root ( u_clocks.u_core_mux.u_cell X ) ( flop_a CLK ) ( flop_b CLK ) ( spare_g01_flop CLK ) ;
  - reset_off ( flop_tie L_HI ) ( flop_a RESET_B ) ( flop_b RESET_B ) ;
  - q_a ( flop_a Q ) ( spare_g00_delay A ) ( spare_g01_flop D ) ;
  - hold_1 ( spare_g00_delay X ) ( spare_g01_delay A ) ;
  - hold_2 ( spare_g01_delay X ) ( spare_g02_delay A ) ;
  - hold_3 ( spare_g02_delay X ) ( flop_b D ) ;
  - q_b ( flop_b Q ) ( flop_a D ) ;
  - spare_g00_low ( spare_g00_tielo L_LO ) ( spare_g00_flop D ) ( spare_g00_flop SCD ) ( spare_g00_flop SCE ) ( spare_g00_flop CLK ) ;
  - spare_g00_high ( spare_g00_tiehi L_HI ) ( spare_g00_flop RESET_B ) ;
  - spare_g01_low ( spare_g01_tielo L_LO ) ( spare_g01_flop SCD ) ( spare_g01_flop SCE ) ;
  - spare_g01_high ( spare_g01_tiehi L_HI ) ( spare_g01_flop RESET_B ) ;
  - spare_g02_low ( spare_g02_tielo L_LO ) ( spare_g02_flop D ) ( spare_g02_flop SCD ) ( spare_g02_flop SCE ) ;
  - spare_g02_high ( spare_g02_tiehi L_HI ) ( spare_g02_flop RESET_B ) ( spare_g02_flop CLK ) ;
END NETS
END DESIGN
