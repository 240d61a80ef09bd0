VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN notch_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 100000 ) ( 60000 100000 ) ( 60000 50000 ) ( 100000 50000 ) ( 100000 0 ) ;
PINS 5 ;
    - clock_on_edge + NET clock_on_edge + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 59500 70000 ) N ;
    - reset_across_edge + NET reset_across_edge + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 59505 75000 ) N ;
    - ready_along_edge + NET ready_along_edge + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -500 -100 ) ( 500 100 )
        + FIXED ( 70000 49900 ) N ;
    - data_short_of_edge + NET data_short_of_edge + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 80160 49495 ) N ;
    - data_on_outer_edge + NET data_on_outer_edge + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 20160 500 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10080 11340 ) ( 50000 11340 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 30000 -2000 ) ( 30000 40000 ) ;
END SPECIALNETS
NETS 4 ;
    - clock_on_edge ( PIN clock_on_edge )
      + ROUTED Metal3 ( 40000 70000 ) ( 59000 * )
      NEW Metal2 ( 40000 70000 ) Via2_YX
      NEW Metal2 ( 40000 70000 ) ( * 60000 ) ;
    - data_short_of_edge ( PIN data_short_of_edge )
      + ROUTED Metal2 ( 80160 30000 ) ( * 49000 ) ;
    - along_edge
      + ROUTED Metal3 ( 70080 49900 ) ( 90000 * ) ;
    - into_notch
      + ROUTED Metal2 ( 85440 40000 ) ( * 55000 ) ;
END NETS
END DESIGN
