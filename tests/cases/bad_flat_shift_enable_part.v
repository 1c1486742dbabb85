// atu_part reduced to one scan flop, as the partner of bad_flat_shift_enable_top.v
module atu_part (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  wire data;

  SDFHx1_ASAP7_75t_L u_flop (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in), .QN(scan_out));
  INVx1_ASAP7_75t_L u_data (.A(scan_out), .Y(data));
endmodule
