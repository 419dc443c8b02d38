// Consensus term: the third product is redundant
module redundant (pix_clk, spi_sclk, rst_n, test_mode, scan_en, mbist_en, a, b, c, y);
  input pix_clk;
  input spi_sclk;
  input rst_n;
  input test_mode;
  input scan_en;
  input mbist_en;
  input a;
  input b;
  input c;
  output y;
  wire a_n;
  wire ab;
  wire anc;
  wire bc;

  sg13g2_inv_1 inv_a (.A(a), .Y(a_n));
  sg13g2_and2_1 term_ab (.A(a), .B(b), .X(ab));
  sg13g2_and2_1 term_anc (.A(a_n), .B(c), .X(anc));
  sg13g2_and2_1 term_bc (.A(b), .B(c), .X(bc));
  sg13g2_or3_1 sum (.A(ab), .B(anc), .C(bc), .X(y));
endmodule
