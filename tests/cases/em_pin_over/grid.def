VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN holmium_rdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 1 ;
    - cell0 em_cell + PLACED ( 5000 6000 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal2 2000 + SHAPE STRIPE ( 0 15000 ) ( 20000 15000 ) ;
END SPECIALNETS
END DESIGN
