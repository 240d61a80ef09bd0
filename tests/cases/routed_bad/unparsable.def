VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adrastea_mif ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
  - u_clocks.u_core_mux.u_cell sg13g2_mux2_2 + PLACED ( 1000 1000 ) N ;
  - hold1 sg13g2_no_such_cell + PLACED ( 2000 2000 ) N ;
END COMPONENTS
