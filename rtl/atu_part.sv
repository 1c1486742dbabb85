// Partition: two banks and a ring node
module atu_part
  import atu_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [2:0]  part_id,
  input  logic [1:0]  req_valid,
  input  logic [1:0]  req_oor,
  input  logic [7:0]  req_op,
  input  logic [19:0] req_addr,
  input  logic [63:0] req_data,
  input  logic [63:0] req_cmp,
  input  logic [5:0]  req_lane,
  input  logic [1:0]  req_replay,
  output logic [1:0]  rsp_valid,
  output logic [63:0] rsp_data,
  output logic [5:0]  rsp_lane,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [3:0]  ring_in_node,
  input  logic [3:0]  ring_in_reg,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_done,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [3:0]  ring_out_node,
  output logic [3:0]  ring_out_reg,
  output logic [31:0] ring_out_data,
  output logic        ring_out_done,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic       clk_core;
  logic       clk_ring;
  logic       rst_q;
  logic       ring_rst_q;
  logic [1:0] replay_q;
  logic [1:0] count_op;
  logic [1:0] count_forward;
  logic [5:0] count_event;
  logic [5:0] mode;
  logic       mode_loaded;

  // clocks
  atu_clk_mux u_clk_mux_core (
    .clk(clk),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .clk_out(clk_core)
  );

  atu_clk_mux u_clk_mux_ring (
    .clk(ring_clk),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .clk_out(clk_ring)
  );

  // resets, already synchronous here
  always_ff @(posedge clk_core) begin
    rst_q <= ~rst_n;
  end

  always_ff @(posedge clk_ring) begin
    ring_rst_q <= ~ring_rst_n;
  end

  // banks
  atu_bank u_bank0 (
    .clk(clk_core),
    .rst(rst_q),
    .scan_en(scan_en),
    .req_valid(req_valid[0]),
    .req_oor(req_oor[0]),
    .req_op(req_op[3:0]),
    .req_row(req_addr[9:0]),
    .req_data(req_data[31:0]),
    .req_cmp(req_cmp[31:0]),
    .req_lane(req_lane[2:0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_data(rsp_data[31:0]),
    .rsp_lane(rsp_lane[2:0]),
    .count_op(count_op[0]),
    .count_forward(count_forward[0])
  );

  atu_bank u_bank1 (
    .clk(clk_core),
    .rst(rst_q),
    .scan_en(scan_en),
    .req_valid(req_valid[1]),
    .req_oor(req_oor[1]),
    .req_op(req_op[7:4]),
    .req_row(req_addr[19:10]),
    .req_data(req_data[63:32]),
    .req_cmp(req_cmp[63:32]),
    .req_lane(req_lane[5:3]),
    .rsp_valid(rsp_valid[1]),
    .rsp_data(rsp_data[63:32]),
    .rsp_lane(rsp_lane[5:3]),
    .count_op(count_op[1]),
    .count_forward(count_forward[1])
  );

  // replay cycles of each bank
  always_ff @(posedge clk_core) begin
    if (rst_q) begin
      replay_q <= '0;
    end else begin
      replay_q <= req_replay;
    end
  end

  assign count_event = {replay_q[1], count_forward[1], count_op[1], replay_q[0], count_forward[0], count_op[0]};

  // register ring
  atu_ring_node #(
    .NUM_COUNTERS(6),
    .MODE_MASK(6'h30)
  ) u_ring_node (
    .ring_clk(clk_ring),
    .ring_rst(ring_rst_q),
    .node_id({1'b0, part_id}),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_node(ring_in_node),
    .ring_in_reg(ring_in_reg),
    .ring_in_data(ring_in_data),
    .ring_in_done(ring_in_done),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_node(ring_out_node),
    .ring_out_reg(ring_out_reg),
    .ring_out_data(ring_out_data),
    .ring_out_done(ring_out_done),
    .clk(clk_core),
    .rst(rst_q),
    .count_event(count_event),
    .mode(mode),
    .mode_loaded(mode_loaded)
  );

  // chains are stitched by the flow
  assign scan_out = 2'b00;

endmodule
