// Logic seen only by an SRAM input, an SRAM output, and a flop on no chain
module unobserved (pix_clk, spi_sclk, rst_n, test_mode, scan_en, mbist_en, a, b, c, d, y, q);
  input pix_clk;
  input spi_sclk;
  input rst_n;
  input test_mode;
  input scan_en;
  input mbist_en;
  input a;
  input b;
  input c;
  input d;
  output y;
  output q;
  wire ab_n;
  wire read_bit;

  sg13g2_nand2_1 to_sram (.A(a), .B(b), .Y(ab_n));
  RM_IHPSG13_1P_256x16_c2_bm_bist memory (.A_CLK(pix_clk), .A_DIN({15'b000000000000000, ab_n}),
    .A_DOUT({read_bit}));
  sg13g2_and2_1 from_sram (.A(read_bit), .B(c), .X(y));
  sg13g2_dfrbpq_1 first_stage (.CLK(pix_clk), .RESET_B(rst_n), .D(d), .Q(q));
endmodule
