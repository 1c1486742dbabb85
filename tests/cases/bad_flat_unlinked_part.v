// atu_part reduced to one buffer, as the partner of bad_flat_unlinked_top.v
module atu_part (clk, rsp_valid);
  input clk;
  output rsp_valid;

  BUFx2_ASAP7_75t_L u_buffer (.A(clk), .Y(rsp_valid));
endmodule
