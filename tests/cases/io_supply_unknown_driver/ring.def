# Part of release 1.4's pad ring: the corners, two supply pads on each of the east and south sides and
# three output drivers, with spi_miso's driver swapped for the kit's tri-state sg13g2_IOPadTriOut4mA
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN holmium_rdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2193000 2193000 ) ;
COMPONENTS 11 ;
    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 1901000 1901000 ) S ;
    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 112000 1901000 ) FS ;
    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 1901000 112000 ) FN ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 112000 112000 ) N ;
    - u_pad_dec_clk sg13g2_IOPadOut16mA + FIXED ( 1901000 617000 ) W ;
    - u_pad_iovdd_e0 sg13g2_IOPadIOVdd + FIXED ( 1901000 455000 ) W ;
    - u_pad_iovss_e0 sg13g2_IOPadIOVss + FIXED ( 1901000 536000 ) W ;
    - u_pad_iovdd_s0 sg13g2_IOPadIOVdd + FIXED ( 425000 112000 ) N ;
    - u_pad_iovss_s0 sg13g2_IOPadIOVss + FIXED ( 531000 112000 ) N ;
    - u_pad_spi_miso sg13g2_IOPadTriOut4mA + FIXED ( 1057000 112000 ) N ;
    - u_pad_status sg13g2_IOPadOut16mA + FIXED ( 1162000 112000 ) N ;
END COMPONENTS
END DESIGN
