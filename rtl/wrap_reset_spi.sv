// SPI reset wrapper
module wrap_reset_spi (
    input  logic rst_n,
    input  logic spi_cs_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic deselect_n;

    // Deselect resets the shifter directly, since spi_sclk runs only inside a frame and
    // could not release a synchronizer.
    assign deselect_n = rst_n & ~spi_cs_n;

    // Test mode blocks spi_cs_n. The bypass is a library mux, so that timing analysis sees
    // spi_cs_n blocked in test mode, where gates merged by synthesis would leave it a path.
    sg13g2_mux2_1 bypass (
        .A0 (deselect_n),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule
