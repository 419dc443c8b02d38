// Behavioural code in a gate netlist
module bad_line (pix_clk, spi_sclk, rst_n, test_mode, scan_en, mbist_en, a, b, y);
  input pix_clk;
  input spi_sclk;
  input rst_n;
  input test_mode;
  input scan_en;
  input mbist_en;
  input a;
  input b;
  output y;

  assign y = a & b;
endmodule
