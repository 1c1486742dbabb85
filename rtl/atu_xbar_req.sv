// Request crossbar, issue registers to the per-bank port registers
module atu_xbar_req
  import atu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [ATU_BANKS*8-1:0]  issue_select,
  input  logic [31:0]             issue_op,
  input  logic [79:0]             issue_row,
  input  logic [7:0]              issue_oor,
  input  logic [255:0]            issue_data,
  input  logic [255:0]            issue_cmp,
  input  logic [ATU_BANKS-1:0]    issue_replay,
  output logic [ATU_BANKS-1:0]    req_valid,
  output logic [ATU_BANKS-1:0]    req_oor,
  output logic [ATU_BANKS*4-1:0]  req_op,
  output logic [ATU_BANKS*10-1:0] req_addr,
  output logic [ATU_BANKS*32-1:0] req_data,
  output logic [ATU_BANKS*32-1:0] req_cmp,
  output logic [ATU_BANKS*3-1:0]  req_lane,
  output logic [ATU_BANKS-1:0]    req_replay
);

  logic [ATU_BANKS-1:0]    bank_valid;
  logic [ATU_BANKS-1:0]    bank_oor;
  logic [ATU_BANKS*4-1:0]  bank_op;
  logic [ATU_BANKS*10-1:0] bank_row;
  logic [ATU_BANKS*32-1:0] bank_data;
  logic [ATU_BANKS*32-1:0] bank_cmp;
  logic [ATU_BANKS*3-1:0]  bank_lane;

  // one-hot AND-OR select of the lane for each bank
  always_comb begin
    bank_valid = '0;
    bank_oor = '0;
    bank_op = '0;
    bank_row = '0;
    bank_data = '0;
    bank_cmp = '0;
    bank_lane = '0;
    for (int b = 0; b < ATU_BANKS; b++) begin
      for (int l = 0; l < 8; l++) begin
        if (issue_select[8*b+l]) begin
          bank_valid[b] = 1'b1;
          bank_oor[b] = bank_oor[b] | issue_oor[l];
          bank_op[4*b +: 4] = bank_op[4*b +: 4] | issue_op[4*l +: 4];
          bank_row[10*b +: 10] = bank_row[10*b +: 10] | issue_row[10*l +: 10];
          bank_data[32*b +: 32] = bank_data[32*b +: 32] | issue_data[32*l +: 32];
          bank_cmp[32*b +: 32] = bank_cmp[32*b +: 32] | issue_cmp[32*l +: 32];
          bank_lane[3*b +: 3] = bank_lane[3*b +: 3] | 3'(l);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= '0;
      req_replay <= '0;
    end else begin
      req_valid <= bank_valid;
      req_replay <= issue_replay;
    end
  end

  always_ff @(posedge clk) begin
    req_oor <= bank_oor;
    req_op <= bank_op;
    req_addr <= bank_row;
    req_data <= bank_data;
    req_cmp <= bank_cmp;
    req_lane <= bank_lane;
  end

endmodule
