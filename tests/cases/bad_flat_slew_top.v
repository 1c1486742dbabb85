// atu_top with eight copies of the two-buffer atu_part and every port that its
// constraints name, where the buffered clock net carries 400 fF and breaks
// the 320 ps slew limit at each partition's first buffer
module atu_top (clk, ring_clk, rst_n, ring_rst_n, scan_en, scan_clk_g0, scan_clk_g1, scan_clk_g2, scan_clk_g3, lsu_req_valid, lsu_req_lane, lsu_req_op, lsu_req_addr, lsu_req_data, lsu_req_cmp, ring_in_valid, scan_in, lsu_req_ready, lsu_acc_valid, lsu_acc_mask, lsu_rsp_valid, lsu_rsp_data, ring_out_valid, scan_out);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input scan_en;
  input scan_clk_g0;
  input scan_clk_g1;
  input scan_clk_g2;
  input scan_clk_g3;
  input lsu_req_valid;
  input lsu_req_lane;
  input lsu_req_op;
  input lsu_req_addr;
  input lsu_req_data;
  input lsu_req_cmp;
  input ring_in_valid;
  input scan_in;
  output lsu_req_ready;
  output lsu_acc_valid;
  output lsu_acc_mask;
  output lsu_rsp_valid;
  output lsu_rsp_data;
  output ring_out_valid;
  output scan_out;
  wire clk_buffered;
  wire [7:0] rsp_valid;

  BUFx2_ASAP7_75t_L u_clock (.A(clk), .Y(clk_buffered));
  BUFx2_ASAP7_75t_L u_output0 (.A(rsp_valid[0]), .Y(lsu_req_ready));
  BUFx2_ASAP7_75t_L u_output1 (.A(rsp_valid[1]), .Y(lsu_acc_valid));
  BUFx2_ASAP7_75t_L u_output2 (.A(rsp_valid[2]), .Y(lsu_acc_mask));
  BUFx2_ASAP7_75t_L u_output3 (.A(rsp_valid[3]), .Y(lsu_rsp_valid));
  BUFx2_ASAP7_75t_L u_output4 (.A(rsp_valid[4]), .Y(lsu_rsp_data));
  BUFx2_ASAP7_75t_L u_output5 (.A(rsp_valid[5]), .Y(ring_out_valid));
  BUFx2_ASAP7_75t_L u_output6 (.A(rsp_valid[6]), .Y(scan_out));
  atu_part \gen_part[0].u_part  (.clk(clk_buffered), .rsp_valid(rsp_valid[0]));
  atu_part \gen_part[1].u_part  (.clk(clk_buffered), .rsp_valid(rsp_valid[1]));
  atu_part \gen_part[2].u_part  (.clk(clk_buffered), .rsp_valid(rsp_valid[2]));
  atu_part \gen_part[3].u_part  (.clk(clk_buffered), .rsp_valid(rsp_valid[3]));
  atu_part \gen_part[4].u_part  (.clk(clk_buffered), .rsp_valid(rsp_valid[4]));
  atu_part \gen_part[5].u_part  (.clk(clk_buffered), .rsp_valid(rsp_valid[5]));
  atu_part \gen_part[6].u_part  (.clk(clk_buffered), .rsp_valid(rsp_valid[6]));
  atu_part \gen_part[7].u_part  (.clk(clk_buffered), .rsp_valid(rsp_valid[7]));
endmodule
