VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adrastea_mif ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 0 ) ( 900000 181440 ) ( 394080 181440 ) ( 394080 279720 ) ( 0 279720 ) ;
COMPONENTS 4 ;
    - u_sw0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 60000 30240 ) N ;
    - flop_a sg13g2_sdfrbpq_1 ;
    - flop_b sg13g2_sdfrbpq_1 ;
    - flop_c sg13g2_sdfrbpq_1 ;
END COMPONENTS
END DESIGN
