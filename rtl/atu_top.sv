// Arrowtown-ATU top: request stage, crossbars, reset spine, ring and partitions
module atu_top
  import atu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         scan_clk_g0,
  input  logic         scan_clk_g1,
  input  logic         scan_clk_g2,
  input  logic         scan_clk_g3,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,
  input  logic         lsu_req_valid,
  output logic         lsu_req_ready,
  input  logic [7:0]   lsu_req_lane,
  input  logic [31:0]  lsu_req_op,
  input  logic [111:0] lsu_req_addr,
  input  logic [255:0] lsu_req_data,
  input  logic [255:0] lsu_req_cmp,
  output logic         lsu_acc_valid,
  output logic [7:0]   lsu_acc_mask,
  output logic [7:0]   lsu_rsp_valid,
  output logic [255:0] lsu_rsp_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [3:0]   ring_in_node,
  input  logic [3:0]   ring_in_reg,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_done,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [3:0]   ring_out_node,
  output logic [3:0]   ring_out_reg,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_done
);

  localparam int P = ATU_PARTITIONS;
  localparam int B = ATU_BANKS;

  logic                clk_core;
  logic                clk_ring;
  logic                core_rst;
  logic                ring_rst;
  logic [ATU_WEST-1:0] rst_level_q;
  logic                ring_rst_n_q;
  logic                ring_rst_node;
  logic [3:0]          scan_clk_g;

  logic [B*8-1:0]      issue_select;
  logic [31:0]         issue_op;
  logic [79:0]         issue_row;
  logic [7:0]          issue_oor;
  logic [255:0]        issue_data;
  logic [255:0]        issue_cmp;
  logic [B-1:0]        issue_replay;
  logic [3:0]          count_event;
  logic [5:0]          mode;
  logic                mode_loaded;

  logic [B-1:0]        req_valid;
  logic [B-1:0]        req_oor;
  logic [B*4-1:0]      req_op;
  logic [B*10-1:0]     req_addr;
  logic [B*32-1:0]     req_data;
  logic [B*32-1:0]     req_cmp;
  logic [B*3-1:0]      req_lane;
  logic [B-1:0]        req_replay;
  logic [B-1:0]        rsp_valid;
  logic [B*32-1:0]     rsp_data;
  logic [B*3-1:0]      rsp_lane;

  // ring stages in ring order, stage 0 is the top's node
  logic [P:0]          stage_valid;
  logic [P:0]          stage_write;
  logic [P:0][3:0]     stage_node;
  logic [P:0][3:0]     stage_reg;
  logic [P:0][31:0]    stage_data;
  logic [P:0]          stage_done;

  logic [P-1:0][1:0]   part_scan_in;
  logic [P-1:0][1:0]   part_scan_out;

  // clocks
  atu_clk_mux u_clk_mux_core (
    .clk(clk),
    .scan_clk(scan_clk_g0),
    .scan_en(scan_en),
    .clk_out(clk_core)
  );

  atu_clk_mux u_clk_mux_ring (
    .clk(ring_clk),
    .scan_clk(scan_clk_g0),
    .scan_en(scan_en),
    .clk_out(clk_ring)
  );

  assign scan_clk_g = {scan_clk_g3, scan_clk_g2, scan_clk_g1, scan_clk_g0};

  // resets
  atu_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n_async(rst_n),
    .rst(core_rst)
  );

  atu_reset_sync u_ring_reset_sync (
    .clk(clk_ring),
    .rst_n_async(ring_rst_n),
    .rst(ring_rst)
  );

  // core reset up the spine, one register a level
  always_ff @(posedge clk_core) begin
    rst_level_q[0] <= ~core_rst;
    for (int level = 1; level < ATU_WEST; level++) begin
      rst_level_q[level] <= rst_level_q[level-1];
    end
  end

  always_ff @(posedge clk_ring) begin
    ring_rst_n_q <= ~ring_rst;
  end

  // The partitions leave the ring reset a ring cycle after the top's node,
  // when the first flit that the top's node takes reaches partition 0, so no
  // flit is performed here and dropped further on. The partitions register
  // ring_rst_n_q once more, and the top's node takes it straight.
  assign ring_rst_node = ~ring_rst_n_q;

  // request stage and crossbars
  atu_req u_req (
    .clk(clk_core),
    .rst(core_rst),
    .lsu_req_valid(lsu_req_valid),
    .lsu_req_ready(lsu_req_ready),
    .lsu_req_lane(lsu_req_lane),
    .lsu_req_op(lsu_req_op),
    .lsu_req_addr(lsu_req_addr),
    .lsu_req_data(lsu_req_data),
    .lsu_req_cmp(lsu_req_cmp),
    .lsu_acc_valid(lsu_acc_valid),
    .lsu_acc_mask(lsu_acc_mask),
    .mode_issue_limit(mode[3:0]),
    .mode_loaded(mode_loaded),
    .issue_select(issue_select),
    .issue_op(issue_op),
    .issue_row(issue_row),
    .issue_oor(issue_oor),
    .issue_data(issue_data),
    .issue_cmp(issue_cmp),
    .issue_replay(issue_replay),
    .count_beat(count_event[0]),
    .count_replayed_beat(count_event[1]),
    .count_replay_cycle(count_event[2]),
    .count_fp_hold(count_event[3])
  );

  atu_xbar_req u_xbar_req (
    .clk(clk_core),
    .rst(core_rst),
    .issue_select(issue_select),
    .issue_op(issue_op),
    .issue_row(issue_row),
    .issue_oor(issue_oor),
    .issue_data(issue_data),
    .issue_cmp(issue_cmp),
    .issue_replay(issue_replay),
    .req_valid(req_valid),
    .req_oor(req_oor),
    .req_op(req_op),
    .req_addr(req_addr),
    .req_data(req_data),
    .req_cmp(req_cmp),
    .req_lane(req_lane),
    .req_replay(req_replay)
  );

  atu_xbar_rsp u_xbar_rsp (
    .clk(clk_core),
    .rst(core_rst),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_lane(rsp_lane),
    .lsu_rsp_valid(lsu_rsp_valid),
    .lsu_rsp_data(lsu_rsp_data)
  );

  // top ring node
  atu_ring_node #(
    .NUM_COUNTERS(4),
    .MODE_MASK(6'h3F)
  ) u_ring_node (
    .ring_clk(clk_ring),
    .ring_rst(ring_rst_node),
    .node_id(TOP_NODE),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_node(ring_in_node),
    .ring_in_reg(ring_in_reg),
    .ring_in_data(ring_in_data),
    .ring_in_done(ring_in_done),
    .ring_out_valid(stage_valid[0]),
    .ring_out_write(stage_write[0]),
    .ring_out_node(stage_node[0]),
    .ring_out_reg(stage_reg[0]),
    .ring_out_data(stage_data[0]),
    .ring_out_done(stage_done[0]),
    .clk(clk_core),
    .rst(core_rst),
    .count_event(count_event),
    .mode(mode),
    .mode_loaded(mode_loaded)
  );

  // The partitions see the ring reset a cycle after the top's node, so we
  // mask the last partition's input to keep older flits off ring_out from the
  // second cycle in which the top's node is reset. The mask stays ahead of
  // that partition's register, because a gate at the port would give
  // ring_out_valid a second, short path that no timing model can describe.
  logic last_in_valid;
  assign last_in_valid = stage_valid[P-1] & ring_rst_n_q;
  assign ring_out_valid = stage_valid[P];
  assign ring_out_write = stage_write[P];
  assign ring_out_node = stage_node[P];
  assign ring_out_reg = stage_reg[P];
  assign ring_out_data = stage_data[P];
  assign ring_out_done = stage_done[P];

  // partitions
  for (genvar p = 0; p < P; p++) begin : gen_part
    localparam int POSITION = ring_position(p);
    localparam int LEVEL = part_level(p);
    localparam int GROUP = part_group(p);

    // the east partition of a level follows the west one on each chain
    if (part_is_west(p)) begin : gen_scan_west
      assign part_scan_in[p] = scan_in[2*GROUP +: 2];
    end else begin : gen_scan_east
      assign part_scan_in[p] = part_scan_out[p-ATU_WEST];
    end

    atu_part u_part (
      .clk(clk),
      .ring_clk(ring_clk),
      .scan_clk(scan_clk_g[GROUP]),
      .rst_n(rst_level_q[LEVEL]),
      .ring_rst_n(ring_rst_n_q),
      .scan_en(scan_en),
      .part_id(3'(p)),
      .req_valid(req_valid[2*p +: 2]),
      .req_oor(req_oor[2*p +: 2]),
      .req_op(req_op[8*p +: 8]),
      .req_addr(req_addr[20*p +: 20]),
      .req_data(req_data[64*p +: 64]),
      .req_cmp(req_cmp[64*p +: 64]),
      .req_lane(req_lane[6*p +: 6]),
      .req_replay(req_replay[2*p +: 2]),
      .rsp_valid(rsp_valid[2*p +: 2]),
      .rsp_data(rsp_data[64*p +: 64]),
      .rsp_lane(rsp_lane[6*p +: 6]),
      .ring_in_valid(POSITION == P ? last_in_valid : stage_valid[POSITION-1]),
      .ring_in_write(stage_write[POSITION-1]),
      .ring_in_node(stage_node[POSITION-1]),
      .ring_in_reg(stage_reg[POSITION-1]),
      .ring_in_data(stage_data[POSITION-1]),
      .ring_in_done(stage_done[POSITION-1]),
      .ring_out_valid(stage_valid[POSITION]),
      .ring_out_write(stage_write[POSITION]),
      .ring_out_node(stage_node[POSITION]),
      .ring_out_reg(stage_reg[POSITION]),
      .ring_out_data(stage_data[POSITION]),
      .ring_out_done(stage_done[POSITION]),
      .scan_in(part_scan_in[p]),
      .scan_out(part_scan_out[p])
    );
  end

  // chain ends of each group; a group without partitions is stitched by the flow
  for (genvar g = 0; g < 4; g++) begin : gen_scan_group
    localparam int LEVEL = (P == 6) ? g - 1 : g;

    if (LEVEL < 0 || LEVEL >= ATU_WEST) begin : gen_empty
      assign scan_out[2*g +: 2] = 2'b00;
    end else if (LEVEL < ATU_EAST) begin : gen_pair
      assign scan_out[2*g +: 2] = part_scan_out[ATU_WEST+LEVEL];
    end else begin : gen_single
      assign scan_out[2*g +: 2] = part_scan_out[LEVEL];
    end
  end

  assign scan_out[9:8] = 2'b00;

endmodule
