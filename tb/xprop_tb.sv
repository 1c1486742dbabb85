// Four-state reset bench of atu_top: no control output unknown after reset
`timescale 1ns/1fs

module xprop_tb;

  localparam int PARTS = atu_pkg::ATU_PARTITIONS;
  localparam int TOP_NODE = 8;
  localparam int WORDS_USED = 32;
  localparam real CLK_PERIOD = 1.1111;
  localparam real RING_PERIOD = 10.0;

  // minimum reset lengths of the interface document, in cycles of each clock
  localparam int CORE_RESET_CORE_CYCLES = 48;
  localparam int CORE_RESET_RING_CYCLES = 4;
  localparam int RING_RESET_RING_CYCLES = 4;
  localparam int RING_RESET_CORE_CYCLES = 16;

  localparam int READY_TIMEOUT_CYCLES = 400;
  localparam int MAX_ERRORS = 20;

  localparam logic [3:0] OP_LOAD = 4'd0;
  localparam logic [3:0] OP_STORE = 4'd1;
  localparam logic [3:0] OP_EXCH = 4'd2;
  localparam logic [3:0] OP_CAS = 4'd3;
  localparam logic [3:0] OP_ADD = 4'd4;
  localparam logic [3:0] OP_SMIN = 4'd6;
  localparam logic [3:0] OP_UMAX = 4'd9;
  localparam logic [3:0] OP_AND = 4'd10;
  localparam logic [3:0] OP_XOR = 4'd12;
  localparam logic [3:0] OP_FADD = 4'd13;
  localparam logic [3:0] OP_HADD = 4'd14;

  localparam int REG_ID = 0;
  localparam int REG_MODE = 1;
  localparam int REG_SNAP = 2;
  localparam int REG_CNT0 = 3;

  // ports
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         scan_en;
  logic         scan_clk_g0;
  logic         scan_clk_g1;
  logic         scan_clk_g2;
  logic         scan_clk_g3;
  logic [9:0]   scan_in;
  wire  [9:0]   scan_out;

  logic         lsu_req_valid;
  wire          lsu_req_ready;
  logic [7:0]   lsu_req_lane;
  logic [31:0]  lsu_req_op;
  logic [111:0] lsu_req_addr;
  logic [255:0] lsu_req_data;
  logic [255:0] lsu_req_cmp;
  wire          lsu_acc_valid;
  wire  [7:0]   lsu_acc_mask;
  wire  [7:0]   lsu_rsp_valid;
  wire  [255:0] lsu_rsp_data;

  logic         ring_in_valid;
  logic         ring_in_write;
  logic [3:0]   ring_in_node;
  logic [3:0]   ring_in_reg;
  logic [31:0]  ring_in_data;
  logic         ring_in_done;
  wire          ring_out_valid;
  wire          ring_out_write;
  wire  [3:0]   ring_out_node;
  wire  [3:0]   ring_out_reg;
  wire  [31:0]  ring_out_data;
  wire          ring_out_done;

  atu_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_clk_g0    (scan_clk_g0),
    .scan_clk_g1    (scan_clk_g1),
    .scan_clk_g2    (scan_clk_g2),
    .scan_clk_g3    (scan_clk_g3),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lsu_req_valid  (lsu_req_valid),
    .lsu_req_ready  (lsu_req_ready),
    .lsu_req_lane   (lsu_req_lane),
    .lsu_req_op     (lsu_req_op),
    .lsu_req_addr   (lsu_req_addr),
    .lsu_req_data   (lsu_req_data),
    .lsu_req_cmp    (lsu_req_cmp),
    .lsu_acc_valid  (lsu_acc_valid),
    .lsu_acc_mask   (lsu_acc_mask),
    .lsu_rsp_valid  (lsu_rsp_valid),
    .lsu_rsp_data   (lsu_rsp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_node   (ring_in_node),
    .ring_in_reg    (ring_in_reg),
    .ring_in_data   (ring_in_data),
    .ring_in_done   (ring_in_done),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_node  (ring_out_node),
    .ring_out_reg   (ring_out_reg),
    .ring_out_data  (ring_out_data),
    .ring_out_done  (ring_out_done)
  );

  // clocks, asynchronous to each other
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.217;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  int cycle;
  int ring_cycle;

  always @(posedge clk) cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // errors
  int errors;

  task automatic error(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("XPROP ERROR cycle %0d ring_cycle %0d t=%0.3f ns: %s", cycle, ring_cycle, $realtime, message);
  endtask

  // Icarus 13 gets $isunknown wrong on a concatenation that holds a net, so
  // we test the XOR reduction instead.
  function automatic bit unknown(logic [1023:0] value);
    return (^value) === 1'bx;
  endfunction

  // checks on every cycle from the release of each reset
  bit core_watch;
  bit ring_watch;
  int core_checks;
  int ring_checks;

  always @(negedge clk) begin
    if (core_watch) begin
      core_checks++;
      if (unknown({lsu_req_ready, lsu_acc_valid, lsu_acc_mask, lsu_rsp_valid}))
        error($sformatf("core control outputs ready %b acc_valid %b acc_mask %b rsp_valid %b",
                        lsu_req_ready, lsu_acc_valid, lsu_acc_mask, lsu_rsp_valid));
    end
  end

  // The flit fields have no reset and only carry what entered the ring, so
  // they are checked from the cycle in which flits that entered after the
  // ring reset reach ring_out, and whenever ring_out_valid is high.
  int ring_release_cycle;
  int ring_fields_known_cycle;

  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b1 && ring_fields_known_cycle < 0 &&
        !unknown({ring_out_write, ring_out_node, ring_out_reg, ring_out_done}))
      ring_fields_known_cycle = ring_cycle;
    if (ring_watch) begin
      ring_checks++;
      if (unknown(ring_out_valid))
        error("ring_out_valid unknown");
      if ((ring_out_valid === 1'b1 || ring_cycle >= ring_release_cycle + PARTS + 1) &&
          unknown({ring_out_write, ring_out_node, ring_out_reg, ring_out_done}))
        error($sformatf("ring flit fields valid %b write %b node %b reg %b done %b",
                        ring_out_valid, ring_out_write, ring_out_node, ring_out_reg, ring_out_done));
    end
  end

  // responses
  // Each lane answers in issue order, which is beat order, so one queue a
  // lane says what each response must show: anything, known data or a value.
  typedef enum int {EXPECT_ANY, EXPECT_KNOWN, EXPECT_VALUE} expect_t;

  typedef struct packed {
    expect_t     kind;
    logic [31:0] value;
    int          addr;
  } response_t;

  localparam int QUEUE_DEPTH = 64;

  response_t lane_queue [8][QUEUE_DEPTH];
  int lane_head [8];
  int lane_tail [8];
  int responses;

  always @(negedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (lsu_rsp_valid[l] === 1'b1) begin
        logic [31:0] data;
        response_t want;
        data = lsu_rsp_data[32*l +: 32];
        responses++;
        if (lane_head[l] == lane_tail[l]) begin
          error($sformatf("lane %0d answers with no op outstanding", l));
        end else begin
          want = lane_queue[l][lane_head[l] % QUEUE_DEPTH];
          lane_head[l]++;
          if (want.kind != EXPECT_ANY && unknown(data))
            error($sformatf("lane %0d word 0x%04h returns %h", l, want.addr, data));
          else if (want.kind == EXPECT_VALUE && data !== want.value)
            error($sformatf("lane %0d word 0x%04h returns %h, stored %h", l, want.addr, data, want.value));
        end
      end
    end
  end

  // beats
  logic [7:0]   beat_lanes;
  logic [31:0]  beat_ops;
  logic [111:0] beat_addrs;
  logic [255:0] beat_data;
  logic [255:0] beat_cmp;
  expect_t      beat_expect [8];
  logic [31:0]  beat_value [8];
  int           beats_sent;

  task automatic beat_begin();
    beat_lanes = '0;
    beat_ops = '0;
    beat_addrs = '0;
    beat_data = '0;
    beat_cmp = '0;
  endtask

  task automatic beat_lane(int lane, logic [3:0] op, int addr, logic [31:0] data, logic [31:0] cmp,
                           expect_t kind, logic [31:0] value);
    beat_lanes[lane] = 1'b1;
    beat_ops[4*lane +: 4] = op;
    beat_addrs[14*lane +: 14] = 14'(addr);
    beat_data[32*lane +: 32] = data;
    beat_cmp[32*lane +: 32] = cmp;
    beat_expect[lane] = kind;
    beat_value[lane] = value;
  endtask

  // The beat is offered from a falling edge and taken on the next rising
  // edge at which lsu_req_ready is high.
  task automatic beat_send();
    response_t entry;
    do begin
      @(negedge clk);
      lsu_req_valid = 1'b1;
      lsu_req_lane = beat_lanes;
      lsu_req_op = beat_ops;
      lsu_req_addr = beat_addrs;
      lsu_req_data = beat_data;
      lsu_req_cmp = beat_cmp;
    end while (lsu_req_ready !== 1'b1);
    for (int l = 0; l < 8; l++) begin
      if (beat_lanes[l]) begin
        entry.kind = beat_expect[l];
        entry.value = beat_value[l];
        entry.addr = beat_addrs[14*l +: 14];
        lane_queue[l][lane_tail[l] % QUEUE_DEPTH] = entry;
        lane_tail[l]++;
      end
    end
    beats_sent++;
  endtask

  task automatic core_idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      lsu_req_valid = 1'b0;
    end
  endtask

  function automatic bit lanes_busy();
    for (int l = 0; l < 8; l++)
      if (lane_head[l] != lane_tail[l])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic core_drain();
    int waited;
    core_idle(1);
    waited = 0;
    while (lanes_busy() && waited < 200) begin
      core_idle(1);
      waited++;
    end
    if (lanes_busy())
      error("responses missing 200 cycles after the last beat");
    core_idle(4);
  endtask

  // register ring: one flit a ring cycle, answers in order at ring_out
  typedef struct packed {
    bit   write;
    int   node;
    int   register;
  } flit_t;

  flit_t       ring_queue [256];
  int          ring_head;
  int          ring_tail;
  logic [31:0] ring_value [16][16];
  int          ring_reads;

  task automatic ring_send(bit write, int node, int register, logic [31:0] data);
    flit_t flit;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_node = 4'(node);
    ring_in_reg = 4'(register);
    ring_in_data = data;
    ring_in_done = 1'b0;
    flit.write = write;
    flit.node = node;
    flit.register = register;
    ring_queue[ring_tail % 256] = flit;
    ring_tail++;
  endtask

  task automatic ring_wait();
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_head != ring_tail && waited < 4 * (PARTS + 1)) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_head != ring_tail) begin
      error($sformatf("%0d flits never left the ring", ring_tail - ring_head));
      ring_head = ring_tail;
    end
  endtask

  always @(negedge ring_clk) begin
    if (ring_watch && ring_out_valid === 1'b1) begin
      flit_t want;
      if (ring_head == ring_tail) begin
        error("flit at ring_out that was never sent");
      end else begin
        want = ring_queue[ring_head % 256];
        ring_head++;
        if (ring_out_write !== want.write || ring_out_node !== 4'(want.node) || ring_out_reg !== 4'(want.register))
          error($sformatf("flit at ring_out write %b node %0d reg %0d, sent write %0d node %0d reg %0d",
                          ring_out_write, ring_out_node, ring_out_reg, want.write, want.node, want.register));
        else if (ring_out_done !== 1'b1)
          error($sformatf("flit to node %0d reg %0d left the ring undone", want.node, want.register));
        if (!want.write) begin
          ring_reads++;
          ring_value[want.node][want.register] = ring_out_data;
          if (unknown(ring_out_data))
            error($sformatf("node %0d reg %0d reads %h", want.node, want.register, ring_out_data));
        end
      end
    end
  end

  function automatic int node_of(int index);
    return (index == PARTS) ? TOP_NODE : index;
  endfunction

  // snapshot of every node, then every counter read back
  task automatic snapshot_all();
    bit busy;
    int rounds;
    for (int index = 0; index <= PARTS; index++)
      ring_send(1'b1, node_of(index), REG_SNAP, 32'd1);
    ring_wait();
    rounds = 0;
    do begin
      busy = 1'b0;
      for (int index = 0; index <= PARTS; index++)
        ring_send(1'b0, node_of(index), REG_SNAP, 32'd0);
      ring_wait();
      for (int index = 0; index <= PARTS; index++)
        if (ring_value[node_of(index)][REG_SNAP][0] !== 1'b0)
          busy = 1'b1;
      rounds++;
    end while (busy && rounds < 10);
    if (busy)
      error("a snapshot stayed busy");
    for (int index = 0; index <= PARTS; index++)
      for (int register = REG_CNT0; register < REG_CNT0 + 6; register++)
        ring_send(1'b0, node_of(index), register, 32'd0);
    ring_wait();
  endtask

  // Words 0 to 31 cover every bank at rows 0 and 1, the two halves of one
  // SRAM row. Every op goes to a word stored before, because a CAS of an
  // unknown word has an unknown write enable.
  logic [31:0] word_value [WORDS_USED];
  bit [63:0] rng;

  function automatic logic [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  task automatic store_all(logic [31:0] base, expect_t kind);
    for (int beat = 0; beat < WORDS_USED / 8; beat++) begin
      beat_begin();
      for (int l = 0; l < 8; l++) begin
        int addr;
        addr = 8 * beat + l;
        beat_lane(l, OP_STORE, addr, base + 32'(addr) * 32'h0011_0101, 0, kind, 0);
        word_value[addr] = base + 32'(addr) * 32'h0011_0101;
      end
      beat_send();
    end
  endtask

  task automatic load_all();
    for (int beat = 0; beat < WORDS_USED / 8; beat++) begin
      beat_begin();
      for (int l = 0; l < 8; l++)
        beat_lane(l, OP_LOAD, 8 * beat + l, 0, 0, EXPECT_VALUE, word_value[8 * beat + l]);
      beat_send();
    end
  endtask

  // ops with hazards: FP holds, same-bank lanes, same-word lanes, row partners, an empty beat
  task automatic mixed_ops();
    beat_begin();
    for (int l = 0; l < 8; l++)
      beat_lane(l, OP_ADD, l, 32'(l + 1), 0, EXPECT_KNOWN, 0);
    beat_send();

    beat_begin();
    beat_lane(0, OP_FADD, 1, 32'h3F80_0000, 0, EXPECT_KNOWN, 0);
    beat_lane(1, OP_HADD, 2, 32'h3C00_3C00, 0, EXPECT_KNOWN, 0);
    beat_lane(2, OP_CAS, 3, 32'h1234_5678, 32'h0033_0303, EXPECT_KNOWN, 0);
    beat_lane(3, OP_SMIN, 4, 32'h8000_0001, 0, EXPECT_KNOWN, 0);
    beat_lane(4, OP_UMAX, 5, 32'hFFFF_0000, 0, EXPECT_KNOWN, 0);
    beat_lane(5, OP_XOR, 6, 32'h5A5A_5A5A, 0, EXPECT_KNOWN, 0);
    beat_lane(6, OP_EXCH, 7, 32'hCAFE_0007, 0, EXPECT_KNOWN, 0);
    beat_lane(7, OP_AND, 8, 32'h0F0F_0F0F, 0, EXPECT_KNOWN, 0);
    beat_send();

    beat_begin();
    beat_lane(0, OP_LOAD, 1, 0, 0, EXPECT_KNOWN, 0);
    beat_lane(1, OP_ADD, 2, 32'd3, 0, EXPECT_KNOWN, 0);
    beat_lane(2, OP_LOAD, 17, 0, 0, EXPECT_KNOWN, 0);
    beat_lane(3, OP_FADD, 1, 32'h4000_0000, 0, EXPECT_KNOWN, 0);
    beat_send();

    beat_begin();
    beat_send();

    beat_begin();
    beat_lane(0, OP_ADD, 16, 32'd1, 0, EXPECT_KNOWN, 0);
    beat_lane(1, OP_ADD, 16, 32'd2, 0, EXPECT_KNOWN, 0);
    beat_lane(2, OP_ADD, 16, 32'd4, 0, EXPECT_KNOWN, 0);
    beat_lane(3, OP_FADD, 0, 32'h3F00_0000, 0, EXPECT_KNOWN, 0);
    beat_lane(4, OP_LOAD, 0, 0, 0, EXPECT_KNOWN, 0);
    beat_send();

    beat_begin();
    for (int l = 0; l < 8; l++)
      beat_lane(l, (l % 2) ? OP_HADD : OP_ADD, (l % 2) ? 19 : 3, 32'h3C00_0001, 0, EXPECT_KNOWN, 0);
    beat_send();

    // random ops over the stored words, op code 15 included
    for (int beat = 0; beat < 12; beat++) begin
      logic [31:0] bits;
      bits = rand32();
      beat_begin();
      for (int l = 0; l < 8; l++)
        if (bits[l])
          beat_lane(l, 4'(rand32()), int'(rand32() % WORDS_USED), rand32(), rand32(), EXPECT_KNOWN, 0);
      beat_send();
      if (bits[8])
        core_idle(1 + int'(bits[11:9]));
    end
  endtask

  // internal state, on the RTL only, where the register names are the RTL's
`ifdef XPROP_RTL
  task automatic check_state();
    if (unknown({dut.\u_req.entry_valid_q , dut.\u_req.head_q , dut.\u_req.drain_q , dut.\u_req.limit_allow_q ,
                  dut.\u_req.head_later_q }))
      error("beat queue state unknown");
    if (unknown({dut.\u_req.fp_issue1_q , dut.\u_req.fp_issue2_q , dut.\u_req.retire1_q , dut.\u_req.retire2_q }))
      error("FP hazard state unknown");
    if (unknown({dut.\u_req.entry_same_word_q , dut.\u_req.entry_same_bank_q , dut.\u_req.entry_ahead1_word_q ,
                  dut.\u_req.entry_ahead2_word_q }))
      error("hazard match tables unknown");
    if (unknown({dut.\u_ring_node.count_q , dut.\u_ring_node.shadow_q , dut.\u_ring_node.mode ,
                  dut.\u_ring_node.mode_q , dut.\u_ring_node.mode_loaded }))
      error("top counters or mode unknown");
    if (unknown({dut.\gen_part[0].u_part.u_ring_node.count_q , dut.\gen_part[0].u_part.u_ring_node.shadow_q ,
                  dut.\gen_part[7].u_part.u_ring_node.count_q , dut.\gen_part[7].u_part.u_ring_node.shadow_q }))
      error("partition counters unknown");
    if (unknown({dut.\gen_part[7].u_part.u_bank1.e1_valid , dut.\gen_part[7].u_part.u_bank1.w_write ,
                  dut.\gen_part[7].u_part.u_bank0.e1_valid , dut.\gen_part[7].u_part.u_bank0.w_write }))
      error("bank pipeline valid bits unknown");
  endtask
`endif

  // main sequence
  int release_cycle;
  int ready_cycle;
  int top_beats;

  initial begin
    rng = 64'h2545_F491_4F6C_DD1D;
    ring_release_cycle = 1 << 20;
    ring_fields_known_cycle = -1;
    ready_cycle = -1;
    errors = 0;
    core_watch = 1'b0;
    ring_watch = 1'b0;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_clk_g0 = 1'b0;
    scan_clk_g1 = 1'b0;
    scan_clk_g2 = 1'b0;
    scan_clk_g3 = 1'b0;
    scan_in = '0;
    lsu_req_valid = 1'b0;
    lsu_req_lane = '0;
    lsu_req_op = '0;
    lsu_req_addr = '0;
    lsu_req_data = '0;
    lsu_req_cmp = '0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_node = '0;
    ring_in_reg = '0;
    ring_in_data = '0;
    ring_in_done = 1'b0;

    // both resets from time 0, each released once both of its lengths are met
    fork
      begin
        while (ring_cycle < RING_RESET_RING_CYCLES || cycle < RING_RESET_CORE_CYCLES)
          @(posedge ring_clk);
        #0.1;
        ring_rst_n = 1'b1;
        ring_release_cycle = ring_cycle;
        ring_watch = 1'b1;
      end
      begin
        while (cycle < CORE_RESET_CORE_CYCLES || ring_cycle < CORE_RESET_RING_CYCLES)
          @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        release_cycle = cycle;
        core_watch = 1'b1;
      end
    join
    $display("ring reset released at ring cycle %0d, core reset at cycle %0d", ring_release_cycle, release_cycle);

    while (lsu_req_ready !== 1'b1 && cycle < release_cycle + READY_TIMEOUT_CYCLES)
      @(negedge clk);
    if (lsu_req_ready !== 1'b1) begin
      error($sformatf("lsu_req_ready is %b %0d cycles after the core reset", lsu_req_ready, READY_TIMEOUT_CYCLES));
    end else begin
      ready_cycle = cycle;
      $display("lsu_req_ready high at cycle %0d", ready_cycle);

      // registers of every node, then a lower issue limit at the top, counters
      // off at partition 1 and held clear at partition 2
      for (int index = 0; index <= PARTS; index++) begin
        ring_send(1'b0, node_of(index), REG_ID, 32'd0);
        ring_send(1'b0, node_of(index), REG_MODE, 32'd0);
      end
      ring_send(1'b1, TOP_NODE, REG_MODE, 32'h12);
      ring_send(1'b1, 1, REG_MODE, 32'h00);
      ring_send(1'b1, 2, REG_MODE, 32'h30);
      ring_wait();

      // the first stores return the unknown power-on contents of the SRAMs
      store_all(32'h3F80_0000, EXPECT_ANY);
      core_drain();
      ring_send(1'b1, 2, REG_MODE, 32'h10);
      ring_wait();
      mixed_ops();
      core_drain();
      store_all(32'h4100_0000, EXPECT_KNOWN);
      load_all();
      core_drain();

      snapshot_all();
      top_beats = ring_value[TOP_NODE][REG_CNT0];
      for (int index = 0; index <= PARTS; index++) begin
        $write("node %0d counters", node_of(index));
        for (int register = REG_CNT0; register < REG_CNT0 + 6; register++)
          $write(" %0d", ring_value[node_of(index)][register]);
        $write("\n");
      end
      if (top_beats != beats_sent)
        error($sformatf("top CNT0 reads %0d beats, %0d were sent", top_beats, beats_sent));
      for (int register = REG_CNT0; register < REG_CNT0 + 6; register++)
        if (ring_value[1][register] !== 32'd0)
          error($sformatf("partition 1 counted with its counters off (reg %0d reads %0d)", register,
                          ring_value[1][register]));

      core_idle(20);
`ifdef XPROP_RTL
      check_state();
`endif
    end

    if (ready_cycle >= 0)
      $display("FIGURE xprop_ready_cycles %0d", ready_cycle - release_cycle);
    if (ring_fields_known_cycle >= 0)
      $display("FIGURE xprop_ring_fields_known_ring_cycles %0d", ring_fields_known_cycle - ring_release_cycle);
    $display("FIGURE xprop_core_cycles_checked %0d", core_checks);
    $display("FIGURE xprop_ring_cycles_checked %0d", ring_checks);
    $display("FIGURE xprop_beats %0d", beats_sent);
    $display("FIGURE xprop_responses %0d", responses);
    $display("FIGURE xprop_ring_reads %0d", ring_reads);
    $display("FIGURE xprop_errors %0d", errors);
    if (errors == 0 && core_checks > 0 && ring_checks > 0) begin
      $display("XPROP PASS");
      $finish;
    end
    $display("XPROP FAIL");
    $fatal(1);
  end

  // watchdog
  initial begin
    #40000;
    error("watchdog: still running after 40 us");
    $display("XPROP FAIL");
    $fatal(1);
  end

endmodule
