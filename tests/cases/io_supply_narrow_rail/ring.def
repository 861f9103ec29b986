# Pad ring of release 1.3, with the 1 um filler between IOVSS pad u_pad_iovss_e0 and the dec_clk driver
# swapped for narrow_Filler200, whose IOVDD rail is a single 0.5 um Metal3 stripe.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN holmium_rdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2193000 2193000 ) ;
COMPONENTS 216 ;
    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 1901000 1901000 ) S ;
    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 112000 1901000 ) FS ;
    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 1901000 112000 ) FN ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 112000 112000 ) N ;
    - IO_FILL_IO_EAST_0_0 sg13g2_Filler200 + FIXED ( 1901000 292000 ) W ;
    - IO_FILL_IO_EAST_1_0 sg13g2_Filler200 + FIXED ( 1901000 373000 ) W ;
    - IO_FILL_IO_EAST_2_0 sg13g2_Filler200 + FIXED ( 1901000 454000 ) W ;
    - IO_FILL_IO_EAST_3_0 sg13g2_Filler200 + FIXED ( 1901000 535000 ) W ;
    - IO_FILL_IO_EAST_4_0 narrow_Filler200 + FIXED ( 1901000 616000 ) W ;
    - IO_FILL_IO_EAST_5_0 sg13g2_Filler200 + FIXED ( 1901000 1417000 ) W ;
    - IO_FILL_IO_EAST_6_0 sg13g2_Filler200 + FIXED ( 1901000 1498000 ) W ;
    - IO_FILL_IO_EAST_7_0 sg13g2_Filler200 + FIXED ( 1901000 1579000 ) W ;
    - IO_FILL_IO_EAST_8_0 sg13g2_Filler200 + FIXED ( 1901000 1900000 ) W ;
    - IO_FILL_IO_NORTH_0_0 sg13g2_Filler2000 + FIXED ( 292000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_0_10 sg13g2_Filler1000 + FIXED ( 302000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_0_15 sg13g2_Filler400 + FIXED ( 307000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_10_0 sg13g2_Filler2000 + FIXED ( 1233000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_10_10 sg13g2_Filler400 + FIXED ( 1243000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_10_12 sg13g2_Filler200 + FIXED ( 1245000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_11_0 sg13g2_Filler2000 + FIXED ( 1326000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_11_10 sg13g2_Filler400 + FIXED ( 1336000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_11_12 sg13g2_Filler200 + FIXED ( 1338000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_12_0 sg13g2_Filler2000 + FIXED ( 1419000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_12_10 sg13g2_Filler400 + FIXED ( 1429000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_12_12 sg13g2_Filler200 + FIXED ( 1431000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_13_0 sg13g2_Filler2000 + FIXED ( 1512000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_13_10 sg13g2_Filler400 + FIXED ( 1522000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_13_12 sg13g2_Filler200 + FIXED ( 1524000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_14_0 sg13g2_Filler2000 + FIXED ( 1605000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_14_10 sg13g2_Filler400 + FIXED ( 1615000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_14_12 sg13g2_Filler200 + FIXED ( 1617000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_15_0 sg13g2_Filler2000 + FIXED ( 1698000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_15_10 sg13g2_Filler400 + FIXED ( 1708000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_15_12 sg13g2_Filler200 + FIXED ( 1710000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_16_0 sg13g2_Filler2000 + FIXED ( 1791000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_16_10 sg13g2_Filler400 + FIXED ( 1801000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_16_12 sg13g2_Filler200 + FIXED ( 1803000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_17_0 sg13g2_Filler2000 + FIXED ( 1884000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_17_10 sg13g2_Filler1000 + FIXED ( 1894000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_17_15 sg13g2_Filler400 + FIXED ( 1899000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_1_0 sg13g2_Filler2000 + FIXED ( 389000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_1_10 sg13g2_Filler400 + FIXED ( 399000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_1_12 sg13g2_Filler400 + FIXED ( 401000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_2_0 sg13g2_Filler2000 + FIXED ( 483000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_2_10 sg13g2_Filler400 + FIXED ( 493000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_2_12 sg13g2_Filler400 + FIXED ( 495000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_3_0 sg13g2_Filler2000 + FIXED ( 577000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_3_10 sg13g2_Filler400 + FIXED ( 587000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_3_12 sg13g2_Filler400 + FIXED ( 589000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_4_0 sg13g2_Filler2000 + FIXED ( 671000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_4_10 sg13g2_Filler400 + FIXED ( 681000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_4_12 sg13g2_Filler400 + FIXED ( 683000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_5_0 sg13g2_Filler2000 + FIXED ( 765000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_5_10 sg13g2_Filler400 + FIXED ( 775000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_5_12 sg13g2_Filler200 + FIXED ( 777000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_6_0 sg13g2_Filler2000 + FIXED ( 858000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_6_10 sg13g2_Filler400 + FIXED ( 868000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_6_12 sg13g2_Filler200 + FIXED ( 870000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_7_0 sg13g2_Filler2000 + FIXED ( 951000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_7_10 sg13g2_Filler400 + FIXED ( 961000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_7_12 sg13g2_Filler400 + FIXED ( 963000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_8_0 sg13g2_Filler2000 + FIXED ( 1045000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_8_10 sg13g2_Filler400 + FIXED ( 1055000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_8_12 sg13g2_Filler400 + FIXED ( 1057000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_9_0 sg13g2_Filler2000 + FIXED ( 1139000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_9_10 sg13g2_Filler400 + FIXED ( 1149000 1901000 ) FS ;
    - IO_FILL_IO_NORTH_9_12 sg13g2_Filler400 + FIXED ( 1151000 1901000 ) FS ;
    - IO_FILL_IO_SOUTH_0_0 sg13g2_Filler4000 + FIXED ( 292000 112000 ) N ;
    - IO_FILL_IO_SOUTH_0_20 sg13g2_Filler1000 + FIXED ( 312000 112000 ) N ;
    - IO_FILL_IO_SOUTH_0_25 sg13g2_Filler400 + FIXED ( 317000 112000 ) N ;
    - IO_FILL_IO_SOUTH_10_0 sg13g2_Filler4000 + FIXED ( 1347000 112000 ) N ;
    - IO_FILL_IO_SOUTH_10_20 sg13g2_Filler1000 + FIXED ( 1367000 112000 ) N ;
    - IO_FILL_IO_SOUTH_11_0 sg13g2_Filler4000 + FIXED ( 1452000 112000 ) N ;
    - IO_FILL_IO_SOUTH_11_20 sg13g2_Filler1000 + FIXED ( 1472000 112000 ) N ;
    - IO_FILL_IO_SOUTH_12_0 sg13g2_Filler4000 + FIXED ( 1557000 112000 ) N ;
    - IO_FILL_IO_SOUTH_12_20 sg13g2_Filler1000 + FIXED ( 1577000 112000 ) N ;
    - IO_FILL_IO_SOUTH_13_0 sg13g2_Filler4000 + FIXED ( 1662000 112000 ) N ;
    - IO_FILL_IO_SOUTH_13_20 sg13g2_Filler1000 + FIXED ( 1682000 112000 ) N ;
    - IO_FILL_IO_SOUTH_14_0 sg13g2_Filler4000 + FIXED ( 1767000 112000 ) N ;
    - IO_FILL_IO_SOUTH_14_20 sg13g2_Filler1000 + FIXED ( 1787000 112000 ) N ;
    - IO_FILL_IO_SOUTH_14_25 sg13g2_Filler200 + FIXED ( 1792000 112000 ) N ;
    - IO_FILL_IO_SOUTH_15_0 sg13g2_Filler4000 + FIXED ( 1873000 112000 ) N ;
    - IO_FILL_IO_SOUTH_15_20 sg13g2_Filler1000 + FIXED ( 1893000 112000 ) N ;
    - IO_FILL_IO_SOUTH_15_25 sg13g2_Filler400 + FIXED ( 1898000 112000 ) N ;
    - IO_FILL_IO_SOUTH_15_27 sg13g2_Filler200 + FIXED ( 1900000 112000 ) N ;
    - IO_FILL_IO_SOUTH_1_0 sg13g2_Filler4000 + FIXED ( 399000 112000 ) N ;
    - IO_FILL_IO_SOUTH_1_20 sg13g2_Filler1000 + FIXED ( 419000 112000 ) N ;
    - IO_FILL_IO_SOUTH_1_25 sg13g2_Filler200 + FIXED ( 424000 112000 ) N ;
    - IO_FILL_IO_SOUTH_2_0 sg13g2_Filler4000 + FIXED ( 505000 112000 ) N ;
    - IO_FILL_IO_SOUTH_2_20 sg13g2_Filler1000 + FIXED ( 525000 112000 ) N ;
    - IO_FILL_IO_SOUTH_2_25 sg13g2_Filler200 + FIXED ( 530000 112000 ) N ;
    - IO_FILL_IO_SOUTH_3_0 sg13g2_Filler4000 + FIXED ( 611000 112000 ) N ;
    - IO_FILL_IO_SOUTH_3_20 sg13g2_Filler1000 + FIXED ( 631000 112000 ) N ;
    - IO_FILL_IO_SOUTH_3_25 sg13g2_Filler200 + FIXED ( 636000 112000 ) N ;
    - IO_FILL_IO_SOUTH_4_0 sg13g2_Filler4000 + FIXED ( 717000 112000 ) N ;
    - IO_FILL_IO_SOUTH_4_20 sg13g2_Filler1000 + FIXED ( 737000 112000 ) N ;
    - IO_FILL_IO_SOUTH_5_0 sg13g2_Filler4000 + FIXED ( 822000 112000 ) N ;
    - IO_FILL_IO_SOUTH_5_20 sg13g2_Filler1000 + FIXED ( 842000 112000 ) N ;
    - IO_FILL_IO_SOUTH_6_0 sg13g2_Filler4000 + FIXED ( 927000 112000 ) N ;
    - IO_FILL_IO_SOUTH_6_20 sg13g2_Filler1000 + FIXED ( 947000 112000 ) N ;
    - IO_FILL_IO_SOUTH_7_0 sg13g2_Filler4000 + FIXED ( 1032000 112000 ) N ;
    - IO_FILL_IO_SOUTH_7_20 sg13g2_Filler1000 + FIXED ( 1052000 112000 ) N ;
    - IO_FILL_IO_SOUTH_8_0 sg13g2_Filler4000 + FIXED ( 1137000 112000 ) N ;
    - IO_FILL_IO_SOUTH_8_20 sg13g2_Filler1000 + FIXED ( 1157000 112000 ) N ;
    - IO_FILL_IO_SOUTH_9_0 sg13g2_Filler4000 + FIXED ( 1242000 112000 ) N ;
    - IO_FILL_IO_SOUTH_9_20 sg13g2_Filler1000 + FIXED ( 1262000 112000 ) N ;
    - IO_FILL_IO_WEST_0_0 sg13g2_Filler1000 + FIXED ( 112000 292000 ) FW ;
    - IO_FILL_IO_WEST_0_5 sg13g2_Filler400 + FIXED ( 112000 297000 ) FW ;
    - IO_FILL_IO_WEST_10_0 sg13g2_Filler400 + FIXED ( 112000 1136000 ) FW ;
    - IO_FILL_IO_WEST_10_2 sg13g2_Filler400 + FIXED ( 112000 1138000 ) FW ;
    - IO_FILL_IO_WEST_11_0 sg13g2_Filler400 + FIXED ( 112000 1220000 ) FW ;
    - IO_FILL_IO_WEST_11_2 sg13g2_Filler400 + FIXED ( 112000 1222000 ) FW ;
    - IO_FILL_IO_WEST_12_0 sg13g2_Filler400 + FIXED ( 112000 1304000 ) FW ;
    - IO_FILL_IO_WEST_12_2 sg13g2_Filler400 + FIXED ( 112000 1306000 ) FW ;
    - IO_FILL_IO_WEST_13_0 sg13g2_Filler400 + FIXED ( 112000 1388000 ) FW ;
    - IO_FILL_IO_WEST_13_2 sg13g2_Filler400 + FIXED ( 112000 1390000 ) FW ;
    - IO_FILL_IO_WEST_14_0 sg13g2_Filler400 + FIXED ( 112000 1472000 ) FW ;
    - IO_FILL_IO_WEST_14_2 sg13g2_Filler400 + FIXED ( 112000 1474000 ) FW ;
    - IO_FILL_IO_WEST_15_0 sg13g2_Filler400 + FIXED ( 112000 1556000 ) FW ;
    - IO_FILL_IO_WEST_15_2 sg13g2_Filler400 + FIXED ( 112000 1558000 ) FW ;
    - IO_FILL_IO_WEST_16_0 sg13g2_Filler400 + FIXED ( 112000 1640000 ) FW ;
    - IO_FILL_IO_WEST_16_2 sg13g2_Filler400 + FIXED ( 112000 1642000 ) FW ;
    - IO_FILL_IO_WEST_17_0 sg13g2_Filler400 + FIXED ( 112000 1724000 ) FW ;
    - IO_FILL_IO_WEST_17_2 sg13g2_Filler400 + FIXED ( 112000 1726000 ) FW ;
    - IO_FILL_IO_WEST_18_0 sg13g2_Filler1000 + FIXED ( 112000 1808000 ) FW ;
    - IO_FILL_IO_WEST_19_0 sg13g2_Filler1000 + FIXED ( 112000 1893000 ) FW ;
    - IO_FILL_IO_WEST_19_5 sg13g2_Filler400 + FIXED ( 112000 1898000 ) FW ;
    - IO_FILL_IO_WEST_19_7 sg13g2_Filler200 + FIXED ( 112000 1900000 ) FW ;
    - IO_FILL_IO_WEST_1_0 sg13g2_Filler1000 + FIXED ( 112000 379000 ) FW ;
    - IO_FILL_IO_WEST_2_0 sg13g2_Filler400 + FIXED ( 112000 464000 ) FW ;
    - IO_FILL_IO_WEST_2_2 sg13g2_Filler400 + FIXED ( 112000 466000 ) FW ;
    - IO_FILL_IO_WEST_3_0 sg13g2_Filler400 + FIXED ( 112000 548000 ) FW ;
    - IO_FILL_IO_WEST_3_2 sg13g2_Filler400 + FIXED ( 112000 550000 ) FW ;
    - IO_FILL_IO_WEST_4_0 sg13g2_Filler400 + FIXED ( 112000 632000 ) FW ;
    - IO_FILL_IO_WEST_4_2 sg13g2_Filler400 + FIXED ( 112000 634000 ) FW ;
    - IO_FILL_IO_WEST_5_0 sg13g2_Filler400 + FIXED ( 112000 716000 ) FW ;
    - IO_FILL_IO_WEST_5_2 sg13g2_Filler400 + FIXED ( 112000 718000 ) FW ;
    - IO_FILL_IO_WEST_6_0 sg13g2_Filler400 + FIXED ( 112000 800000 ) FW ;
    - IO_FILL_IO_WEST_6_2 sg13g2_Filler400 + FIXED ( 112000 802000 ) FW ;
    - IO_FILL_IO_WEST_7_0 sg13g2_Filler400 + FIXED ( 112000 884000 ) FW ;
    - IO_FILL_IO_WEST_7_2 sg13g2_Filler400 + FIXED ( 112000 886000 ) FW ;
    - IO_FILL_IO_WEST_8_0 sg13g2_Filler400 + FIXED ( 112000 968000 ) FW ;
    - IO_FILL_IO_WEST_8_2 sg13g2_Filler400 + FIXED ( 112000 970000 ) FW ;
    - IO_FILL_IO_WEST_9_0 sg13g2_Filler400 + FIXED ( 112000 1052000 ) FW ;
    - IO_FILL_IO_WEST_9_2 sg13g2_Filler400 + FIXED ( 112000 1054000 ) FW ;
    - u_pad_adc_clk sg13g2_IOPadIn + FIXED ( 112000 1056000 ) FW ;
    - u_pad_adc_data_0 sg13g2_IOPadIn + FIXED ( 112000 384000 ) FW ;
    - u_pad_adc_data_1 sg13g2_IOPadIn + FIXED ( 112000 468000 ) FW ;
    - u_pad_adc_data_10 sg13g2_IOPadIn + FIXED ( 112000 1308000 ) FW ;
    - u_pad_adc_data_11 sg13g2_IOPadIn + FIXED ( 112000 1392000 ) FW ;
    - u_pad_adc_data_12 sg13g2_IOPadIn + FIXED ( 112000 1476000 ) FW ;
    - u_pad_adc_data_13 sg13g2_IOPadIn + FIXED ( 112000 1560000 ) FW ;
    - u_pad_adc_data_14 sg13g2_IOPadIn + FIXED ( 112000 1644000 ) FW ;
    - u_pad_adc_data_15 sg13g2_IOPadIn + FIXED ( 112000 1728000 ) FW ;
    - u_pad_adc_data_2 sg13g2_IOPadIn + FIXED ( 112000 552000 ) FW ;
    - u_pad_adc_data_3 sg13g2_IOPadIn + FIXED ( 112000 636000 ) FW ;
    - u_pad_adc_data_4 sg13g2_IOPadIn + FIXED ( 112000 720000 ) FW ;
    - u_pad_adc_data_5 sg13g2_IOPadIn + FIXED ( 112000 804000 ) FW ;
    - u_pad_adc_data_6 sg13g2_IOPadIn + FIXED ( 112000 888000 ) FW ;
    - u_pad_adc_data_7 sg13g2_IOPadIn + FIXED ( 112000 972000 ) FW ;
    - u_pad_adc_data_8 sg13g2_IOPadIn + FIXED ( 112000 1140000 ) FW ;
    - u_pad_adc_data_9 sg13g2_IOPadIn + FIXED ( 112000 1224000 ) FW ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 871000 1901000 ) FS ;
    - u_pad_dec_clk sg13g2_IOPadOut30mA + FIXED ( 1901000 617000 ) W ;
    - u_pad_dec_data_0 sg13g2_IOPadOut30mA + FIXED ( 1901000 697000 ) W ;
    - u_pad_dec_data_1 sg13g2_IOPadOut30mA + FIXED ( 1901000 777000 ) W ;
    - u_pad_dec_data_2 sg13g2_IOPadOut30mA + FIXED ( 1901000 857000 ) W ;
    - u_pad_dec_data_3 sg13g2_IOPadOut30mA + FIXED ( 1901000 937000 ) W ;
    - u_pad_dec_data_4 sg13g2_IOPadOut30mA + FIXED ( 1901000 1017000 ) W ;
    - u_pad_dec_data_5 sg13g2_IOPadOut30mA + FIXED ( 1901000 1097000 ) W ;
    - u_pad_dec_data_6 sg13g2_IOPadOut30mA + FIXED ( 1901000 1177000 ) W ;
    - u_pad_dec_data_7 sg13g2_IOPadOut30mA + FIXED ( 1901000 1257000 ) W ;
    - u_pad_dec_valid sg13g2_IOPadOut30mA + FIXED ( 1901000 1337000 ) W ;
    - u_pad_iovdd_e0 sg13g2_IOPadIOVdd + FIXED ( 1901000 455000 ) W ;
    - u_pad_iovdd_e1 sg13g2_IOPadIOVdd + FIXED ( 1901000 1418000 ) W ;
    - u_pad_iovdd_n0 sg13g2_IOPadIOVdd + FIXED ( 497000 1901000 ) FS ;
    - u_pad_iovdd_s0 sg13g2_IOPadIOVdd + FIXED ( 425000 112000 ) N ;
    - u_pad_iovss_e0 sg13g2_IOPadIOVss + FIXED ( 1901000 536000 ) W ;
    - u_pad_iovss_e1 sg13g2_IOPadIOVss + FIXED ( 1901000 1499000 ) W ;
    - u_pad_iovss_n0 sg13g2_IOPadIOVss + FIXED ( 591000 1901000 ) FS ;
    - u_pad_iovss_s0 sg13g2_IOPadIOVss + FIXED ( 531000 112000 ) N ;
    - u_pad_read_gate sg13g2_IOPadIn + FIXED ( 778000 1901000 ) FS ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 685000 1901000 ) FS ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 1267000 112000 ) N ;
    - u_pad_scan_in_0 sg13g2_IOPadIn + FIXED ( 1372000 112000 ) N ;
    - u_pad_scan_in_1 sg13g2_IOPadIn + FIXED ( 1477000 112000 ) N ;
    - u_pad_scan_in_2 sg13g2_IOPadIn + FIXED ( 1582000 112000 ) N ;
    - u_pad_scan_in_3 sg13g2_IOPadIn + FIXED ( 1687000 112000 ) N ;
    - u_pad_scan_out_0 sg13g2_IOPadOut30mA + FIXED ( 1901000 1580000 ) W ;
    - u_pad_scan_out_1 sg13g2_IOPadOut30mA + FIXED ( 1901000 1660000 ) W ;
    - u_pad_scan_out_2 sg13g2_IOPadOut30mA + FIXED ( 1901000 1740000 ) W ;
    - u_pad_scan_out_3 sg13g2_IOPadOut30mA + FIXED ( 1901000 1820000 ) W ;
    - u_pad_spi_cs_n sg13g2_IOPadIn + FIXED ( 847000 112000 ) N ;
    - u_pad_spi_miso sg13g2_IOPadOut30mA + FIXED ( 1057000 112000 ) N ;
    - u_pad_spi_mosi sg13g2_IOPadIn + FIXED ( 952000 112000 ) N ;
    - u_pad_spi_sclk sg13g2_IOPadIn + FIXED ( 742000 112000 ) N ;
    - u_pad_status sg13g2_IOPadOut30mA + FIXED ( 1162000 112000 ) N ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 637000 112000 ) N ;
    - u_pad_vdd_e0 sg13g2_IOPadVdd + FIXED ( 1901000 293000 ) W ;
    - u_pad_vdd_n0 sg13g2_IOPadVdd + FIXED ( 309000 1901000 ) FS ;
    - u_pad_vdd_n1 sg13g2_IOPadVdd + FIXED ( 965000 1901000 ) FS ;
    - u_pad_vdd_s0 sg13g2_IOPadVdd + FIXED ( 319000 112000 ) N ;
    - u_pad_vdd_w0 sg13g2_IOPadVdd + FIXED ( 112000 299000 ) FW ;
    - u_pad_vga_gain_0 sg13g2_IOPadOut30mA + FIXED ( 1153000 1901000 ) FS ;
    - u_pad_vga_gain_1 sg13g2_IOPadOut30mA + FIXED ( 1246000 1901000 ) FS ;
    - u_pad_vga_gain_2 sg13g2_IOPadOut30mA + FIXED ( 1339000 1901000 ) FS ;
    - u_pad_vga_gain_3 sg13g2_IOPadOut30mA + FIXED ( 1432000 1901000 ) FS ;
    - u_pad_vga_gain_4 sg13g2_IOPadOut30mA + FIXED ( 1525000 1901000 ) FS ;
    - u_pad_vga_gain_5 sg13g2_IOPadOut30mA + FIXED ( 1618000 1901000 ) FS ;
    - u_pad_vga_gain_6 sg13g2_IOPadOut30mA + FIXED ( 1711000 1901000 ) FS ;
    - u_pad_vga_gain_7 sg13g2_IOPadOut30mA + FIXED ( 1804000 1901000 ) FS ;
    - u_pad_vss_e0 sg13g2_IOPadVss + FIXED ( 1901000 374000 ) W ;
    - u_pad_vss_n0 sg13g2_IOPadVss + FIXED ( 403000 1901000 ) FS ;
    - u_pad_vss_n1 sg13g2_IOPadVss + FIXED ( 1059000 1901000 ) FS ;
    - u_pad_vss_s0 sg13g2_IOPadVss + FIXED ( 1793000 112000 ) N ;
    - u_pad_vss_w0 sg13g2_IOPadVss + FIXED ( 112000 1813000 ) FW ;
END COMPONENTS
END DESIGN
