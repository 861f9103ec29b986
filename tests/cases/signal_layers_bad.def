VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN signal_layers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
    - kept ( u_first Y ) ( u_second A )
      + ROUTED Metal2 ( 1000 1000 ) ( 5000 1000 )
      NEW Metal3 ( 5000 1000 ) ( 5000 4000 ) ;
    - lifted ( u_first X ) ( u_third A )
      + ROUTED Metal2 ( 1000 2000 ) ( 5000 2000 ) via5_6_example
      NEW TopMetal1 ( 5000 2000 ) ( 9000 2000 ) ;
END NETS
END DESIGN
