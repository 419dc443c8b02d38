// Three scan flops in one chain, fed back through gates
module scan_loop (pix_clk, spi_sclk, rst_n, test_mode, scan_en, mbist_en, scan_in, scan_out);
  input pix_clk;
  input spi_sclk;
  input rst_n;
  input test_mode;
  input scan_en;
  input mbist_en;
  input scan_in;
  output scan_out;
  wire clock;
  wire reset_n;
  wire enable;
  wire q0;
  wire q1;
  wire d0;
  wire d1;
  wire d2;

  sg13g2_buf_1 clock_buffer (.A(pix_clk), .X(clock));
  sg13g2_buf_1 reset_buffer (.A(rst_n), .X(reset_n));
  sg13g2_buf_1 enable_buffer (.A(scan_en), .X(enable));
  sg13g2_inv_1 next0 (.A(scan_out), .Y(d0));
  sg13g2_xor2_1 next1 (.A(q0), .B(q1), .X(d1));
  sg13g2_and2_1 next2 (.A(q0), .B(q1), .X(d2));
  sg13g2_sdfrbpq_1 stage0 (.CLK(clock), .RESET_B(reset_n), .D(d0), .SCD(scan_in), .SCE(enable), .Q(q0));
  sg13g2_sdfrbpq_1 stage1 (.CLK(clock), .RESET_B(reset_n), .D(d1), .SCD(q0), .SCE(enable), .Q(q1));
  sg13g2_sdfrbpq_1 stage2 (.CLK(clock), .RESET_B(reset_n), .D(d2), .SCD(q1), .SCE(enable), .Q(scan_out));
endmodule
