// A gate loop without a flop
module bad_loop (pix_clk, spi_sclk, rst_n, test_mode, scan_en, mbist_en, a, y);
  input pix_clk;
  input spi_sclk;
  input rst_n;
  input test_mode;
  input scan_en;
  input mbist_en;
  input a;
  output y;
  wire back;

  sg13g2_nand2_1 forward (.A(a), .B(back), .Y(y));
  sg13g2_inv_1 feedback (.A(y), .Y(back));
endmodule
