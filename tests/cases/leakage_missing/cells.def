# u_third is an sg13g2_inv_3, a cell that the kit's standard-cell library does not contain,
# so the leakage sum must stop at it instead of counting it as zero
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN holmium_rdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_first sg13g2_inv_1 + PLACED ( 1000 3780 ) N ;
    - u_second sg13g2_nand2_1 + PLACED ( 3000 3780 ) N ;
    - u_third sg13g2_inv_3 + PLACED ( 5000 3780 ) N ;
END COMPONENTS
END DESIGN
