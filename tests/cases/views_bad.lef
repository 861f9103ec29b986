# Bad abstract for make check-views-fails: the die 10 um narrower than the layout and adc_clk on TopMetal1
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO holmium_rdc
  FOREIGN holmium_rdc 0 0 ;
  CLASS BLOCK ;
  SIZE 2270 BY 2280 ;
  PIN adc_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1105 140 1175 ;
    END
  END adc_clk
  PIN adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 417 140 487 ;
    END
  END adc_data[0]
  PIN adc_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1363 140 1433 ;
    END
  END adc_data[10]
  PIN adc_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1449 140 1519 ;
    END
  END adc_data[11]
  PIN adc_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1535 140 1605 ;
    END
  END adc_data[12]
  PIN adc_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1621 140 1691 ;
    END
  END adc_data[13]
  PIN adc_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1707 140 1777 ;
    END
  END adc_data[14]
  PIN adc_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1793 140 1863 ;
    END
  END adc_data[15]
  PIN adc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 503 140 573 ;
    END
  END adc_data[1]
  PIN adc_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 589 140 659 ;
    END
  END adc_data[2]
  PIN adc_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 675 140 745 ;
    END
  END adc_data[3]
  PIN adc_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 761 140 831 ;
    END
  END adc_data[4]
  PIN adc_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 847 140 917 ;
    END
  END adc_data[5]
  PIN adc_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 933 140 1003 ;
    END
  END adc_data[6]
  PIN adc_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1019 140 1089 ;
    END
  END adc_data[7]
  PIN adc_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1191 140 1261 ;
    END
  END adc_data[8]
  PIN adc_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1277 140 1347 ;
    END
  END adc_data[9]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  910 2140 980 2210 ;
    END
  END clk
  PIN dec_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2140 650 2210 720 ;
    END
  END dec_clk
  PIN dec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2140 731 2210 801 ;
    END
  END dec_data[0]
  PIN dec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2140 812 2210 882 ;
    END
  END dec_data[1]
  PIN dec_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2140 893 2210 963 ;
    END
  END dec_data[2]
  PIN dec_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2140 974 2210 1044 ;
    END
  END dec_data[3]
  PIN dec_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2140 1055 2210 1125 ;
    END
  END dec_data[4]
  PIN dec_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2140 1136 2210 1206 ;
    END
  END dec_data[5]
  PIN dec_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2140 1217 2210 1287 ;
    END
  END dec_data[6]
  PIN dec_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2140 1298 2210 1368 ;
    END
  END dec_data[7]
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2140 1379 2210 1449 ;
    END
  END dec_valid
  PIN read_gate
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  815 2140 885 2210 ;
    END
  END read_gate
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  720 2140 790 2210 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1315 70 1385 140 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1422 70 1492 140 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1529 70 1599 140 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1636 70 1706 140 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1743 70 1813 140 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2140 1622 2210 1692 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2140 1703 2210 1773 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2140 1784 2210 1854 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  2140 1865 2210 1935 ;
    END
  END scan_out[3]
  PIN spi_cs_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  887 70 957 140 ;
    END
  END spi_cs_n
  PIN spi_miso
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1101 70 1171 140 ;
    END
  END spi_miso
  PIN spi_mosi
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  994 70 1064 140 ;
    END
  END spi_mosi
  PIN spi_sclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  780 70 850 140 ;
    END
  END spi_sclk
  PIN status
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1208 70 1278 140 ;
    END
  END status
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  673 70 743 140 ;
    END
  END test_mode
  PIN vga_gain[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1195 2140 1265 2210 ;
    END
  END vga_gain[0]
  PIN vga_gain[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1290 2140 1360 2210 ;
    END
  END vga_gain[1]
  PIN vga_gain[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1385 2140 1455 2210 ;
    END
  END vga_gain[2]
  PIN vga_gain[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1480 2140 1550 2210 ;
    END
  END vga_gain[3]
  PIN vga_gain[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1575 2140 1645 2210 ;
    END
  END vga_gain[4]
  PIN vga_gain[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1670 2140 1740 2210 ;
    END
  END vga_gain[5]
  PIN vga_gain[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1765 2140 1835 2210 ;
    END
  END vga_gain[6]
  PIN vga_gain[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 438.000000 LAYER TopMetal2 ;
    PORT
      LAYER TopMetal2 ;
        RECT  1860 2140 1930 2210 ;
    END
  END vga_gain[7]
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  459 70 529 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  530 2140 600 2210 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2140 1460 2210 1530 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2140 488 2210 558 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  566 70 636 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  625 2140 695 2210 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2140 1541 2210 1611 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2140 569 2210 639 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 331 140 401 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  352 70 422 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1005 2140 1075 2210 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  340 2140 410 2210 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2140 326 2210 396 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1879 140 1949 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1850 70 1920 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1100 2140 1170 2210 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  435 2140 505 2210 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2140 407 2210 477 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2280 2280 ;
    LAYER Metal2 ;
     RECT  0 0 2280 2280 ;
    LAYER Metal3 ;
     RECT  0 0 2280 2280 ;
    LAYER Metal4 ;
     RECT  0 0 2280 2280 ;
    LAYER Metal5 ;
     RECT  0 0 2280 2280 ;
    LAYER TopMetal1 ;
     RECT  0 0 2280 2280 ;
    LAYER TopMetal2 ;
     RECT  70 70 2210 2210 ;
  END
END holmium_rdc
END LIBRARY
