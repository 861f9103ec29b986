# One inverter, read against the Liberty beside this file, whose leakage unit is wrong
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN holmium_rdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 1 ;
    - u_first sg13g2_inv_1 + PLACED ( 1000 3780 ) N ;
END COMPONENTS
END DESIGN
