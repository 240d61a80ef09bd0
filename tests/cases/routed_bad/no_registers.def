VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adrastea_mif ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 1 ;
  - u_clocks.u_core_mux.u_cell sg13g2_mux2_2 + PLACED ( 10080 11340 ) N ;
END COMPONENTS
PINS 1 ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 10560 0 ) N ;
END PINS
NETS 1 ;
  - core_clk ( PIN core_clk ) ( u_clocks.u_core_mux.u_cell A0 )
    + ROUTED Metal2 ( 10560 0 ) ( 10560 12000 ) ;
END NETS
END DESIGN
