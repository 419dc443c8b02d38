// A cell type that the kit does not have
module bad_cell (pix_clk, spi_sclk, rst_n, test_mode, scan_en, mbist_en, a, b, y);
  input pix_clk;
  input spi_sclk;
  input rst_n;
  input test_mode;
  input scan_en;
  input mbist_en;
  input a;
  input b;
  output y;

  sg13g2_nand2_7 gate (.A(a), .B(b), .Y(y));
endmodule
