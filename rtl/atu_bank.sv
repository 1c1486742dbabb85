// One bank of 1,024 words: a fixed pipeline that reads a word, applies the op
// and writes the new value back, returning the old value five cycles after the
// request. Ops still in flight to the same word hand their result forward to
// the op in E1 through one-hot selects computed a stage earlier, so every op
// sees the effect of every earlier op without stalls.
module atu_bank
  import atu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic        req_oor,
  input  logic [3:0]  req_op,
  input  logic [9:0]  req_row,
  input  logic [31:0] req_data,
  input  logic [31:0] req_cmp,
  input  logic [2:0]  req_lane,
  output logic        rsp_valid,
  output logic [31:0] rsp_data,
  output logic [2:0]  rsp_lane,
  output logic        count_op,
  output logic        count_forward
);

  // R0: partition input register
  logic r0_valid;
  logic r0_oor;
  logic [3:0] r0_op;
  logic [9:0] r0_row;
  logic [31:0] r0_data;
  logic [31:0] r0_cmp;
  logic [2:0] r0_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= req_valid;
    end
    r0_oor <= req_oor;
    r0_op <= req_op;
    r0_row <= req_row;
    r0_data <= req_data;
    r0_cmp <= req_cmp;
    r0_lane <= req_lane;
  end

  // stage R0: SRAM read
  logic r0_read;
  logic [3:0] read_enable;
  logic [63:0] read_data [4];

  assign r0_read = r0_valid & ~r0_oor;

  for (genvar index = 0; index < 4; index++) begin : gen_read_enable
    assign read_enable[index] = r0_read & (r0_row[9:8] == 2'(index));
  end

  logic r1_valid;
  logic r1_oor;
  logic [3:0] r1_op;
  logic [9:0] r1_row;
  logic [31:0] r1_data;
  logic [31:0] r1_cmp;
  logic [2:0] r1_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
    end
    r1_oor <= r0_oor;
    r1_op <= r0_op;
    r1_row <= r0_row;
    r1_data <= r0_data;
    r1_cmp <= r0_cmp;
    r1_lane <= r0_lane;
  end

  // stage R1: word select
  logic [63:0] r1_line;
  logic [31:0] r1_word;

  assign r1_line = read_data[r1_row[9:8]];
  assign r1_word = r1_row[0] ? r1_line[63:32] : r1_line[31:0];

  // stage R1: compares against the ops ahead, youngest first
  logic r1_live;
  logic e1_live;
  logic [9:0] e1_row;
  logic e2_live;
  logic [9:0] e2_row;
  logic e3_live;
  logic [9:0] e3_row;
  logic w_live;
  logic [9:0] w_row;
  logic match_e1;
  logic match_e2;
  logic match_e3;
  logic match_w;

  assign r1_live = r1_valid & ~r1_oor;
  assign match_e1 = r1_live & e1_live & (r1_row == e1_row);
  assign match_e2 = r1_live & e2_live & (r1_row == e2_row);
  assign match_e3 = r1_live & e3_live & (r1_row == e3_row);
  assign match_w = r1_live & w_live & (r1_row == w_row);

  logic e1_valid;
  logic [3:0] e1_op;
  logic [31:0] e1_data;
  logic [31:0] e1_cmp;
  logic [2:0] e1_lane;
  logic [31:0] e1_word;
  logic e1_from_e2;
  logic e1_from_e3;
  logic e1_from_w;
  logic e1_from_wb1;
  logic e1_from_sram;

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
      e1_live <= 1'b0;
    end else begin
      e1_valid <= r1_valid;
      e1_live <= r1_live;
    end
    e1_op <= r1_op;
    e1_row <= r1_row;
    e1_data <= r1_data;
    e1_cmp <= r1_cmp;
    e1_lane <= r1_lane;
    e1_word <= r1_word;
    e1_from_e2 <= match_e1;
    e1_from_e3 <= match_e2 & ~match_e1;
    e1_from_w <= match_e3 & ~match_e2 & ~match_e1;
    e1_from_wb1 <= match_w & ~match_e3 & ~match_e2 & ~match_e1;
    e1_from_sram <= r1_live & ~match_w & ~match_e3 & ~match_e2 & ~match_e1;
  end

  // stage E1: bypass mux, all selects clear for an out-of-range op
  logic [31:0] e2_result;
  logic [31:0] e3_result;
  logic [31:0] w_result;
  logic [31:0] wb1_result;
  logic [31:0] e1_old;
  logic [31:0] e1_result;
  logic e1_write;
  logic e1_forwarded;

  assign e1_old = ({32{e1_from_e2}} & e2_result)
                | ({32{e1_from_e3}} & e3_result)
                | ({32{e1_from_w}} & w_result)
                | ({32{e1_from_wb1}} & wb1_result)
                | ({32{e1_from_sram}} & e1_word);
  assign e1_forwarded = e1_from_e2 | e1_from_e3 | e1_from_w | e1_from_wb1;

  atu_alu_int u_alu (
    .op(e1_op),
    .old_value(e1_old),
    .operand(e1_data),
    .compare(e1_cmp),
    .result(e1_result),
    .write(e1_write)
  );

  logic [31:0] fadd32_sum;
  logic [31:0] fadd16x2_sum;

  atu_fadd32 u_fadd32 (
    .clk(clk),
    .a(e1_old),
    .b(e1_data),
    .sum(fadd32_sum)
  );

  atu_fadd16x2 u_fadd16x2 (
    .clk(clk),
    .a(e1_old),
    .b(e1_data),
    .sum(fadd16x2_sum)
  );

  logic e2_valid;
  logic e2_write;
  logic e2_fadd32;
  logic e2_fadd16x2;
  logic [2:0] e2_lane;
  logic [31:0] e2_old;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid <= 1'b0;
      e2_live <= 1'b0;
      e2_write <= 1'b0;
      count_op <= 1'b0;
      count_forward <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
      e2_live <= e1_live;
      e2_write <= e1_live & e1_write;
      count_op <= e1_valid;
      count_forward <= e1_valid & e1_forwarded;
    end
    e2_fadd32 <= e1_op == OP_FADD;
    e2_fadd16x2 <= e1_op == OP_HADD;
    e2_row <= e1_row;
    e2_lane <= e1_lane;
    e2_old <= e1_old;
    e2_result <= e1_result;
  end

  // stage E2: partition output register
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= e2_valid;
    end
    rsp_data <= e2_old;
    rsp_lane <= e2_lane;
  end

  logic e3_write;
  logic e3_fadd32;
  logic e3_fadd16x2;

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_live <= 1'b0;
      e3_write <= 1'b0;
    end else begin
      e3_live <= e2_live;
      e3_write <= e2_write;
    end
    e3_fadd32 <= e2_fadd32;
    e3_fadd16x2 <= e2_fadd16x2;
    e3_row <= e2_row;
    e3_result <= e2_result;
  end

  // stage E3: final result
  logic e3_integer;

  assign e3_integer = ~e3_fadd32 & ~e3_fadd16x2;

  logic w_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_live <= 1'b0;
      w_write <= 1'b0;
    end else begin
      w_live <= e3_live;
      w_write <= e3_write;
    end
    w_row <= e3_row;
    w_result <= ({32{e3_fadd32}} & fadd32_sum)
              | ({32{e3_fadd16x2}} & fadd16x2_sum)
              | ({32{e3_integer}} & e3_result);
  end

  // stage W: write on the falling edge, held one more cycle for forwarding
  logic [3:0] write_enable;
  logic [63:0] write_mask;

  for (genvar index = 0; index < 4; index++) begin : gen_write_enable
    assign write_enable[index] = w_write & (w_row[9:8] == 2'(index));
  end

  assign write_mask = {{32{w_row[0]}}, {32{~w_row[0]}}};

  always_ff @(posedge clk) begin
    wb1_result <= w_result;
  end

  // SRAMs by row[9:8]
  atu_sram u_sram0 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_enable[0]),
    .read_row(r0_row[7:1]),
    .read_data(read_data[0]),
    .write_enable(write_enable[0]),
    .write_row(w_row[7:1]),
    .write_data({w_result, w_result}),
    .write_mask(write_mask)
  );

  atu_sram u_sram1 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_enable[1]),
    .read_row(r0_row[7:1]),
    .read_data(read_data[1]),
    .write_enable(write_enable[1]),
    .write_row(w_row[7:1]),
    .write_data({w_result, w_result}),
    .write_mask(write_mask)
  );

  atu_sram u_sram2 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_enable[2]),
    .read_row(r0_row[7:1]),
    .read_data(read_data[2]),
    .write_enable(write_enable[2]),
    .write_row(w_row[7:1]),
    .write_data({w_result, w_result}),
    .write_mask(write_mask)
  );

  atu_sram u_sram3 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_enable[3]),
    .read_row(r0_row[7:1]),
    .read_data(read_data[3]),
    .write_enable(write_enable[3]),
    .write_row(w_row[7:1]),
    .write_data({w_result, w_result}),
    .write_mask(write_mask)
  );

endmodule
