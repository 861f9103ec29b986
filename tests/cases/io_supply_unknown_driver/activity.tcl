# Output activity of release 1.3's typical sign-off run
set "::so::activity(dec_clk)" {1.33331e+08 0.499989}
set "::so::activity(spi_miso)" {0 0}
set "::so::activity(status)" {10879.7 0.999636}
