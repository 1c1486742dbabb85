// atu_part reduced to two buffers, as the partner of bad_flat_unannotated_top.v
// and bad_flat_slew_top.v
module atu_part (clk, rsp_valid);
  input clk;
  output rsp_valid;
  wire middle;

  BUFx2_ASAP7_75t_L u_in (.A(clk), .Y(middle));
  BUFx2_ASAP7_75t_L u_out (.A(middle), .Y(rsp_valid));
endmodule
