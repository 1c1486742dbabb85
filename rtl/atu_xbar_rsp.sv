// Response crossbar, bank responses to the lane response registers
module atu_xbar_rsp
  import atu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [ATU_BANKS-1:0]    rsp_valid,
  input  logic [ATU_BANKS*32-1:0] rsp_data,
  input  logic [ATU_BANKS*3-1:0]  rsp_lane,
  output logic [7:0]              lsu_rsp_valid,
  output logic [255:0]            lsu_rsp_data
);

  logic [7:0]   lane_valid;
  logic [255:0] lane_data;

  // at most one bank answers a lane in a cycle
  always_comb begin
    lane_valid = '0;
    lane_data = '0;
    for (int l = 0; l < 8; l++) begin
      for (int b = 0; b < ATU_BANKS; b++) begin
        if (rsp_valid[b] & (rsp_lane[3*b +: 3] == 3'(l))) begin
          lane_valid[l] = 1'b1;
          lane_data[32*l +: 32] = lane_data[32*l +: 32] | rsp_data[32*b +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lsu_rsp_valid <= '0;
    end else begin
      lsu_rsp_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    lsu_rsp_data <= lane_data;
  end

endmodule
