VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN holmium_rdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2280000 2280000 ) ;
ROW ROW_0 CoreSite 460320 461160 N DO 2829 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 460320 464940 FS DO 2829 BY 1 STEP 480 0 ;
TRACKS X 0 DO 4750 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 5428 STEP 420 LAYER Metal1 ;
COMPONENTS 8 ;
    - u_core.u_detector.u_survivor0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIRM ( 1087680 1651860 ) R90 ;
    - u_core.u_detector.u_survivor1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIRM ( 1087680 462000 ) N ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 1000000 140000 ) N ;
    - u_pad_scan_in_0 sg13g2_IOPadIn + FIXED ( 1417000 140000 ) N ;
    - u_pad_vdd_s0 sg13g2_IOPadVdd + FIXED ( 1080000 140000 ) N ;
    - IO_BOND_u_pad_clk bondpad_70x70 + FIXED ( 1005000 30000 ) N ;
    - u_pad_scan_out_0 sg13g2_IOPadOut30mA + FIXED ( 2140000 1000000 ) W ;
    - u_core.u_host.u_read_gate_sync.stage1_reg sg13g2_sdfrbpq_1 + PLACED ( 600000 461160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_pad_clk pad ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pad_scan_in_0 pad ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_pad_scan_out_0 pad ) ;
    - chain_head ( u_pad_scan_in_0 p2c ) ( u_core.u_host.u_read_gate_sync.stage1_reg SCD ) ;
    - chain_tail ( u_core.u_host.u_read_gate_sync.stage1_reg Q ) ( u_pad_scan_out_0 c2p ) ;
END NETS
END DESIGN
