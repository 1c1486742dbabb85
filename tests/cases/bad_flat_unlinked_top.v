// atu_top with one cell that no Liberty file or netlist defines, so the link must fail
module atu_top (clk, lsu_req_ready);
  input clk;
  output lsu_req_ready;
  wire clk_buffered;

  NOSUCHBUFx2_ASAP7_75t_L u_missing (.A(clk), .Y(clk_buffered));
  atu_part \gen_part[0].u_part  (.clk(clk_buffered), .rsp_valid(lsu_req_ready));
endmodule
