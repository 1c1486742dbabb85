// Register ring node, shared by the top and the partitions.
// Each node is one ring register stage that performs flits addressed to it on
// ID, MODE, SNAP and the counter registers. MODE crosses to the core through a
// held transfer register and a request/acknowledge handshake in which every
// change of the request level is one transfer, and a SNAP write asks the core
// to copy its counters into held snapshot registers that cross back the same
// way. Each side watches the other's reset through a synchronizer: a core reset
// ends a snapshot with zeros and makes the ring send MODE again, and a ring
// reset makes the core drop its acknowledges.
module atu_ring_node
  import atu_pkg::*;
#(
  parameter int NUM_COUNTERS = 6,
  parameter logic [5:0] MODE_MASK = 6'h30
) (
  input  logic                         ring_clk,
  input  logic                         ring_rst,
  input  logic [3:0]                   node_id,
  input  logic                         ring_in_valid,
  input  logic                         ring_in_write,
  input  logic [3:0]                   ring_in_node,
  input  logic [3:0]                   ring_in_reg,
  input  logic [31:0]                  ring_in_data,
  input  logic                         ring_in_done,
  output logic                         ring_out_valid,
  output logic                         ring_out_write,
  output logic [3:0]                   ring_out_node,
  output logic [3:0]                   ring_out_reg,
  output logic [31:0]                  ring_out_data,
  output logic                         ring_out_done,
  input  logic                         clk,
  input  logic                         rst,
  input  logic [NUM_COUNTERS-1:0]      count_event,
  output logic [5:0]                   mode,
  output logic                         mode_loaded
);

  localparam logic [5:0] MODE_RESET = MODE_DEFAULT & MODE_MASK;

  logic                         hit;
  logic                         mode_write;
  logic                         snap_write;
  logic [31:0]                  read_data;
  logic [5:0]                   mode_q;
  logic                         mode_pending_q;
  logic                         mode_req_q;
  logic [5:0]                   mode_xfer_q;
  logic                         mode_idle;
  logic                         mode_launch;
  logic                         snap_busy_q;
  logic                         snap_sent_q;
  logic                         snap_req_q;
  logic                         snap_idle;
  logic                         snap_launch;
  logic                         snap_land;
  logic [NUM_COUNTERS-1:0][31:0] shadow_q;
  logic                         ring_rst_q;
  logic                         core_rst_seen;
  logic                         mode_ack_seen;
  logic                         snap_ack_seen;
  logic                         core_rst_q;
  logic                         ring_rst_seen;
  logic                         mode_req_seen;
  logic                         snap_req_seen;
  logic                         mode_ack_q;
  logic                         mode_take;
  logic                         snap_ack_q;
  logic                         snap_take;
  logic [NUM_COUNTERS-1:0][31:0] count_q;
  logic [NUM_COUNTERS-1:0][31:0] snap_hold_q;

  // flit decode
  assign hit = ring_in_valid & ~ring_in_done & (ring_in_node == node_id);
  assign mode_write = hit & ring_in_write & (ring_in_reg == REG_MODE);
  assign snap_write = hit & ring_in_write & (ring_in_reg == REG_SNAP);

  always_comb begin
    read_data = '0;
    if (ring_in_reg == REG_ID) begin
      read_data[3:0] = node_id;
      read_data[7:4] = 4'(ATU_PARTITIONS);
    end
    if (ring_in_reg == REG_MODE) begin
      read_data[5:0] = mode_q;
    end
    if (ring_in_reg == REG_SNAP) begin
      read_data[0] = snap_busy_q;
    end
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (ring_in_reg == 4'(REG_CNT0 + i)) begin
        read_data = shadow_q[i];
      end
    end
  end

  // flit stage
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_write <= ring_in_write;
    ring_out_node <= ring_in_node;
    ring_out_reg <= ring_in_reg;
    ring_out_done <= ring_in_done | hit;
    if (hit & ~ring_in_write) begin
      ring_out_data <= read_data;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // core side as seen from the ring
  atu_sync u_sync_core_rst (
    .clk(ring_clk),
    .d(core_rst_q),
    .q(core_rst_seen)
  );

  atu_sync u_sync_mode_ack (
    .clk(ring_clk),
    .d(mode_ack_q),
    .q(mode_ack_seen)
  );

  atu_sync u_sync_snap_ack (
    .clk(ring_clk),
    .d(snap_ack_q),
    .q(snap_ack_seen)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst;
  end

  // MODE and its transfer to the core
  assign mode_idle = (mode_req_q == mode_ack_seen);
  assign mode_launch = ~ring_rst & ~core_rst_seen & mode_pending_q & mode_idle;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      mode_q <= MODE_RESET;
      mode_pending_q <= 1'b1;
      mode_req_q <= 1'b0;
    end else begin
      if (mode_write) begin
        mode_q <= ring_in_data[5:0] & MODE_MASK;
      end
      mode_pending_q <= (mode_pending_q & ~mode_launch) | mode_write | core_rst_seen;
      if (mode_launch) begin
        mode_req_q <= ~mode_req_q;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (mode_launch) begin
      mode_xfer_q <= mode_q;
    end
  end

  // snapshot request and shadow registers
  assign snap_idle = (snap_req_q == snap_ack_seen);
  assign snap_launch = snap_busy_q & ~snap_sent_q & snap_idle & ~core_rst_seen;
  assign snap_land = snap_sent_q & snap_idle & ~core_rst_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_busy_q <= 1'b0;
      snap_sent_q <= 1'b0;
      snap_req_q <= 1'b0;
    end else if (core_rst_seen) begin
      snap_busy_q <= 1'b0;
      snap_sent_q <= 1'b0;
    end else begin
      if (snap_write & ~snap_busy_q) begin
        snap_busy_q <= 1'b1;
      end else if (snap_land) begin
        snap_busy_q <= 1'b0;
      end
      if (snap_launch) begin
        snap_req_q <= ~snap_req_q;
        snap_sent_q <= 1'b1;
      end else if (snap_land) begin
        snap_sent_q <= 1'b0;
      end
    end
  end

  // A core reset clears the snapshot, in flight or landed. The far partitions
  // see the reset a few cycles after the top, so a copy taken just before it
  // can still land; clearing on the synchronized reset keeps every node alike.
  always_ff @(posedge ring_clk) begin
    if (ring_rst | core_rst_seen) begin
      shadow_q <= '0;
    end else if (snap_land) begin
      shadow_q <= snap_hold_q;
    end
  end

  // ring side as seen from the core
  always_ff @(posedge clk) begin
    core_rst_q <= rst;
  end

  atu_sync u_sync_ring_rst (
    .clk(clk),
    .d(ring_rst_q),
    .q(ring_rst_seen)
  );

  atu_sync u_sync_mode_req (
    .clk(clk),
    .d(mode_req_q),
    .q(mode_req_seen)
  );

  atu_sync u_sync_snap_req (
    .clk(clk),
    .d(snap_req_q),
    .q(snap_req_seen)
  );

  // The acknowledges have no reset of their own. The ring sends MODE again
  // once it has seen a core reset, so a MODE transfer that arrives during the
  // reset is acknowledged without being loaded: taken after the reset, it
  // would run the first beats on a copy older than the one sent again. The
  // snapshot acknowledge is held through the reset, and the ring ignores the
  // copy that it brings.
  assign mode_take = ~rst & ~ring_rst_seen & (mode_req_seen != mode_ack_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_RESET;
      mode_loaded <= 1'b0;
    end else if (mode_take) begin
      mode <= mode_xfer_q;
      mode_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_rst_seen) begin
      mode_ack_q <= 1'b0;
    end else if (rst | mode_take) begin
      mode_ack_q <= mode_req_seen;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (rst | mode[5]) begin
        count_q[i] <= '0;
      end else if (mode[4] & count_event[i]) begin
        count_q[i] <= count_q[i] + 32'd1;
      end
    end
  end

  // snapshot copy
  assign snap_take = ~rst & ~ring_rst_seen & (snap_req_seen != snap_ack_q);

  always_ff @(posedge clk) begin
    if (ring_rst_seen) begin
      snap_ack_q <= 1'b0;
    end else if (snap_take) begin
      snap_ack_q <= snap_req_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_take) begin
      snap_hold_q <= count_q;
    end
  end

endmodule
