VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adrastea_mif ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 0 ) ( 600000 200340 ) ( 300000 200340 ) ( 300000 500220 ) ( 0 500220 ) ;
COMPONENTS 10 ;
    - spare_g00_tielo sg13g2_tielo + PLACED ( 40320 49140 ) N ;
    - spare_g00_tiehi sg13g2_tiehi + PLACED ( 43200 49140 ) N ;
    - spare_g00_flop sg13g2_sdfrbpq_1 + PLACED ( 50400 49140 ) N ;
    - spare_g01_tielo sg13g2_tielo + PLACED ( 490080 98280 ) N ;
    - spare_g01_flop sg13g2_sdfrbpq_1 + PLACED ( 500160 98280 ) N ;
    - u_a.n1 sg13g2_nand2_1 + PLACED ( 100320 60480 ) N ;
    - u_b.n2 sg13g2_nand2_1 + PLACED ( 100320 241920 ) FS ;
    - u_c.q sg13g2_dfrbpq_1 + PLACED ( 520320 102060 ) N ;
    - u_c.tie sg13g2_tiehi + PLACED ( 580320 181440 ) N ;
    - fill_0 sg13g2_fill_2 + PLACED ( 550080 151200 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_g00_low ( spare_g00_tielo L_LO ) ( spare_g00_flop D ) ( spare_g00_flop SCD ) ( spare_g00_flop SCE ) ( spare_g00_flop CLK ) + USE SIGNAL ;
    - spare_g00_high ( spare_g00_tiehi L_HI ) ( spare_g00_flop RESET_B ) + USE SIGNAL ;
    - spare_g01_low ( spare_g01_tielo L_LO ) ( spare_g01_flop SCD ) ( spare_g01_flop SCE ) + USE SIGNAL ;
    - clk ( u_c.q CLK ) ( spare_g01_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
