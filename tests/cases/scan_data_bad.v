// Scan data that stays observable with scan_en low, which the scan data proof must refuse:
// scan_in[1] reaches a D pin through an AND gate, and the flop behind scan_in[2] takes SCE
// through an inverter. scan_in[0] is stitched correctly.
module vrc_pipe (clk, rst_n, scan_en, scan_in, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input [2:0] scan_in;
  input d;
  output [2:0] q;

  wire scan_in_0_buffered;
  wire gated;
  wire scan_en_inverted;

  sg13g2_buf_1 in_buffer (.A(scan_in[0]), .X(scan_in_0_buffered));
  sg13g2_sdfrbpq_1 good_flop (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(scan_in_0_buffered), .SCE(scan_en), .Q(q[0]));
  sg13g2_and2_1 leak (.A(scan_in[1]), .B(d), .X(gated));
  sg13g2_sdfrbpq_1 leaky_flop (.CLK(clk), .D(gated), .RESET_B(rst_n), .SCD(q[0]), .SCE(scan_en), .Q(q[1]));
  sg13g2_inv_1 flip (.A(scan_en), .Y(scan_en_inverted));
  sg13g2_sdfrbpq_1 inverted_flop (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en_inverted), .Q(q[2]));
endmodule
