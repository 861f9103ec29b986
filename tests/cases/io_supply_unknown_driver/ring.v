// Output drivers of release 1.4's ring, with spi_miso on the kit's tri-state 4 mA pad cell
// The check has no driver model for sg13g2_IOPadTriOut4mA, so it can't give that pad's current and must stop.
module holmium_rdc;
 sg13g2_IOPadOut16mA u_pad_dec_clk (.c2p(drv_dec_clk_net8),
    .pad(dec_clk));
 sg13g2_IOPadTriOut4mA u_pad_spi_miso (.c2p(\u_core.u_host.u_spi.out_shift[15] ),
    .c2p_en(spi_miso_enable),
    .pad(spi_miso));
 sg13g2_IOPadOut16mA u_pad_status (.c2p(drv_status_net6),
    .pad(status));
endmodule
