// Self-checking top-level testbench of the atomic unit
`timescale 1ns/1ps

module atu_tb;

  localparam int PARTS = atu_pkg::ATU_PARTITIONS;
  localparam int BANKS = 2 * PARTS;
  localparam int WORDS = 1024 * BANKS;
  localparam int RING_LATENCY = PARTS + 1;
  localparam int TOP_NODE = 8;
  localparam int RSP_DELAY = 8;
  localparam int MAX_CANDIDATES = 16;
  localparam real RING_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int RING_RESET_CYCLES = 4;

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

  // run options
  string test_name;
  int    seed;
  real   period_ns;
  real   timeout_ns;

  // random numbers
  // The bench keeps its own generator so that a run repeats exactly
  // whatever the simulator does to $urandom.
  bit [63:0] rng;

  function automatic bit [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic int rand_below(int n);
    return int'(rand32() % n);
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  // failure
  int cycle;
  int ring_cycle;

  task automatic fail(string msg);
    $display("BENCH FAIL cycle %0d ring_cycle %0d t=%0.3f ns: %s", cycle, ring_cycle, $realtime, msg);
    $finish;
  endtask

  // floating-point add
  // Subnormals flush to zero on input and tiny results flush to zero on
  // output. The smaller operand keeps 30 guard bits and a sticky bit, which
  // is enough for exact round to nearest even.
  function automatic bit [31:0] fp_add(bit [31:0] a, bit [31:0] b, int ew, int mw);
    int          emax;
    bit          sa;
    bit          sb;
    int          ea;
    int          eb;
    bit [63:0]   ma;
    bit [63:0]   mb;
    bit [31:0]   nan_value;
    bit [31:0]   inf_value;
    bit          swap;
    int          d;
    bit [63:0]   big;
    bit [63:0]   addend;
    bit [63:0]   shifted;
    bit [63:0]   sum;
    bit [63:0]   kept;
    bit [63:0]   rem;
    bit [63:0]   half;
    int          p;
    int          sh;
    int          e;
    bit          t_s;
    int          t_e;
    bit [63:0]   t_m;

    emax = (1 << ew) - 1;
    nan_value = (ew == 8) ? 32'h7FC0_0000 : 32'h0000_7E00;
    sa = a[ew + mw];
    sb = b[ew + mw];
    ea = int'((a >> mw) & emax);
    eb = int'((b >> mw) & emax);
    ma = 64'(a) & ((64'd1 << mw) - 1);
    mb = 64'(b) & ((64'd1 << mw) - 1);
    inf_value = 32'(emax) << mw;

    // special operands
    if ((ea == emax && ma != 0) || (eb == emax && mb != 0))
      return nan_value;
    if (ea == emax && eb == emax)
      return (sa == sb) ? ((32'(sa) << (ew + mw)) | inf_value) : nan_value;
    if (ea == emax)
      return (32'(sa) << (ew + mw)) | inf_value;
    if (eb == emax)
      return (32'(sb) << (ew + mw)) | inf_value;
    if (ea == 0 && eb == 0)
      return 32'(sa & sb) << (ew + mw);
    if (ea == 0)
      return (32'(sb) << (ew + mw)) | (32'(eb) << mw) | 32'(mb);
    if (eb == 0)
      return (32'(sa) << (ew + mw)) | (32'(ea) << mw) | 32'(ma);

    // larger magnitude first
    ma = ma | (64'd1 << mw);
    mb = mb | (64'd1 << mw);
    swap = (eb > ea) || (eb == ea && mb > ma);
    if (swap) begin
      t_s = sa; sa = sb; sb = t_s;
      t_e = ea; ea = eb; eb = t_e;
      t_m = ma; ma = mb; mb = t_m;
    end

    // align and add
    d = ea - eb;
    big = ma << 30;
    shifted = mb << 30;
    if (d >= 64) begin
      addend = 64'd1;
    end else begin
      addend = shifted >> d;
      if ((addend << d) != shifted)
        addend = addend | 64'd1;
    end
    sum = (sa == sb) ? big + addend : big - addend;
    if (sum == 0)
      return 32'd0;

    // normalize and round
    p = 63;
    while (!sum[p])
      p--;
    if (p > mw) begin
      sh = p - mw;
      kept = sum >> sh;
      rem = sum & ((64'd1 << sh) - 1);
      half = 64'd1 << (sh - 1);
      if (rem > half || (rem == half && kept[0]))
        kept = kept + 1;
      if ((kept >> (mw + 1)) != 0) begin
        kept = kept >> 1;
        p++;
      end
    end else begin
      kept = sum << (mw - p);
    end
    e = p + ea - mw - 30;
    if (e >= emax)
      return (32'(sa) << (ew + mw)) | inf_value;
    if (e <= 0)
      return 32'(sa) << (ew + mw);
    return (32'(sa) << (ew + mw)) | (32'(e) << mw) | 32'(kept & ((64'd1 << mw) - 1));
  endfunction

  function automatic bit [31:0] fadd32(bit [31:0] a, bit [31:0] b);
    return fp_add(a, b, 8, 23);
  endfunction

  function automatic bit [31:0] hadd(bit [31:0] a, bit [31:0] b);
    bit [31:0] low;
    bit [31:0] high;
    low = fp_add({16'd0, a[15:0]}, {16'd0, b[15:0]}, 5, 10);
    high = fp_add({16'd0, a[31:16]}, {16'd0, b[31:16]}, 5, 10);
    return {high[15:0], low[15:0]};
  endfunction

  // op semantics
  function automatic bit [31:0] op_result(bit [3:0] op, bit [31:0] old, bit [31:0] data, bit [31:0] cmp);
    case (op)
      4'd1, 4'd2: return data;
      4'd3:       return (old == cmp) ? data : old;
      4'd4, 4'd5: return old + data;
      4'd6:       return ($signed(old) < $signed(data)) ? old : data;
      4'd7:       return ($signed(old) > $signed(data)) ? old : data;
      4'd8:       return (old < data) ? old : data;
      4'd9:       return (old > data) ? old : data;
      4'd10:      return old & data;
      4'd11:      return old | data;
      4'd12:      return old ^ data;
      4'd13:      return fadd32(old, data);
      4'd14:      return hadd(old, data);
      default:    return old;
    endcase
  endfunction

  function automatic bit is_fp(bit [3:0] op);
    return op == 4'd13 || op == 4'd14;
  endfunction

  function automatic string op_name(bit [3:0] op);
    case (op)
      4'd0:  return "LOAD";
      4'd1:  return "STORE";
      4'd2:  return "EXCH";
      4'd3:  return "CAS";
      4'd4:  return "ADD";
      4'd5:  return "ADDU";
      4'd6:  return "SMIN";
      4'd7:  return "SMAX";
      4'd8:  return "UMIN";
      4'd9:  return "UMAX";
      4'd10: return "AND";
      4'd11: return "OR";
      4'd12: return "XOR";
      4'd13: return "FADD";
      4'd14: return "HADD";
      default: return "OP15";
    endcase
  endfunction

  function automatic int bank_of(int addr);
    return addr % BANKS;
  endfunction

  // memory model
  // Each word holds a set of candidate values: none means unknown, one is
  // an exact value, and more come from ops that a core reset may have cut.
  int        mem_count [16384];
  bit [31:0] mem_value [16384][MAX_CANDIDATES];
  int        mem_serial [16384];

  typedef struct {
    int        due;
    int        issue;
    int        take;
    bit        uncontended;
    int        lane;
    int        addr;
    bit [3:0]  op;
    bit [31:0] data;
    bit [31:0] cmp;
    int        count;
    bit [31:0] value [MAX_CANDIDATES];
    int        serial;
  } expect_t;

  expect_t expect_q [8][$];
  expect_t dropped_q [$];

  // beats
  typedef struct {
    int        id;
    int        gap;
    int        take;
    bit [7:0]  lanes;
    bit [7:0]  pending;
    bit [3:0]  op [8];
    int        addr [8];
    bit [31:0] data [8];
    bit [31:0] cmp [8];
    int        head;
    int        first_issue;
    int        last_issue;
    int        reports;
    int        limit_low;
    int        limit_high;
    bit [8:0]  limit_ok;
    bit        watch;
  } beat_t;

  beat_t source_q [$];
  beat_t beat_q [$];
  beat_t next_beat;
  int    beat_serial;

  // issue limit history
  // Every MODE value that may reach the core is listed with the time it
  // may first apply and the time by which it must apply.
  int      limit_value [$];
  realtime limit_from [$];
  realtime limit_by [$];
  int      limit_used;

  function automatic int limit_effective(bit [31:0] mode);
    int raw;
    raw = int'(mode[3:0]);
    return (raw == 0 || raw > 8) ? 8 : raw;
  endfunction

  // core-side statistics
  longint lanes_issued;
  longint beats_taken;
  longint responses_checked;
  longint responses_unchecked;
  longint out_of_range_checked;
  int     latency_max;
  int     fp_issue [int];
  int     word_last_issue [int];
  bit [3:0] word_last_op [int];
  int     watch_first_popcount;
  int     watch_beats;

  // derived counters
  longint top_beats;
  longint top_multi_low;
  longint top_multi_high;
  longint top_extra_low;
  longint top_extra_high;
  longint top_held_low;
  longint top_held_high;
  longint bank_ops [16];
  longint bank_fwd_low [16];
  longint bank_fwd_high [16];
  longint bank_wait_low [16];
  longint bank_wait_high [16];

  // ring node model
  bit [31:0] node_mode [9];
  int        node_snap_at [9];
  bit        node_snap_known [9];
  longint    node_snap_low [9][6];
  longint    node_snap_high [9][6];
  bit        next_snap_known [9];
  longint    next_snap_low [9][6];
  longint    next_snap_high [9][6];

  function automatic bit node_present(int node);
    return node == TOP_NODE || node < PARTS;
  endfunction

  function automatic int node_position(int node);
    int west;
    west = (PARTS + 1) / 2;
    if (node == TOP_NODE)
      return 0;
    if (node < west)
      return 1 + node;
    return 1 + west + (PARTS - 1 - node);
  endfunction

  function automatic bit counting(int node);
    return node_mode[node][4] && !node_mode[node][5];
  endfunction

  // reset bookkeeping
  localparam int CORE_BOOT = 0;
  localparam int CORE_NORMAL = 1;
  localparam int CORE_FALL = 2;
  localparam int CORE_RESET = 3;
  localparam int CORE_WAIT = 4;
  localparam int CORE_SCAN = 5;

  int      core_state;
  int      core_fall;
  int      core_rise;
  realtime core_rise_time;
  realtime core_fall_time;
  bit      core_fall_seen;
  bit      reports_stopped;
  int      ring_fall;
  int      ring_rise;
  realtime ring_rise_time;
  int      ready_first;
  int      last_take;

  // clocks
  realtime core_edge;
  realtime core_edge_before;
  realtime ring_edge;

  // The scan sequence stops both functional clocks low, as the chip's test
  // clock controller does while scan_en changes.
  bit clk_stop;
  bit clk_stopped;
  bit ring_stop;
  bit ring_stopped;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.1111;
    clk = 1'b0;
    #(period_ns / 2.0);
    forever begin
      clk = ~clk;
      #(period_ns / 2.0);
      if (!clk && clk_stop) begin
        clk_stopped = 1'b1;
        wait (!clk_stop);
        clk_stopped = 1'b0;
        #(period_ns / 2.0);
      end
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.217;
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
      if (!ring_clk && ring_stop) begin
        ring_stopped = 1'b1;
        wait (!ring_stop);
        ring_stopped = 1'b0;
        #(RING_PERIOD / 2.0);
      end
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    core_edge_before = core_edge;
    core_edge = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_edge = $realtime;
  end

  // limit candidates
  task automatic limit_push(int value, realtime from_time, realtime by_time);
    limit_value.push_back(value);
    limit_from.push_back(from_time);
    limit_by.push_back(by_time);
  endtask

  task automatic limit_open(ref beat_t b, input realtime head_time);
    int low;
    int high;
    low = limit_used;
    high = limit_used;
    for (int i = limit_used; i < limit_value.size(); i++) begin
      if (limit_by[i] + period_ns <= head_time)
        low = i;
      if (limit_from[i] <= head_time)
        high = i;
    end
    if (high < low)
      high = low;
    b.limit_low = low;
    b.limit_high = high;
    b.limit_ok = '0;
    for (int i = low; i <= high; i++)
      b.limit_ok[limit_value[i]] = 1'b1;
  endtask

  task automatic limit_commit(ref beat_t b);
    for (int i = b.limit_low; i <= b.limit_high; i++) begin
      if (b.limit_ok[limit_value[i]]) begin
        limit_used = i;
        return;
      end
    end
  endtask

  function automatic string limit_text(beat_t b);
    string s;
    s = "";
    for (int i = b.limit_low; i <= b.limit_high; i++)
      s = {s, $sformatf(" %0d", limit_value[i])};
    return s;
  endfunction

  // candidate sets
  function automatic bit in_set(expect_t e, bit [31:0] v);
    for (int i = 0; i < e.count; i++)
      if (e.value[i] == v)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string set_text(expect_t e);
    string s;
    if (e.count == 0)
      return "unknown";
    s = $sformatf("%08h", e.value[0]);
    for (int i = 1; i < e.count; i++)
      s = {s, $sformatf(" or %08h", e.value[i])};
    return s;
  endfunction

  task automatic mem_add_candidate(int addr, bit [31:0] v);
    for (int i = 0; i < mem_count[addr]; i++)
      if (mem_value[addr][i] == v)
        return;
    if (mem_count[addr] >= MAX_CANDIDATES) begin
      mem_count[addr] = 0;
      return;
    end
    mem_value[addr][mem_count[addr]] = v;
    mem_count[addr]++;
  endtask

  // apply one issued op
  task automatic apply_op(ref beat_t b, input int lane, input int t, input bit uncontended);
    expect_t   e;
    int        a;
    bit [31:0] prior [MAX_CANDIDATES];
    int        n;

    a = b.addr[lane];
    e.due = t + RSP_DELAY;
    e.issue = t;
    e.take = b.take;
    e.uncontended = uncontended;
    e.lane = lane;
    e.addr = a;
    e.op = b.op[lane];
    e.data = b.data[lane];
    e.cmp = b.cmp[lane];
    e.serial = 0;
    e.count = 0;

    if (a >= WORDS) begin
      e.count = 1;
      e.value[0] = 32'd0;
    end else begin
      n = mem_count[a];
      e.count = n;
      for (int i = 0; i < n; i++) begin
        e.value[i] = mem_value[a][i];
        prior[i] = mem_value[a][i];
      end
      if (e.op == 4'd1 || e.op == 4'd2) begin
        mem_count[a] = 1;
        mem_value[a][0] = e.data;
      end else if (n > 0) begin
        mem_count[a] = 0;
        for (int i = 0; i < n; i++)
          mem_add_candidate(a, op_result(e.op, prior[i], e.data, e.cmp));
      end
      mem_serial[a]++;
      e.serial = mem_serial[a];
    end
    expect_q[lane].push_back(e);
  endtask

  // counters for one issue cycle
  // A lane surely held by the FP rule has no lower lane of its bank
  // pending and is within the smallest allowed limit. Any pending lane on a
  // held word may count, so the counter is checked against both.
  task automatic count_cycle(beat_t b, input bit [7:0] prior, input bit [7:0] issued, input bit [7:0] fp_match,
                             input bit [7:0] clear, input int t);
    bit [15:0] wait_low;
    bit [15:0] wait_high;
    bit        held_low;
    bit        held_high;
    int        issued_below;
    int        limit_min;

    wait_low = '0;
    wait_high = '0;
    held_low = 1'b0;
    held_high = 1'b0;
    limit_min = 8;
    for (int limit = 8; limit >= 1; limit--)
      if (b.limit_ok[limit])
        limit_min = limit;
    issued_below = 0;
    for (int l = 0; l < 8; l++) begin
      if (prior[l] && !issued[l]) begin
        wait_low[bank_of(b.addr[l])] = 1'b1;
        wait_high[bank_of(b.addr[l])] = 1'b1;
        if (fp_match[l])
          held_high = 1'b1;
        if (fp_match[l] && clear[l] && issued_below < limit_min)
          held_low = 1'b1;
      end
      if (issued[l])
        issued_below++;
    end
    for (int q = 1; q < beat_q.size(); q++)
      if (beat_q[q].take < t)
        for (int l = 0; l < 8; l++)
          if (beat_q[q].lanes[l])
            wait_high[bank_of(beat_q[q].addr[l])] = 1'b1;

    if (counting(TOP_NODE)) begin
      top_held_low += held_low;
      top_held_high += held_high;
    end
    for (int k = 0; k < BANKS; k++)
      if (counting(k / 2)) begin
        bank_wait_low[k] += wait_low[k];
        bank_wait_high[k] += wait_high[k];
      end
  endtask

  task automatic count_ops(beat_t b, input bit [7:0] issued, input int t);
    int a;
    int k;
    int gap;
    bit [3:0] prev;
    for (int l = 0; l < 8; l++) begin
      if (!issued[l])
        continue;
      a = b.addr[l];
      k = bank_of(a);
      if (counting(k / 2)) begin
        bank_ops[k]++;
        if (word_last_issue.exists(a)) begin
          gap = t - word_last_issue[a];
          prev = word_last_op[a];
          if (gap <= 1 && prev != 4'd0 && prev != 4'd15 && prev != 4'd3)
            bank_fwd_low[k]++;
          if (gap <= 12)
            bank_fwd_high[k]++;
        end
      end
      word_last_issue[a] = t;
      word_last_op[a] = b.op[l];
    end
  endtask

  task automatic count_retire(beat_t b);
    if (!counting(TOP_NODE))
      return;
    top_beats++;
    top_multi_low += (b.reports > 1);
    top_multi_high += (b.last_issue > b.head);
    top_extra_low += b.reports - 1;
    top_extra_high += b.last_issue - b.head;
  endtask

  task automatic clear_counters(int node);
    if (node == TOP_NODE) begin
      top_beats = 0;
      top_multi_low = 0;
      top_multi_high = 0;
      top_extra_low = 0;
      top_extra_high = 0;
      top_held_low = 0;
      top_held_high = 0;
    end else begin
      for (int k = 2 * node; k < 2 * node + 2; k++) begin
        bank_ops[k] = 0;
        bank_fwd_low[k] = 0;
        bank_fwd_high[k] = 0;
        bank_wait_low[k] = 0;
        bank_wait_high[k] = 0;
      end
    end
  endtask

  // issue check for cycle t, reported in cycle t + 1
  task automatic check_issue(int t, bit report_valid, bit [7:0] report_mask, bit optional);
    beat_t     b;
    bit [7:0]  fp_match;
    bit [7:0]  eligible;
    bit [7:0]  clear;
    bit [7:0]  issued;
    bit [7:0]  prior;
    bit [8:0]  fits;
    int        taken;
    bit        uncontended;
    string     lanes_text;

    if (beat_q.size() == 0 || beat_q[0].take >= t) begin
      if (report_valid)
        fail($sformatf("accept report mask %02h for issue cycle %0d with no beat at the head", report_mask, t));
      return;
    end
    b = beat_q[0];
    if (b.head < 0) begin
      b.head = t;
      limit_open(b, core_edge_before);
    end

    // empty beat
    if (b.lanes == 0) begin
      if (!report_valid) begin
        if (optional) begin
          reports_stopped = 1'b1;
          return;
        end
        fail($sformatf("empty beat %0d (taken in cycle %0d) gave no accept report for issue cycle %0d", b.id, b.take, t));
      end
      if (report_mask != 0)
        fail($sformatf("empty beat %0d reported mask %02h, expected 00", b.id, report_mask));
      b.reports = 1;
      b.first_issue = t;
      b.last_issue = t;
      count_retire(b);
      void'(beat_q.pop_front());
      return;
    end

    // eligible lanes
    fp_match = '0;
    clear = '0;
    prior = b.pending;
    for (int l = 0; l < 8; l++) begin
      if (!b.pending[l])
        continue;
      if (fp_issue.exists(b.addr[l]) && t - fp_issue[b.addr[l]] <= 2)
        fp_match[l] = 1'b1;
      clear[l] = 1'b1;
      for (int k = 0; k < l; k++)
        if (b.pending[k] && bank_of(b.addr[k]) == bank_of(b.addr[l]))
          clear[l] = 1'b0;
    end
    eligible = clear & ~fp_match;

    if (!report_valid) begin
      if (optional) begin
        reports_stopped = 1'b1;
        beat_q[0] = b;
        return;
      end
      if (eligible != 0)
        fail($sformatf("no accept report for issue cycle %0d, expected lanes %08b of beat %0d (taken in cycle %0d, pending %08b)",
                       t, eligible, b.id, b.take, b.pending));
      count_cycle(b, prior, 8'd0, fp_match, clear, t);
      beat_q[0] = b;
      return;
    end

    // match against each allowed limit
    fits = '0;
    for (int limit = 1; limit <= 8; limit++) begin
      if (!b.limit_ok[limit])
        continue;
      issued = '0;
      taken = 0;
      for (int l = 0; l < 8; l++)
        if (eligible[l] && taken < limit) begin
          issued[l] = 1'b1;
          taken++;
        end
      if (issued == report_mask && issued != 0)
        fits[limit] = 1'b1;
    end
    if (fits == 0) begin
      lanes_text = "";
      for (int l = 0; l < 8; l++)
        if (b.pending[l])
          lanes_text = {lanes_text, $sformatf(" l%0d:%s@%04h", l, op_name(b.op[l]), b.addr[l])};
      fail($sformatf("accept mask %08b for issue cycle %0d of beat %0d (taken %0d) breaks the issue rules: eligible %08b, fp-held %08b, allowed limits%s, pending%s",
                     report_mask, t, b.id, b.take, eligible, fp_match, limit_text(b), lanes_text));
    end
    b.limit_ok = fits;
    limit_commit(b);

    // apply in lane order
    uncontended = (b.reports == 0) && (t == b.take + 1) && (report_mask == b.lanes);
    if (b.reports == 0)
      b.first_issue = t;
    b.reports++;
    b.last_issue = t;
    if (b.watch && b.reports == 1) begin
      watch_first_popcount = $countones(report_mask);
      watch_beats++;
    end
    count_cycle(b, prior, report_mask, fp_match, clear, t);
    count_ops(b, report_mask, t);
    for (int l = 0; l < 8; l++) begin
      if (!report_mask[l])
        continue;
      apply_op(b, l, t, uncontended);
      if (is_fp(b.op[l]))
        fp_issue[b.addr[l]] = t;
      lanes_issued++;
    end
    b.pending = b.pending & ~report_mask;
    if (b.pending == 0) begin
      count_retire(b);
      void'(beat_q.pop_front());
    end else begin
      beat_q[0] = b;
    end
  endtask

  // responses in cycle c
  task automatic check_responses(int c, bit [7:0] valid, bit [255:0] data, bit optional);
    expect_t   e;
    bit [31:0] seen;
    for (int l = 0; l < 8; l++) begin
      seen = data[32 * l +: 32];
      if (expect_q[l].size() > 0 && expect_q[l][0].due < c)
        fail($sformatf("lane %0d response for %s @%04h issued in cycle %0d is overdue", l,
                       op_name(expect_q[l][0].op), expect_q[l][0].addr, expect_q[l][0].issue));
      if (expect_q[l].size() > 0 && expect_q[l][0].due == c) begin
        e = expect_q[l].pop_front();
        if (!valid[l]) begin
          if (optional) begin
            dropped_q.push_back(e);
            continue;
          end
          fail($sformatf("lane %0d: no response in cycle %0d for %s @%04h data %08h issued in cycle %0d, expected old value %s",
                         l, c, op_name(e.op), e.addr, e.data, e.issue, set_text(e)));
        end
        if (e.count == 0) begin
          responses_unchecked++;
        end else begin
          if (!in_set(e, seen))
            fail($sformatf("lane %0d response in cycle %0d: %s @%04h data %08h cmp %08h issued in cycle %0d returned %08h, expected %s",
                           l, c, op_name(e.op), e.addr, e.data, e.cmp, e.issue, seen, set_text(e)));
          responses_checked++;
          if (e.addr >= WORDS)
            out_of_range_checked++;
          if (e.count > 1 && e.addr < WORDS && mem_serial[e.addr] == e.serial) begin
            mem_count[e.addr] = 1;
            mem_value[e.addr][0] = op_result(e.op, seen, e.data, e.cmp);
          end
        end
        if (e.uncontended && c - e.take > latency_max)
          latency_max = c - e.take;
      end else if (valid[l]) begin
        fail($sformatf("lane %0d: response %08h in cycle %0d with no op due", l, seen, c));
      end
    end
  endtask

  // core reset reaches the top
  // Ops that were reported but not answered may or may not have written,
  // so their words take every value of the chain as a candidate.
  task automatic core_reset_cleanup();
    expect_t cut [$];
    expect_t e;
    int      a;

    foreach (dropped_q[i])
      cut.push_back(dropped_q[i]);
    for (int l = 0; l < 8; l++)
      foreach (expect_q[l][i])
        cut.push_back(expect_q[l][i]);
    cut.sort() with (item.issue * 8 + item.lane);
    foreach (cut[i]) begin
      e = cut[i];
      a = e.addr;
      if (a >= WORDS)
        continue;
      if (e.count == 0 || mem_count[a] == 0) begin
        mem_count[a] = 0;
      end else begin
        for (int k = 0; k < e.count; k++)
          mem_add_candidate(a, e.value[k]);
      end
      mem_serial[a]++;
    end
    dropped_q.delete();
    for (int l = 0; l < 8; l++)
      expect_q[l].delete();
    beat_q.delete();
    fp_issue.delete();
    word_last_issue.delete();
    word_last_op.delete();
    clear_counters(TOP_NODE);
    for (int p = 0; p < PARTS; p++)
      clear_counters(p);
  endtask

  // port log of the model cases
  bit         offer_steady;
  bit         port_log;
  int         take_of [int];
  bit [8:0]   acc_log [int];
  bit [7:0]   rsp_valid_log [int];
  bit [255:0] rsp_data_log [int];
  bit         ready_log [int];

  // lane port drive
  task automatic drive_beat(beat_t b, bit valid);
    lsu_req_valid = valid;
    lsu_req_lane = b.lanes;
    for (int l = 0; l < 8; l++) begin
      lsu_req_op[4 * l +: 4] = b.op[l];
      lsu_req_addr[14 * l +: 14] = 14'(b.addr[l]);
      lsu_req_data[32 * l +: 32] = b.data[l];
      lsu_req_cmp[32 * l +: 32] = b.cmp[l];
    end
  endtask

  function automatic beat_t junk_beat();
    beat_t b;
    b.id = 0;
    b.gap = 0;
    b.take = 0;
    b.lanes = 8'(rand32());
    b.pending = b.lanes;
    for (int l = 0; l < 8; l++) begin
      b.op[l] = 4'(rand32());
      b.addr[l] = rand_below(16384);
      b.data[l] = rand32();
      b.cmp[l] = rand32();
    end
    b.head = -1;
    b.first_issue = -1;
    b.last_issue = -1;
    b.reports = 0;
    b.limit_low = 0;
    b.limit_high = 0;
    b.limit_ok = '0;
    b.watch = 1'b0;
    return b;
  endfunction

  task automatic drive_source(int c, bit ready);
    beat_t b;
    if (source_q.size() > 0 && source_q[0].gap > 0) begin
      source_q[0].gap = source_q[0].gap - 1;
      drive_beat(junk_beat(), 1'b0);
      return;
    end
    if (source_q.size() > 0 && ready) begin
      b = source_q.pop_front();
      b.take = c;
      b.pending = b.lanes;
      drive_beat(b, 1'b1);
      beat_q.push_back(b);
      beats_taken++;
      last_take = c;
      if (port_log)
        take_of[b.id] = c;
      return;
    end
    // A beat that is not taken may change, so offer a decoy half the time.
    if (source_q.size() > 0 && (offer_steady || chance(50)))
      drive_beat(source_q[0], 1'b1);
    else
      drive_beat(junk_beat(), !ready && chance(50));
  endtask

  // core-side step, at the falling edge of clk
  task automatic core_step();
    int         c;
    bit         ready;
    bit         acc_valid;
    bit [7:0]   acc_mask;
    bit [7:0]   rsp_valid;
    bit [255:0] rsp_data;
    bit         expect_ready;

    c = cycle;
    ready = lsu_req_ready;
    acc_valid = lsu_acc_valid;
    acc_mask = lsu_acc_mask;
    rsp_valid = lsu_rsp_valid;
    rsp_data = lsu_rsp_data;

    if (core_state == CORE_NORMAL && core_fall_seen && c >= core_fall + 2)
      core_state = CORE_FALL;
    if (core_state == CORE_SCAN && c >= core_fall + 4) begin
      core_reset_cleanup();
      core_state = CORE_RESET;
    end
    if ((core_state == CORE_FALL || core_state == CORE_WAIT) && core_fall_seen && c >= core_fall + 4) begin
      if (core_state == CORE_FALL)
        core_reset_cleanup();
      core_state = CORE_RESET;
    end
    if (core_state == CORE_RESET && !core_fall_seen && c > core_rise)
      core_state = CORE_WAIT;
    if (core_state == CORE_BOOT && rst_n && c > core_rise)
      core_state = CORE_WAIT;

    if (port_log) begin
      acc_log[c] = {acc_valid, acc_valid ? acc_mask : 8'd0};
      rsp_valid_log[c] = rsp_valid;
      rsp_data_log[c] = rsp_data;
      ready_log[c] = ready;
    end

    case (core_state)
      CORE_NORMAL: begin
        check_issue(c - 1, acc_valid, acc_mask, 1'b0);
        check_responses(c, rsp_valid, rsp_data, 1'b0);
        expect_ready = beat_q.size() <= 1;
        if (ready != expect_ready)
          fail($sformatf("lsu_req_ready is %0d, expected %0d with %0d beats in the queue", ready, expect_ready, beat_q.size()));
      end
      CORE_FALL: begin
        if (reports_stopped && acc_valid)
          fail("accept report after the core reset stopped reports");
        if (!reports_stopped)
          check_issue(c - 1, acc_valid, acc_mask, 1'b1);
        check_responses(c, rsp_valid, rsp_data, 1'b1);
      end
      CORE_RESET: begin
        if (acc_valid || rsp_valid != 0 || ready)
          fail($sformatf("core reset: acc_valid %0d rsp_valid %02h ready %0d, all must be low", acc_valid, rsp_valid, ready));
      end
      CORE_WAIT: begin
        if (acc_valid || rsp_valid != 0)
          fail($sformatf("after core reset: acc_valid %0d rsp_valid %02h prior any beat was taken", acc_valid, rsp_valid));
        if (ready && c < core_rise + 10)
          fail($sformatf("lsu_req_ready rose %0d cycles after rst_n rose, at least 10 expected", c - core_rise));
        if (ready) begin
          core_state = CORE_NORMAL;
          ready_first = c;
          reports_stopped = 1'b0;
        end else if ($realtime > core_rise_time + 400.0 && $realtime > ring_rise_time + 400.0) begin
          fail("lsu_req_ready did not rise within 400 ns of the resets ending");
        end
      end
      default: ;
    endcase

    drive_source(c, ready && core_state == CORE_NORMAL || ready && core_state == CORE_FALL);
  endtask

  // A clock that starts high in a gate simulation falls at time 0, before
  // any input is driven, so the checkers start after that.
  always @(negedge clk)
    if ($realtime > 0)
      core_step();

  // ring
  typedef struct {
    bit        valid;
    bit        write;
    bit [3:0]  node;
    bit [3:0]  register;
    bit [31:0] data;
    bit        done;
  } flit_t;

  typedef struct {
    flit_t     flit;
    int        id;
    int        check;
    bit [31:0] low;
    bit [31:0] high;
  } ring_job_t;

  typedef struct {
    flit_t     sent_flit;
    flit_t     expect_flit;
    bit [31:0] low;
    bit [31:0] high;
    int        sent;
    int        id;
  } ring_record_t;

  localparam int CHECK_MODEL = 0;
  localparam int CHECK_RANGE = 1;
  localparam int CHECK_ANY = 2;

  ring_job_t    ring_q [$];
  ring_record_t ring_fly [$];
  int           ring_id;
  int           ring_done_id;
  bit [31:0]    ring_result [int];
  bit           ring_dropped [int];
  bit           ring_fill;
  longint       ring_flits;
  bit           ring_after_shift;

  function automatic bit [31:0] node_register(int node, int register, int at, output bit [31:0] high);
    bit [31:0] value;
    value = 32'd0;
    high = 32'd0;
    case (register)
      0: value = 32'(node) | (32'(PARTS) << 4);
      1: value = (node == TOP_NODE) ? (node_mode[node] & 32'h3F) : (node_mode[node] & 32'h30);
      2: value = 32'd0;
      3, 4, 5, 6, 7, 8: begin
        if (node == TOP_NODE && register >= 7) begin
          value = 32'd0;
        end else if (node_snap_known[node]) begin
          value = 32'(node_snap_low[node][register - 3]);
          high = 32'(node_snap_high[node][register - 3]);
          return value;
        end else begin
          high = 32'hFFFF_FFFF;
          return 32'd0;
        end
      end
      default: value = 32'd0;
    endcase
    high = value;
    if (register == 2 && at - node_snap_at[node] <= 4)
      high = 32'd1;
    return value;
  endfunction

  task automatic ring_model(ref ring_record_t rec, input ring_job_t job, input int s, input bit apply);
    flit_t     f;
    int        node;
    int        at;
    bit [31:0] low;
    bit [31:0] high;
    realtime   mode_pass;
    realtime   mode_by;

    f = job.flit;
    rec.sent_flit = f;
    rec.expect_flit = f;
    rec.low = f.data;
    rec.high = f.data;
    if (!f.valid)
      return;
    node = int'(f.node);
    if (f.done || !node_present(node))
      return;
    at = s + node_position(node);
    rec.expect_flit.done = 1'b1;
    if (f.write) begin
      if (!apply)
        return;
      if (f.register == 4'd1) begin
        if (node == TOP_NODE) begin
          node_mode[node] = f.data & 32'h3F;
          mode_pass = ring_edge + RING_PERIOD;
          mode_by = mode_pass + 3.0 * RING_PERIOD + 4.0 * period_ns;
          // A write during a transfer goes in the next one, which starts
          // once the acknowledge is back (up to 3 more ring cycles).
          if (mode_pass < limit_by[limit_by.size() - 1])
            mode_by = limit_by[limit_by.size() - 1] + 6.0 * RING_PERIOD + 4.0 * period_ns;
          limit_push(limit_effective(f.data), mode_pass, mode_by);
        end else begin
          node_mode[node] = f.data & 32'h30;
        end
        if (f.data[5]) begin
          clear_counters(node);
        end
      end else if (f.register == 4'd2) begin
        // Busy cannot clear before the request and its acknowledge have
        // crossed, so a second write in the 4 ring cycles after the first
        // finds busy set and is ignored, and the bound runs from the first.
        if (at - node_snap_at[node] <= 4) begin
          next_snap_known[node] = 1'b0;
          return;
        end
        node_snap_known[node] = next_snap_known[node];
        for (int i = 0; i < 6; i++) begin
          node_snap_low[node][i] = next_snap_low[node][i];
          node_snap_high[node][i] = next_snap_high[node][i];
        end
        next_snap_known[node] = 1'b0;
        node_snap_at[node] = at;
      end
      return;
    end
    low = node_register(node, int'(f.register), at, high);
    if (job.check == CHECK_RANGE) begin
      low = job.low;
      high = job.high;
    end else if (job.check == CHECK_ANY) begin
      low = 32'd0;
      high = 32'hFFFF_FFFF;
    end
    rec.expect_flit.data = low;
    rec.low = low;
    rec.high = high;
  endtask

  function automatic string flit_text(flit_t f);
    return $sformatf("valid %0d write %0d node %0d reg %0d data %08h done %0d", f.valid, f.write, f.node, f.register, f.data, f.done);
  endfunction

  function automatic ring_job_t filler_job();
    ring_job_t job;
    int        pick;
    job.id = 0;
    job.check = CHECK_MODEL;
    job.low = 0;
    job.high = 0;
    job.flit.valid = 1'b1;
    job.flit.write = 1'b0;
    job.flit.done = 1'b0;
    job.flit.data = rand32();
    job.flit.node = 4'(rand_below(PARTS));
    if (chance(20))
      job.flit.node = 4'(TOP_NODE);
    job.flit.register = 4'(rand_below(2));
    pick = rand_below(10);
    if (pick == 0)
      job.flit.node = 4'(9 + rand_below(7));
    if (pick == 1)
      job.flit.done = 1'b1;
    if (pick == 2)
      job.flit.register = 4'(9 + rand_below(7));
    if (pick == 3) begin
      job.flit.write = 1'b1;
      job.flit.register = chance(50) ? 4'd0 : 4'(9 + rand_below(7));
    end
    return job;
  endfunction

  task automatic ring_step();
    int           r;
    flit_t        out;
    ring_record_t rec;
    ring_job_t    job;
    int           out_cycle;
    bit           must;
    bit           may;
    bit           apply;
    bit           in_reset;

    r = ring_cycle;
    out.valid = ring_out_valid;
    out.write = ring_out_write;
    out.node = ring_out_node;
    out.register = ring_out_reg;
    out.data = ring_out_data;
    out.done = ring_out_done;

    // After shift, and at power-on, the ring holds whatever the chains or
    // the start left until the reset has reached ring_out, so nothing is
    // checked before that.
    if (ring_after_shift && r >= ring_fall + 5)
      ring_after_shift = 1'b0;
    if (ring_after_shift) begin
      while (ring_fly.size() > 0 && ring_fly[0].sent + RING_LATENCY <= r)
        void'(ring_fly.pop_front());
    end else if (ring_fly.size() > 0 && ring_fly[0].sent + RING_LATENCY == r) begin
      rec = ring_fly.pop_front();
      out_cycle = r;
      must = 1'b1;
      may = 1'b1;
      if (out_cycle >= ring_fall + 3 && out_cycle <= ring_fall + 4)
        must = 1'b0;
      if (out_cycle >= ring_fall + 5 && (ring_rise < ring_fall || rec.sent <= ring_rise + 1)) begin
        must = 1'b0;
        may = 1'b0;
      end
      if (rec.sent >= ring_rise + 2 && rec.sent <= ring_rise + 3 && ring_rise > ring_fall)
        must = 1'b0;
      if (!rec.sent_flit.valid) begin
        must = 1'b0;
        may = 1'b0;
      end
      if (out.valid && !may)
        fail($sformatf("ring_out carries %s, expected no flit (sent in ring cycle %0d: %s)", flit_text(out), rec.sent, flit_text(rec.sent_flit)));
      if (!out.valid && must)
        fail($sformatf("ring_out has no flit, expected %s (sent in ring cycle %0d)", flit_text(rec.expect_flit), rec.sent));
      if (out.valid) begin
        if (out.write != rec.expect_flit.write || out.node != rec.expect_flit.node || out.register != rec.expect_flit.register ||
            out.done != rec.expect_flit.done || out.data < rec.low || out.data > rec.high)
          fail($sformatf("ring_out carries %s, expected %s with data %08h to %08h (sent in ring cycle %0d as %s)",
                         flit_text(out), flit_text(rec.expect_flit), rec.low, rec.high, rec.sent, flit_text(rec.sent_flit)));
      end
      if (rec.id > 0) begin
        ring_result[rec.id] = out.data;
        ring_dropped[rec.id] = !out.valid;
        ring_done_id = rec.id;
      end
    end else if (out.valid && r > ring_rise + RING_LATENCY + 4) begin
      fail($sformatf("ring_out carries %s with nothing sent", flit_text(out)));
    end

    // next flit
    in_reset = (r >= ring_fall) && (ring_rise < ring_fall || r <= ring_rise + 3);
    apply = !in_reset;
    if (ring_q.size() > 0 && (!in_reset || ring_q[0].id < 0)) begin
      job = ring_q.pop_front();
      if (job.id < 0)
        job.id = 0;
    end else if (ring_fill && !in_reset) begin
      job = filler_job();
    end else begin
      job.flit.valid = 1'b0;
      job.flit.write = 1'b0;
      job.flit.node = 4'd0;
      job.flit.register = 4'd0;
      job.flit.data = 32'd0;
      job.flit.done = 1'b0;
      job.id = 0;
      job.check = CHECK_MODEL;
      job.low = 0;
      job.high = 0;
    end
    ring_model(rec, job, r, apply);
    rec.sent = r;
    rec.id = job.id;
    ring_fly.push_back(rec);
    if (job.flit.valid)
      ring_flits++;

    ring_in_valid = job.flit.valid;
    ring_in_write = job.flit.write;
    ring_in_node = job.flit.node;
    ring_in_reg = job.flit.register;
    ring_in_data = job.flit.data;
    ring_in_done = job.flit.done;
  endtask

  always @(negedge ring_clk)
    if ($realtime > 0)
      ring_step();

  // ring requests
  task automatic ring_send(bit write, int node, int register, bit [31:0] data, int check, bit [31:0] low, bit [31:0] high,
                           output int id);
    ring_job_t job;
    ring_id++;
    id = ring_id;
    job.id = id;
    job.check = check;
    job.low = low;
    job.high = high;
    job.flit.valid = 1'b1;
    job.flit.write = write;
    job.flit.node = 4'(node);
    job.flit.register = 4'(register);
    job.flit.data = data;
    job.flit.done = 1'b0;
    ring_q.push_back(job);
  endtask

  task automatic ring_wait(int id);
    while (ring_done_id < id)
      @(posedge ring_clk);
  endtask

  task automatic ring_write(int node, int register, bit [31:0] data);
    int id;
    ring_send(1'b1, node, register, data, CHECK_MODEL, 0, 0, id);
  endtask

  task automatic ring_read(int node, int register, output bit [31:0] data);
    int id;
    ring_send(1'b0, node, register, 32'h0BAD_F00D, CHECK_MODEL, 0, 0, id);
    ring_wait(id);
    data = ring_result[id];
  endtask

  task automatic ring_drain();
    int id;
    ring_send(1'b0, TOP_NODE, 0, 32'd0, CHECK_MODEL, 0, 0, id);
    ring_wait(id);
  endtask

  task automatic set_mode(int node, bit [31:0] mode);
    ring_write(node, 1, mode | (rand32() & 32'hFFFF_FFC0));
  endtask

  // expected snapshot of a node from the derived counters
  task automatic expect_snapshot(int node);
    next_snap_known[node] = 1'b1;
    if (node == TOP_NODE) begin
      next_snap_low[node][0] = top_beats;
      next_snap_high[node][0] = top_beats;
      next_snap_low[node][1] = top_multi_low;
      next_snap_high[node][1] = top_multi_high;
      next_snap_low[node][2] = top_extra_low;
      next_snap_high[node][2] = top_extra_high;
      next_snap_low[node][3] = top_held_low;
      next_snap_high[node][3] = top_held_high;
      next_snap_low[node][4] = 0;
      next_snap_high[node][4] = 0;
      next_snap_low[node][5] = 0;
      next_snap_high[node][5] = 0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        next_snap_low[node][3 * k] = bank_ops[2 * node + k];
        next_snap_high[node][3 * k] = bank_ops[2 * node + k];
        next_snap_low[node][3 * k + 1] = bank_fwd_low[2 * node + k];
        next_snap_high[node][3 * k + 1] = bank_fwd_high[2 * node + k];
        next_snap_low[node][3 * k + 2] = bank_wait_low[2 * node + k];
        next_snap_high[node][3 * k + 2] = bank_wait_high[2 * node + k];
      end
    end
  endtask

  task automatic expect_zero_snapshot(int node);
    next_snap_known[node] = 1'b1;
    for (int i = 0; i < 6; i++) begin
      next_snap_low[node][i] = 0;
      next_snap_high[node][i] = 0;
    end
  endtask

  // snapshot every node and read all counters back
  task automatic snapshot_all(bit from_counters);
    int id;
    foreach (node_mode[n]) begin
      if (!node_present(n))
        continue;
      if (from_counters)
        expect_snapshot(n);
      else
        expect_zero_snapshot(n);
      ring_write(n, 2, rand32());
    end
    for (int i = 0; i < 6; i++)
      ring_send(1'b0, TOP_NODE, 2, 0, CHECK_MODEL, 0, 0, id);
    foreach (node_mode[n]) begin
      if (!node_present(n))
        continue;
      ring_send(1'b0, n, 2, 0, CHECK_MODEL, 0, 0, id);
      for (int register = 3; register <= 8; register++)
        ring_send(1'b0, n, register, 0, CHECK_MODEL, 0, 0, id);
    end
    ring_wait(id);
  endtask

  // core-side beats and waits
  task automatic beat_begin();
    next_beat = junk_beat();
    next_beat.lanes = 8'd0;
    next_beat.watch = 1'b0;
  endtask

  task automatic beat_lane(int lane, int op, int addr, bit [31:0] data, bit [31:0] cmp);
    next_beat.lanes[lane] = 1'b1;
    next_beat.op[lane] = 4'(op);
    next_beat.addr[lane] = addr;
    next_beat.data[lane] = data;
    next_beat.cmp[lane] = cmp;
  endtask

  task automatic beat_end(int gap);
    beat_serial++;
    next_beat.id = beat_serial;
    next_beat.gap = gap;
    next_beat.pending = next_beat.lanes;
    source_q.push_back(next_beat);
  endtask

  function automatic int expect_total();
    int n;
    n = dropped_q.size();
    for (int l = 0; l < 8; l++)
      n += expect_q[l].size();
    return n;
  endfunction

  task automatic core_wait(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic core_drain();
    while (source_q.size() > 0 || beat_q.size() > 0 || expect_total() > 0 || core_state != CORE_NORMAL)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic source_wait(int left);
    while (source_q.size() > left)
      @(posedge clk);
  endtask

  // resets
  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    core_fall = cycle;
    core_fall_time = $realtime;
    core_fall_seen = 1'b1;
    repeat (cycles)
      @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    core_rise = cycle;
    core_rise_time = $realtime;
    core_fall_seen = 1'b0;
  endtask

  function automatic int core_reset_length();
    int by_ring;
    by_ring = int'($ceil(RING_RESET_CYCLES * RING_PERIOD / period_ns));
    return (by_ring > CORE_RESET_CYCLES) ? by_ring : CORE_RESET_CYCLES;
  endfunction

  function automatic int ring_reset_length();
    int by_core;
    by_core = int'($ceil(16.0 * period_ns / RING_PERIOD));
    return (by_core > RING_RESET_CYCLES) ? by_core : RING_RESET_CYCLES;
  endfunction

  task automatic ring_reset_begin();
    @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b0;
    ring_fall = ring_cycle;
    for (int n = 0; n < 9; n++) begin
      node_mode[n] = (n == TOP_NODE) ? 32'h18 : 32'h10;
      node_snap_at[n] = -100;
      node_snap_known[n] = 1'b1;
      next_snap_known[n] = 1'b0;
      for (int i = 0; i < 6; i++) begin
        node_snap_low[n][i] = 0;
        node_snap_high[n][i] = 0;
      end
    end
    limit_push(8, $realtime, 1.0e12);
  endtask

  task automatic ring_reset_end();
    @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    ring_rise = ring_cycle;
    ring_rise_time = $realtime;
    limit_by[limit_by.size() - 1] = $realtime + 6.0 * RING_PERIOD + 4.0 * period_ns;
  endtask

  task automatic ring_reset_pulse(int cycles);
    ring_reset_begin();
    repeat (cycles - 1)
      @(posedge ring_clk);
    ring_reset_end();
  endtask

  task automatic both_reset_pulse();
    int core_cycles;
    realtime ring_end;
    core_cycles = core_reset_length();
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    core_fall = cycle;
    core_fall_seen = 1'b1;
    ring_rst_n = 1'b0;
    ring_fall = ring_cycle;
    for (int n = 0; n < 9; n++) begin
      node_mode[n] = (n == TOP_NODE) ? 32'h18 : 32'h10;
      node_snap_at[n] = -100;
      node_snap_known[n] = 1'b1;
      next_snap_known[n] = 1'b0;
      for (int i = 0; i < 6; i++) begin
        node_snap_low[n][i] = 0;
        node_snap_high[n][i] = 0;
      end
    end
    limit_push(8, $realtime, 1.0e12);
    ring_end = $realtime + ring_reset_length() * RING_PERIOD;
    fork
      begin
        #(ring_end - $realtime);
        ring_rst_n = 1'b1;
        ring_rise = ring_cycle;
        ring_rise_time = $realtime;
        limit_by[limit_by.size() - 1] = $realtime + 7.0 * RING_PERIOD + 4.0 * period_ns;
      end
      begin
        repeat (core_cycles)
          @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        core_rise = cycle;
        core_rise_time = $realtime;
        core_fall_seen = 1'b0;
      end
    join
  endtask

  task automatic wait_ready();
    while (core_state != CORE_NORMAL)
      @(posedge clk);
  endtask

  // addresses and operands
  function automatic int word_at(int bank, int row);
    return row * BANKS + bank;
  endfunction

  function automatic bit [31:0] nice_float();
    bit [31:0] v;
    v = {1'b0, 8'(120 + rand_below(14)), 23'(rand32())};
    if (chance(30))
      v[31] = 1'b1;
    return v;
  endfunction

  function automatic bit [31:0] nice_half_pair();
    bit [15:0] h;
    bit [15:0] g;
    h = {1'(rand_below(2)), 5'(10 + rand_below(12)), 10'(rand32())};
    g = {1'(rand_below(2)), 5'(10 + rand_below(12)), 10'(rand32())};
    return {h, g};
  endfunction

  function automatic bit [31:0] edge_value();
    case (rand_below(12))
      0: return 32'h0000_0000;
      1: return 32'hFFFF_FFFF;
      2: return 32'h7FFF_FFFF;
      3: return 32'h8000_0000;
      4: return 32'h0000_0001;
      5: return 32'h7F80_0000;
      6: return 32'hFF80_0000;
      7: return 32'h7FC0_0000;
      8: return 32'h0040_0000;
      9: return 32'h7C00_FC00;
      10: return 32'h0200_8001;
      default: return rand32();
    endcase
  endfunction

  function automatic bit [31:0] operand_for(int op);
    if (chance(15))
      return edge_value();
    if (op == 13)
      return nice_float();
    if (op == 14)
      return nice_half_pair();
    if (chance(50))
      return 32'(rand_below(64)) - 32'd16;
    return rand32();
  endfunction

  // random traffic
  int pool [$];

  task automatic build_pool();
    int hot;
    pool.delete();
    hot = rand_below(WORDS);
    for (int i = 0; i < 4; i++)
      pool.push_back((hot + i * 7 * BANKS + i) % WORDS);
    for (int r = 0; r < 6; r++)
      pool.push_back(word_at(3, r));
    pool.push_back(word_at(3, 0) ^ 16);
    pool.push_back(word_at(5, 2) ^ 16);
    for (int i = 0; i < 20; i++)
      pool.push_back(rand_below(WORDS));
    for (int i = 0; i < BANKS; i++)
      pool.push_back(word_at(i, rand_below(1024)));
    if (WORDS < 16384) begin
      pool.push_back(WORDS + 5);
      pool.push_back(5);
      pool.push_back(16383);
      pool.push_back(16383 - WORDS);
    end
  endtask

  function automatic int pool_word();
    return pool[rand_below(pool.size())];
  endfunction

  function automatic int random_op();
    int pick;
    pick = rand_below(100);
    if (pick < 14)
      return 1;
    if (pick < 22)
      return 2;
    if (pick < 30)
      return 13;
    if (pick < 36)
      return 14;
    if (pick < 44)
      return 0;
    return rand_below(16);
  endfunction

  task automatic random_beats(int count, int idle_percent);
    int        op;
    int        addr;
    bit [7:0]  mask;
    bit [31:0] cmp;
    int        style;
    for (int i = 0; i < count; i++) begin
      beat_begin();
      style = rand_below(10);
      if (style == 0)
        mask = 8'h00;
      else if (style < 3)
        mask = 8'hFF;
      else
        mask = 8'(rand32() & rand32()) | 8'(1 << rand_below(8));
      for (int l = 0; l < 8; l++) begin
        if (!mask[l])
          continue;
        op = random_op();
        addr = pool_word();
        cmp = (mem_count[addr] == 1 && chance(50)) ? mem_value[addr][0] : rand32();
        beat_lane(l, op, addr, operand_for(op), cmp);
      end
      beat_end(chance(idle_percent) ? 1 + rand_below(5) : 0);
    end
  endtask

  // store known values into a list of words
  task automatic fill_words(int words [$]);
    int lane;
    lane = 0;
    beat_begin();
    foreach (words[i]) begin
      if (lane == 8) begin
        beat_end(0);
        beat_begin();
        lane = 0;
      end
      beat_lane(lane, 1, words[i], rand32(), 0);
      lane++;
    end
    if (lane > 0)
      beat_end(0);
  endtask

  // conflict-free probe beats with the issue limit observed
  task automatic probe_limit(int beats, output int popcount);
    for (int i = 0; i < beats; i++) begin
      beat_begin();
      for (int l = 0; l < 8; l++)
        beat_lane(l, 4, word_at((l * (BANKS / 8) + i) % BANKS, 1000 + i % 8), 1, 0);
      next_beat.watch = 1'b1;
      beat_end(0);
    end
    core_drain();
    popcount = watch_first_popcount;
  endtask

  // tests
  task automatic check_fp_function(bit [31:0] a, bit [31:0] b, bit [31:0] want, bit half);
    bit [31:0] got;
    got = half ? hadd(a, b) : fadd32(a, b);
    if (got != want)
      fail($sformatf("bench %s %08h + %08h = %08h, expected %08h", half ? "HADD" : "FADD", a, b, got, want));
  endtask

  task automatic fp_function_cases();
    check_fp_function(32'h3F80_0000, 32'h3F80_0000, 32'h4000_0000, 1'b0);
    check_fp_function(32'h0040_0000, 32'h8000_0000, 32'h0000_0000, 1'b0);
    check_fp_function(32'h0080_0001, 32'h8080_0000, 32'h0000_0000, 1'b0);
    check_fp_function(32'h7F7F_FFFF, 32'h7380_0000, 32'h7F80_0000, 1'b0);
    check_fp_function(32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 1'b0);
    check_fp_function(32'h3F80_0000, 32'hBF80_0000, 32'h0000_0000, 1'b0);
    check_fp_function(32'h3F80_0000, 32'h3380_0000, 32'h3F80_0000, 1'b0);
    check_fp_function(32'h3F80_0001, 32'h3380_0000, 32'h3F80_0002, 1'b0);
    check_fp_function(32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 1'b0);
    check_fp_function(32'h7F80_0001, 32'h3F80_0000, 32'h7FC0_0000, 1'b0);
    check_fp_function(32'hFF80_0000, 32'h3F80_0000, 32'hFF80_0000, 1'b0);
    check_fp_function(32'h0080_0000, 32'h8000_0001, 32'h0080_0000, 1'b0);
    check_fp_function(32'h3C00_3C00, 32'h3C00_BC00, 32'h4000_0000, 1'b1);
    check_fp_function(32'h7BFF_0001, 32'h5000_8000, 32'h7C00_0000, 1'b1);
    check_fp_function(32'h7C00_7E01, 32'hFC00_3C00, 32'h7E00_7E00, 1'b1);
    check_fp_function(32'h8000_0401, 32'h8000_8400, 32'h8000_0000, 1'b1);
  endtask

  task automatic directed_ops();
    int        w;
    bit [31:0] values [$];
    int        words [$];

    // every op code on known words
    values = '{32'h0000_0000, 32'h0000_0001, 32'h7FFF_FFFF, 32'h8000_0000, 32'hFFFF_FFFF, 32'h1234_5678};
    for (int op = 0; op < 16; op++) begin
      foreach (values[i]) begin
        w = word_at((op + i) % BANKS, 10 + op);
        beat_begin();
        beat_lane(0, 1, w, values[i], 0);
        beat_end(0);
        beat_begin();
        beat_lane(3, op, w, values[(i + 2) % values.size()], values[i]);
        beat_end(0);
        beat_begin();
        beat_lane(5, 0, w, 0, 0);
        beat_end(1);
      end
    end

    // CAS hit and miss, STORE against EXCH
    w = word_at(6, 40);
    beat_begin();
    beat_lane(0, 1, w, 32'hAAAA_0001, 0);
    beat_end(0);
    beat_begin();
    beat_lane(0, 3, w, 32'hBBBB_0002, 32'hAAAA_0001);
    beat_end(0);
    beat_begin();
    beat_lane(0, 3, w, 32'hCCCC_0003, 32'hAAAA_0001);
    beat_end(0);
    beat_begin();
    beat_lane(0, 2, w, 32'hDDDD_0004, 0);
    beat_lane(1, 1, w + 1, 32'hEEEE_0005, 0);
    beat_end(0);
    beat_begin();
    beat_lane(0, 1, w, 32'h0000_0006, 0);
    beat_lane(1, 2, w + 1, 32'h0000_0007, 0);
    beat_end(0);
    beat_begin();
    beat_lane(0, 0, w, 0, 0);
    beat_lane(1, 15, w + 1, 32'hFFFF_FFFF, 0);
    beat_end(0);

    // FP cases of the specification
    fp_case(13, 32'h3F80_0000, 32'h3F80_0000);
    fp_case(13, 32'h0040_0000, 32'h8000_0000);
    fp_case(13, 32'h0080_0001, 32'h8080_0000);
    fp_case(13, 32'h7F7F_FFFF, 32'h7380_0000);
    fp_case(13, 32'h8000_0000, 32'h8000_0000);
    fp_case(13, 32'h3F80_0001, 32'h3380_0000);
    fp_case(13, 32'h7F80_0000, 32'hFF80_0000);
    fp_case(13, 32'h7F80_0001, 32'h3F80_0000);
    fp_case(13, 32'h4040_0000, 32'hC040_0000);
    fp_case(14, 32'h3C00_3C00, 32'h3C00_BC00);
    fp_case(14, 32'h7BFF_0001, 32'h5000_8000);
    fp_case(14, 32'h7C00_7E01, 32'hFC00_3C00);
    fp_case(14, 32'h8000_0401, 32'h8000_8400);
    core_drain();

    // specification examples on issue order
    words = '{32'h0123, 7, 9, 0, 16, 1, word_at(9, 60)};
    fill_words(words);
    beat_begin();
    beat_lane(0, 4, 32'h0123, 1, 0);
    beat_lane(5, 4, 32'h0123, 1, 0);
    beat_end(2);
    beat_begin();
    beat_lane(3, 2, 7, 32'hA000_0001, 0);
    beat_end(2);
    beat_begin();
    beat_lane(3, 2, 7, 32'hB000_0002, 0);
    beat_end(0);
    beat_begin();
    beat_lane(0, 13, 9, 32'h3F80_0000, 0);
    beat_end(2);
    beat_begin();
    beat_lane(2, 0, 9, 0, 0);
    beat_end(0);
    beat_begin();
    beat_lane(0, 0, 0, 0, 0);
    beat_lane(1, 0, 16, 0, 0);
    beat_end(2);
    beat_begin();
    beat_lane(0, 0, 0, 0, 0);
    beat_lane(1, 0, 1, 0, 0);
    beat_end(0);
    core_drain();

    // empty beats
    for (int i = 0; i < 6; i++) begin
      beat_begin();
      beat_end(i % 2);
    end
    beat_begin();
    for (int l = 0; l < 8; l++)
      beat_lane(l, 4, word_at(9, 60), 1, 0);
    beat_end(0);
    beat_begin();
    beat_end(0);
    beat_begin();
    beat_end(0);
    core_drain();

    // every lane mask, conflict-free and with shared banks
    words.delete();
    for (int l = 0; l < 8; l++) begin
      words.push_back(word_at(l, 100 + l));
      words.push_back(word_at(l % 3, 100 + l));
      words.push_back(word_at(12, 71 + l));
    end
    words.push_back(word_at(12, 70));
    words.push_back(word_at(9, 60));
    fill_words(words);
    for (int m = 0; m < 256; m++) begin
      beat_begin();
      for (int l = 0; l < 8; l++)
        if (m[l])
          beat_lane(l, (m + l) % 13, word_at(m % 2 == 0 ? l : l % 3, 100 + l), 32'(m), 32'(l));
      beat_end(m % 5 == 0 ? 1 : 0);
    end
    core_drain();

    // all lanes on one word and on one bank
    beat_begin();
    for (int l = 0; l < 8; l++)
      beat_lane(l, 4, word_at(12, 70), 32'(l + 1), 0);
    beat_end(0);
    beat_begin();
    for (int l = 0; l < 8; l++)
      beat_lane(l, 1, word_at(12, 71 + l), 32'(l), 0);
    beat_end(0);
    beat_begin();
    for (int l = 0; l < 8; l++)
      beat_lane(l, 13, word_at(12, 70), 32'h3F80_0000, 0);
    beat_end(0);
    core_drain();
  endtask

  // Row 0 of each bank after idle cycles in that bank. A bubble leaves row 0
  // in the bank pipeline, so a bypass that ignores the valid bit forwards
  // the bubble's value to exactly these ops.
  task automatic directed_row_zero();
    int ops [5];
    int gaps [5];
    ops = '{1, 0, 4, 2, 0};
    for (int round = 0; round < 3; round++) begin
      gaps = '{0, 1 + round, 2, 3 + round, 6};
      for (int first = 0; first < BANKS; first += 8) begin
        for (int step = 0; step < 5; step++) begin
          beat_begin();
          for (int l = 0; l < 8 && first + l < BANKS; l++)
            if (step == 0 || (l + round) % 4 != 3)
              beat_lane(l, ops[step], word_at(first + l, 0), rand32(), 0);
          beat_end(gaps[step]);
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        beat_begin();
        beat_lane(b % 8, 4, word_at(b, 0), 32'd1, 0);
        beat_end(2 + round);
        beat_begin();
        beat_lane((b + 3) % 8, 0, word_at(b, 0), 0, 0);
        beat_end(1 + round);
      end
    end
    core_drain();
  endtask

  // CAS hit and miss, and FP adds whose rounding or sum carries into the
  // next exponent, in every bank
  task automatic directed_banks();
    bit [31:0] value;
    bit [31:0] a;
    bit [31:0] b;
    int        w;
    int        exps [8];
    exps = '{8'h1F, 8'h3F, 8'h5F, 8'h7F, 8'h9F, 8'hBF, 8'hDF, 8'hFD};
    for (int k = 0; k < BANKS; k++) begin
      for (int i = 0; i < 3; i++) begin
        w = word_at(k, 330 + i);
        value = (i == 0) ? 32'h0000_0000 : (i == 1) ? 32'hFFFF_FFFF : rand32();
        store_word(w, value);
        beat_begin();
        beat_lane(i, 3, w, rand32(), value);
        beat_end(0);
        beat_begin();
        beat_lane(i + 1, 3, w, rand32(), value ^ (32'd1 << rand_below(32)));
        beat_end(0);
        beat_begin();
        beat_lane(i + 2, 0, w, 0, 0);
        beat_end(0);
      end
      foreach (exps[e]) begin
        a = {1'b0, 8'(exps[e]), 23'h7F_FFFF};
        b = {1'b0, 8'(exps[e] - 24), 23'd0};
        fp_case_at(k, 13, a | (32'(e % 2) << 31), b | (32'(e % 2) << 31));
        fp_case_at(k, 13, {1'b0, 8'(exps[e]), 23'h40_0000}, {1'b0, 8'(exps[e]), 23'h40_0001});
      end
      for (int e = 0; e < 4; e++) begin
        a = {1'b0, 5'(5'h07 + 8 * e - (e == 3 ? 2 : 0)), 10'h3FF};
        b = {1'b0, 5'(5'h07 + 8 * e - (e == 3 ? 2 : 0) - 11), 10'h000};
        fp_case_at(k, 14, {a[15:0], a[15:0]}, {b[15:0], b[15:0] | 16'h0001});
      end
    end
    core_drain();
  endtask

  // FP hazard across beats: the lane to the FP word arrives one or two
  // beats after the FP add, each beat taken in the next cycle. The word has
  // address bit 4 set, and its SRAM-row partner (bit 4 clear) must not be
  // held.
  task automatic directed_fp_ahead();
    int w;
    int other;
    for (int k = 0; k < 8; k++) begin
      for (int ahead = 1; ahead <= 2; ahead++) begin
        for (int partner = 0; partner < 2; partner++) begin
          w = word_at((k + 5) % BANKS, 2 * (40 + k) + 1);
          other = word_at((k + 9) % BANKS, 2 * (40 + k));
          fill_words('{w, w ^ 16, other});
          core_drain();
          beat_begin();
          beat_lane(k, (k % 2 == 0) ? 13 : 14, w, (k % 2 == 0) ? nice_float() : nice_half_pair(), 0);
          beat_end(0);
          if (ahead == 2) begin
            beat_begin();
            beat_lane((k + 1) % 8, 4, other, 1, 0);
            beat_end(0);
          end
          beat_begin();
          beat_lane((3 * k + 1 + partner) % 8, 4, partner ? w ^ 16 : w, 1, 0);
          beat_end(0);
        end
      end
    end
    core_drain();
  endtask

  task automatic fp_case_at(int bank, int op, bit [31:0] a, bit [31:0] b);
    int w;
    w = word_at(bank, 340 + rand_below(100));
    beat_begin();
    beat_lane(0, 1, w, a, 0);
    beat_end(0);
    beat_begin();
    beat_lane(1, op, w, b, 0);
    beat_end(0);
    beat_begin();
    beat_lane(2, 0, w, 0, 0);
    beat_end(0);
  endtask

  task automatic fp_case(int op, bit [31:0] a, bit [31:0] b);
    int w;
    w = word_at(13, 200 + rand_below(100));
    beat_begin();
    beat_lane(0, 1, w, a, 0);
    beat_end(0);
    beat_begin();
    beat_lane(1, op, w, b, 0);
    beat_end(0);
    beat_begin();
    beat_lane(2, 0, w, 0, 0);
    beat_end(0);
  endtask

  task automatic directed_limits();
    int seen;
    for (int limit = 0; limit < 16; limit++) begin
      set_mode(TOP_NODE, 32'h10 | 32'(limit));
      ring_drain();
      core_wait(12);
      probe_limit(3, seen);
      if (seen != limit_effective(32'(limit)))
        fail($sformatf("issue limit %0d written, first report issued %0d lanes", limit, seen));
      beat_begin();
      for (int l = 0; l < 8; l++)
        beat_lane(l, random_op(), word_at(l % 3, 300 + l), rand32(), 0);
      beat_end(0);
      random_beats(4, 0);
    end
    core_drain();
    set_mode(TOP_NODE, 32'h18);
    ring_drain();
    core_wait(12);
  endtask

  // Every out-of-range op is followed by loads of the in-range word that
  // the row would alias to if its top bits were dropped (a - capacity, same
  // bank), and a CAS compares against that word's value, so a stray read or
  // write shows. The bypass into and out of an out-of-range op, the FP rule
  // on full addresses and the bank rule are checked on the same pair.
  task automatic directed_out_of_range();
    int        a;
    int        alias_word;
    bit [31:0] alias_value;
    if (WORDS >= 16384) begin
      $display("NOTE out-of-range ops: not applicable at %0d partitions, every 14-bit address is in range", PARTS);
      return;
    end
    for (int op = 0; op < 16; op++) begin
      a = (op == 15) ? 16383 : WORDS + rand_below(16384 - WORDS);
      alias_word = a - WORDS;
      alias_value = rand32();
      store_word(alias_word, alias_value);

      // out-of-range op, then its alias at distances 1 to 5 and 8
      beat_begin();
      beat_lane(op % 8, op, a, rand32(), alias_value);
      beat_lane((op + 1) % 8, op, 16383, rand32(), 0);
      beat_end(0);
      for (int d = 1; d <= 6; d++) begin
        beat_begin();
        beat_lane(d, 0, alias_word, 0, 0);
        beat_end(d == 6 ? 2 : 0);
      end

      // in-range writes of the alias just ahead of the out-of-range op
      for (int d = 1; d <= 5; d++) begin
        beat_begin();
        beat_lane(0, 2, alias_word, rand32(), 0);
        beat_end(0);
        beat_begin();
        beat_lane(1, op, a, rand32(), rand32());
        beat_end(d - 1);
      end

      // FP rule by full address, bank rule by a mod B
      beat_begin();
      beat_lane(2, 13, a, 32'h3F80_0000, 0);
      beat_end(0);
      beat_begin();
      beat_lane(0, 4, alias_word, 1, 0);
      beat_lane(3, op, a, rand32(), rand32());
      beat_lane(4, 0, a + BANKS < 16384 ? a + BANKS : a - BANKS, 0, 0);
      beat_end(0);
      beat_begin();
      beat_lane(5, 0, alias_word, 0, 0);
      beat_end(0);
    end
    core_drain();
    $display("NOTE out-of-range ops: %0d responses checked at %0d partitions", out_of_range_checked, PARTS);
    if (out_of_range_checked < 16 * 8)
      fail($sformatf("only %0d out-of-range responses checked", out_of_range_checked));
  endtask

  task automatic store_word(int addr, bit [31:0] value);
    beat_begin();
    beat_lane(0, 1, addr, value, 0);
    beat_end(0);
  endtask

  // scan groups of the interface specification at 6, 7 and 8 partitions
  task automatic check_scan_groups();
    int expect_group [8];
    int members [4];
    int seen;
    case (PARTS)
      6: expect_group = '{1, 2, 3, 1, 2, 3, -1, -1};
      7: expect_group = '{0, 1, 2, 3, 0, 1, 2, -1};
      default: expect_group = '{0, 1, 2, 3, 0, 1, 2, 3};
    endcase
    members = '{1, 0, 0, 0};
    for (int p = 0; p < PARTS; p++) begin
      seen = atu_pkg::part_group(p);
      if (seen != expect_group[p])
        fail($sformatf("atu_pkg::part_group(%0d) is %0d at %0d partitions, expected %0d", p, seen, PARTS, expect_group[p]));
      if (seen >= 0 && seen < 4)
        members[seen]++;
    end
    for (int g = 0; g < 4; g++)
      if (members[g] == 0)
        fail($sformatf("scan group %0d is empty at %0d partitions", g, PARTS));
    $display("NOTE scan groups at %0d partitions: %0d, %0d, %0d and %0d members (top in group 0)", PARTS,
             members[0], members[1], members[2], members[3]);
  endtask

  // FP vectors of the reference model
  localparam int VECTOR_MAX = 8192;
  bit [31:0] vector_mem [VECTOR_MAX * 3];

  task automatic directed_vectors(string path, bit half);
    int count;
    int w;
    for (int i = 0; i < VECTOR_MAX * 3; i++)
      vector_mem[i] = 32'hDEAD_BEEF;
    $readmemh(path, vector_mem);
    count = 0;
    while (count < VECTOR_MAX && !(vector_mem[3 * count] == 32'hDEAD_BEEF && vector_mem[3 * count + 1] == 32'hDEAD_BEEF))
      count++;
    if (count == 0)
      fail($sformatf("no vectors read from %s", path));
    for (int i = 0; i < count; i++)
      check_fp_function(vector_mem[3 * i], vector_mem[3 * i + 1], vector_mem[3 * i + 2], half);

    // Every vector goes through the adder of every bank. An EXCH loads the
    // first operand and returns the sum that the word held before.
    for (int pass = 0; pass < BANKS; pass++) begin
      for (int i = 0; i < count; i += 8) begin
        beat_begin();
        for (int l = 0; l < 8 && i + l < count; l++)
          beat_lane(l, 2, word_at((l + pass) % BANKS, 900 + (i / 8) % 64), vector_mem[3 * (i + l)], 0);
        beat_end(0);
        beat_begin();
        for (int l = 0; l < 8 && i + l < count; l++)
          beat_lane(l, half ? 14 : 13, word_at((l + pass) % BANKS, 900 + (i / 8) % 64), vector_mem[3 * (i + l) + 1], 0);
        beat_end(0);
      end
      source_wait(8);
    end
    for (int r = 0; r < 64; r++) begin
      beat_begin();
      for (int l = 0; l < 8; l++)
        beat_lane(l, 0, word_at(l, 900 + r), 0, 0);
      beat_end(0);
      beat_begin();
      for (int l = 0; l < BANKS - 8; l++)
        beat_lane(l, 0, word_at(l + 8, 900 + r), 0, 0);
      beat_end(0);
    end
    core_drain();
    $display("NOTE %0d %s vectors from %s checked against the bench and the design", count, half ? "HADD" : "FADD", path);
  endtask

  task automatic test_directed();
    check_scan_groups();
    fp_function_cases();
    directed_ops();
    directed_row_zero();
    directed_banks();
    directed_fp_ahead();
    directed_out_of_range();
    directed_limits();
    directed_vectors("tests/cases/fadd32.hex", 1'b0);
    directed_vectors("tests/cases/hadd.hex", 1'b1);
  endtask

  // Murphi counterexamples at the ports
  // Each case replays a trace of the request-stage or bank-pipeline model
  // with every accept report, response and ready level fixed in advance, in
  // cycles counted from the handshake of the case's first beat. The cycles
  // follow from the issue rules alone, so the cases hold at every partition
  // count. The SRAM-row partner of word 0 is row 1 of bank 0 (0x0010 at 8
  // partitions).
  string      case_name;
  int         case_first_id;
  int         want_take [int];
  bit [7:0]   want_acc [int];
  bit [7:0]   want_rsp_valid [int];
  bit [31:0]  want_rsp_value [int];
  string      want_rsp_text [int];
  bit         want_ready [int];

  task automatic case_begin(string name, int limit, int words [$], bit [31:0] values [$]);
    if (limit_effective(node_mode[TOP_NODE]) != limit) begin
      set_mode(TOP_NODE, 32'h10 | 32'(limit));
      ring_drain();
      core_wait(12);
    end
    foreach (words[i])
      store_word(words[i], values[i]);
    core_drain();
    case_name = name;
    case_first_id = beat_serial + 1;
    want_take.delete();
    want_acc.delete();
    want_rsp_valid.delete();
    want_rsp_value.delete();
    want_rsp_text.delete();
    want_ready.delete();
    take_of.delete();
    acc_log.delete();
    rsp_valid_log.delete();
    rsp_data_log.delete();
    ready_log.delete();
    port_log = 1'b1;
    offer_steady = 1'b1;
  endtask

  // one lane of one beat, offered after gap idle cycles
  task automatic case_beat(int lane, int op, int addr, bit [31:0] data, int gap);
    beat_begin();
    if (lane >= 0)
      beat_lane(lane, op, addr, data, 0);
    beat_end(gap);
  endtask

  task automatic case_take(int beat, int rel);
    want_take[beat] = rel;
  endtask

  task automatic case_report(int rel, bit [7:0] mask);
    want_acc[rel] = mask;
  endtask

  task automatic case_response(int rel, int lane, bit [31:0] value, string what);
    want_rsp_valid[rel] = want_rsp_valid.exists(rel) ? want_rsp_valid[rel] | 8'(1 << lane) : 8'(1 << lane);
    want_rsp_value[8 * rel + lane] = value;
    want_rsp_text[8 * rel + lane] = what;
  endtask

  task automatic case_ready(int first, int last, bit level);
    for (int rel = first; rel <= last; rel++)
      want_ready[rel] = level;
  endtask

  task automatic case_end(int span);
    int        t0;
    int        c;
    bit [8:0]  seen_acc;
    bit [8:0]  expect_acc;
    bit [7:0]  seen_valid;
    bit [7:0]  expect_valid;
    bit [31:0] seen_value;
    core_drain();
    if (!take_of.exists(case_first_id))
      fail($sformatf("model case %s: first beat never taken", case_name));
    t0 = take_of[case_first_id];
    while (cycle <= t0 + span + 1)
      @(posedge clk);
    port_log = 1'b0;
    offer_steady = 1'b0;

    foreach (want_take[i])
      if (!take_of.exists(case_first_id + i) || take_of[case_first_id + i] - t0 != want_take[i])
        fail($sformatf("model case %s: beat %0d taken in cycle %0d (handshake +%0d), expected +%0d", case_name, i,
                       take_of.exists(case_first_id + i) ? take_of[case_first_id + i] : -1,
                       take_of.exists(case_first_id + i) ? take_of[case_first_id + i] - t0 : -1, want_take[i]));

    for (int rel = 0; rel <= span; rel++) begin
      c = t0 + rel;
      if (!acc_log.exists(c))
        fail($sformatf("model case %s: cycle %0d not logged", case_name, c));

      // accept report
      seen_acc = acc_log[c];
      expect_acc = want_acc.exists(rel) ? {1'b1, want_acc[rel]} : 9'd0;
      if (seen_acc != expect_acc)
        fail($sformatf("model case %s: cycle %0d (handshake +%0d) accept report valid %0d mask %08b, expected valid %0d mask %08b",
                       case_name, c, rel, seen_acc[8], seen_acc[7:0], expect_acc[8], expect_acc[7:0]));

      // responses
      seen_valid = rsp_valid_log[c];
      expect_valid = want_rsp_valid.exists(rel) ? want_rsp_valid[rel] : 8'd0;
      for (int l = 0; l < 8; l++) begin
        seen_value = rsp_data_log[c][32 * l +: 32];
        if (seen_valid[l] != expect_valid[l])
          fail($sformatf("model case %s: cycle %0d (handshake +%0d) lane %0d response valid %0d, expected %0d%s",
                         case_name, c, rel, l, seen_valid[l], expect_valid[l],
                         expect_valid[l] ? {" for ", want_rsp_text[8 * rel + l]} : ""));
        if (expect_valid[l] && seen_value != want_rsp_value[8 * rel + l])
          fail($sformatf("model case %s: cycle %0d (handshake +%0d) lane %0d %s returned %08h, expected %08h",
                         case_name, c, rel, l, want_rsp_text[8 * rel + l], seen_value, want_rsp_value[8 * rel + l]));
      end

      // ready
      if (want_ready.exists(rel) && ready_log[c] != want_ready[rel])
        fail($sformatf("model case %s: cycle %0d (handshake +%0d) lsu_req_ready %0d, expected %0d",
                       case_name, c, rel, ready_log[c], want_ready[rel]));
    end
    $display("NOTE model case %s: reports, responses and ready match over %0d cycles", case_name, span + 1);
  endtask

  task automatic test_model_cases();
    int        partner;
    bit [31:0] x;
    bit [31:0] y;
    bit [31:0] z;

    partner = word_at(0, 1);
    x = 32'h0000_0010;
    y = 32'h5A5A_0000;
    z = 32'hC3C3_0042;

    // FP hold of one cycle: idle cycles and an empty beat count
    case_begin("fp_hold_idle", 1, '{0}, '{32'h3F80_0000});
    case_beat(1, 13, 0, 32'h3F80_0000, 0);
    case_beat(-1, 0, 0, 0, 0);
    case_beat(1, 4, 0, 32'd1, 0);
    case_take(1, 1);
    case_take(2, 2);
    case_report(2, 8'h02);
    case_report(3, 8'h00);
    case_report(5, 8'h02);
    case_response(9, 1, 32'h3F80_0000, "FADD @0000");
    case_response(12, 1, 32'h4000_0000, "ADD @0000");
    case_ready(0, 12, 1'b1);
    case_end(15);

    // hazard table ages in cycles that issue nothing
    case_begin("hazard_ageing", 2, '{0, 1}, '{32'h3F80_0000, 32'h3F80_0000});
    beat_begin();
    beat_lane(0, 4, 1, 32'h0080_0000, 0);
    beat_lane(1, 13, 0, 32'h3F80_0000, 0);
    beat_end(0);
    beat_begin();
    beat_lane(0, 13, 1, 32'h3F80_0000, 0);
    beat_lane(1, 4, 1, 32'd1, 0);
    beat_end(0);
    case_take(1, 1);
    case_report(2, 8'h03);
    case_report(3, 8'h01);
    case_report(6, 8'h02);
    case_response(9, 0, 32'h3F80_0000, "ADD @0001");
    case_response(9, 1, 32'h3F80_0000, "FADD @0000");
    case_response(10, 0, 32'h4000_0000, "FADD @0001");
    case_response(13, 1, 32'h4040_0000, "ADD @0001");
    case_ready(0, 13, 1'b1);
    case_end(16);

    // ready low while the queue holds two beats
    case_begin("ready_two_entries", 1, '{0}, '{32'h3F80_0000});
    beat_begin();
    beat_lane(0, 13, 0, 32'h3F80_0000, 0);
    beat_lane(1, 4, 0, 32'd1, 0);
    beat_end(0);
    case_beat(-1, 0, 0, 0, 0);
    case_beat(-1, 0, 0, 0, 0);
    case_take(1, 1);
    case_take(2, 5);
    case_report(2, 8'h01);
    case_report(5, 8'h02);
    case_report(6, 8'h00);
    case_report(7, 8'h00);
    case_response(9, 0, 32'h3F80_0000, "FADD @0000");
    case_response(12, 1, 32'h4000_0000, "ADD @0000");
    case_ready(0, 1, 1'b1);
    case_ready(2, 4, 1'b0);
    case_ready(5, 12, 1'b1);
    case_end(15);

    // W bypass: same word three cycles behind
    case_begin("w_bypass", 8, '{0, partner}, '{x, y});
    case_beat(0, 4, 0, 32'd3, 0);
    case_beat(1, 0, partner, 0, 0);
    case_beat(2, 0, partner, 0, 0);
    case_beat(3, 0, 0, 0, 0);
    for (int i = 1; i <= 3; i++)
      case_take(i, i);
    for (int i = 0; i < 4; i++)
      case_report(2 + i, 8'(1 << i));
    case_response(9, 0, x, "ADD @0000");
    case_response(10, 1, y, "LOAD @partner");
    case_response(11, 2, y, "LOAD @partner");
    case_response(12, 3, x + 3, "LOAD @0000 at distance 3");
    case_end(15);

    // WB1 bypass: same word four cycles behind
    case_begin("wb1_bypass", 8, '{0, partner}, '{x, y});
    case_beat(0, 4, 0, 32'd3, 0);
    for (int i = 1; i <= 3; i++)
      case_beat(i, 0, partner, 0, 0);
    case_beat(4, 0, 0, 0, 0);
    for (int i = 1; i <= 4; i++)
      case_take(i, i);
    for (int i = 0; i < 5; i++)
      case_report(2 + i, 8'(1 << i));
    case_response(9, 0, x, "ADD @0000");
    for (int i = 1; i <= 3; i++)
      case_response(9 + i, i, y, "LOAD @partner");
    case_response(13, 4, x + 3, "LOAD @0000 at distance 4");
    case_end(16);

    // rising-edge write: loads of the same word at distances 1 to 5
    case_begin("write_edge_same_word", 8, '{0}, '{x});
    case_beat(0, 4, 0, 32'd3, 0);
    for (int i = 1; i <= 5; i++)
      case_beat(i, 0, 0, 0, 0);
    for (int i = 1; i <= 5; i++)
      case_take(i, i);
    for (int i = 0; i < 6; i++)
      case_report(2 + i, 8'(1 << i));
    case_response(9, 0, x, "ADD @0000");
    for (int i = 1; i <= 5; i++)
      case_response(9 + i, i, x + 3, $sformatf("LOAD @0000 at distance %0d", i));
    case_end(17);

    // rising-edge write: the other half of the row at distance 5 (DR-1)
    case_begin("write_edge_half_row", 8, '{0, partner}, '{x, y});
    case_beat(0, 4, 0, 32'd3, 0);
    case_beat(1, 0, partner, 0, 4);
    case_beat(2, 0, 0, 0, 0);
    case_beat(3, 1, partner, z, 0);
    case_beat(4, 0, 0, 0, 4);
    case_beat(5, 0, partner, 0, 0);
    case_take(1, 5);
    case_take(2, 6);
    case_take(3, 7);
    case_take(4, 12);
    case_take(5, 13);
    case_report(2, 8'h01);
    case_report(7, 8'h02);
    case_report(8, 8'h04);
    case_report(9, 8'h08);
    case_report(14, 8'h10);
    case_report(15, 8'h20);
    case_response(9, 0, x, "ADD @0000");
    case_response(14, 1, y, "LOAD @partner at distance 5 from the ADD");
    case_response(15, 2, x + 3, "LOAD @0000 at distance 6");
    case_response(16, 3, y, "STORE @partner");
    case_response(21, 4, x + 3, "LOAD @0000 at distance 5 from the STORE");
    case_response(22, 5, z, "LOAD @partner at distance 6");
    case_end(25);

    // FP hold removed: a read one cycle behind an FP add waits for the sum
    case_begin("fp_read_distance_1", 8, '{0}, '{32'h3F80_0000});
    case_beat(0, 13, 0, 32'h4000_0000, 0);
    case_beat(2, 0, 0, 0, 0);
    case_take(1, 1);
    case_report(2, 8'h01);
    case_report(5, 8'h04);
    case_response(9, 0, 32'h3F80_0000, "FADD @0000");
    case_response(12, 2, 32'h4040_0000, "LOAD @0000 held to distance 3");
    case_end(15);

    case_begin("hadd_read_distance_1", 8, '{0}, '{32'h3C00_3C00});
    case_beat(6, 14, 0, 32'h3C00_BC00, 0);
    case_beat(7, 0, 0, 0, 0);
    case_take(1, 1);
    case_report(2, 8'h40);
    case_report(5, 8'h80);
    case_response(9, 6, 32'h3C00_3C00, "HADD @0000");
    case_response(12, 7, 32'h4000_0000, "LOAD @0000 held to distance 3");
    case_end(15);

    // four-stage adder: the same word three cycles behind an FP add
    case_begin("fp_read_distance_3", 8, '{0, partner}, '{32'h3F80_0000, y});
    case_beat(0, 13, 0, 32'h4000_0000, 0);
    case_beat(1, 0, partner, 0, 0);
    case_beat(2, 0, partner, 0, 0);
    case_beat(3, 0, 0, 0, 0);
    for (int i = 1; i <= 3; i++)
      case_take(i, i);
    for (int i = 0; i < 4; i++)
      case_report(2 + i, 8'(1 << i));
    case_response(9, 0, 32'h3F80_0000, "FADD @0000");
    case_response(10, 1, y, "LOAD @partner");
    case_response(11, 2, y, "LOAD @partner");
    case_response(12, 3, 32'h4040_0000, "LOAD @0000 at distance 3");
    case_end(15);
  endtask

  task automatic test_random();
    int        seen;
    bit [31:0] mode;
    build_pool();
    ring_fill = 1'b1;
    for (int block = 0; block < 30; block++) begin
      random_beats(100, 30);
      if (block % 5 == 2) begin
        mode = 32'h10 | 32'(rand_below(16));
        set_mode(TOP_NODE, mode);
      end
      if (block % 10 == 9)
        build_pool();
      source_wait(20);
    end
    core_drain();
    set_mode(TOP_NODE, 32'h18);
    ring_drain();
  endtask

  task automatic test_same_address();
    int        w;
    int        partner;
    int        ops [$];
    int        first;
    int        words [$];
    int        rows;

    // integer ops to one word every cycle
    w = word_at(4, 33);
    fill_words('{w});
    for (int i = 0; i < 400; i++) begin
      beat_begin();
      first = rand_below(14);
      if (first >= 13)
        first = (first == 13) ? 15 : 0;
      beat_lane(i % 8, first, w, operand_for(first), chance(50) && mem_count[w] == 1 ? mem_value[w][0] : rand32());
      beat_end(0);
    end
    beat_begin();
    for (int l = 0; l < 8; l++)
      beat_lane(l, 4 + l, w, 32'(l), 0);
    beat_end(0);
    core_drain();

    // FP back to back on one word
    for (int i = 0; i < 60; i++) begin
      beat_begin();
      first = (i % 3 == 2) ? 14 : 13;
      beat_lane(i % 8, first, w, first == 13 ? nice_float() : nice_half_pair(), 0);
      if (i % 4 == 1)
        beat_lane((i + 3) % 8, 0, w ^ 16, 0, 0);
      beat_end(0);
      if (i % 10 == 5) begin
        beat_begin();
        beat_lane(0, rand_below(13), w, rand32(), rand32());
        beat_end(0);
      end
    end
    beat_begin();
    for (int l = 0; l < 8; l++)
      beat_lane(l, 13, w, 32'h3F80_0000, 0);
    beat_end(0);
    beat_begin();
    beat_lane(0, 13, w, 32'h3F80_0000, 0);
    beat_lane(1, 13, w + BANKS, 32'h3F80_0000, 0);
    beat_lane(2, 13, w ^ 16, 32'h3F80_0000, 0);
    beat_end(0);
    core_drain();

    // pairs in one SRAM row and on one word at distances 1 to 6
    words.delete();
    for (int b = 0; b < BANKS; b++)
      for (int r = 0; r < 8; r++)
        words.push_back(word_at(b, 2 * r + 500));
    rows = words.size();
    for (int i = 0; i < rows; i++)
      words.push_back(words[i] ^ 16);
    fill_words(words);
    core_drain();
    rows = 0;
    for (int distance = 1; distance <= 6; distance++) begin
      for (int same = 0; same < 2; same++) begin
        for (int op1 = 0; op1 < 16; op1++) begin
          for (int chunk = 0; chunk < 2; chunk++) begin
            rows++;
            beat_begin();
            for (int l = 0; l < 8; l++)
              beat_lane(l, op1, word_at((2 * l + rows) % BANKS, 2 * (rows % 8) + 500), operand_for(op1), rand32());
            beat_end(0);
            beat_begin();
            for (int l = 0; l < 8; l++) begin
              w = word_at((2 * l + rows) % BANKS, 2 * (rows % 8) + 500);
              partner = (same != 0) ? w : w ^ 16;
              first = chunk * 8 + l;
              beat_lane(l, first, partner, operand_for(first),
                        mem_count[partner] == 1 && chance(50) ? mem_value[partner][0] : rand32());
            end
            beat_end(distance - 1);
            beat_begin();
            beat_end(6);
          end
        end
      end
    end
    core_drain();
  endtask

  task automatic test_workload();
    int      words [$];
    int      start_issue;
    longint  start_lanes;
    int      first_cycle;
    int      last_cycle;
    real     rate;

    for (int r = 0; r < 4; r++)
      for (int b = 0; b < 8; b++)
        words.push_back(word_at(b, r));
    fill_words(words);
    core_drain();

    start_lanes = lanes_issued;
    first_cycle = cycle + 1;
    for (int k = 0; k < 2000; k++) begin
      beat_begin();
      for (int l = 0; l < 8; l++)
        beat_lane(l, 13, word_at((l + k) % 8, k % 4), {2'b00, 7'(rand32() | 7'h70), 23'(rand32())}, 0);
      beat_end(0);
    end
    while (source_q.size() > 0)
      @(posedge clk);
    while (beat_q.size() > 0)
      @(posedge clk);
    last_cycle = cycle - 1;
    core_drain();
    rate = real'(lanes_issued - start_lanes) / real'(last_cycle - first_cycle - 1);
    $display("FIGURE lane_ops_per_cycle %0.2f", rate);
  endtask

  // mid-traffic core reset at the minimum length
  task automatic traffic_core_reset(int count);
    random_beats(count, 10);
    core_wait(10 + rand_below(count));
    core_reset_pulse(core_reset_length());
  endtask

  task automatic reset_first_access();
    // Beats wait with no gap, so one is taken in the cycle ready rises.
    foreach (source_q[i])
      source_q[i].gap = 0;
    beat_begin();
    for (int l = 0; l < 8; l++)
      beat_lane(l, 0, pool_word(), 0, 0);
    beat_end(0);
    wait_ready();
    if (last_take != ready_first)
      fail($sformatf("no beat taken in cycle %0d, the first with lsu_req_ready high after the reset", ready_first));
  endtask

  task automatic mode_writes_then(int writes, int kind, int delay_ring_cycles);
    int seen;
    int want;
    int values [3];
    values = '{3, 5, 2};
    random_beats(60, 10);
    for (int i = 0; i < writes; i++)
      set_mode(TOP_NODE, 32'h10 | 32'(values[(i + writes) % 3]));
    want = values[(writes - 1 + writes) % 3];
    ring_wait(ring_id);
    repeat (delay_ring_cycles)
      @(posedge ring_clk);
    if (kind == 0) begin
      core_reset_pulse(core_reset_length());
      wait_ready();
    end else begin
      ring_reset_pulse(ring_reset_length());
      want = 8;
    end
    core_drain();
    repeat (8)
      @(posedge ring_clk);
    probe_limit(4, seen);
    if (seen != want)
      fail($sformatf("%0d MODE writes then a %s reset: issue limit %0d at the lane port, expected %0d",
                     writes, kind == 0 ? "core" : "ring", seen, want));
  endtask

  // Two MODE writes pass the top node while the core is in reset. The ring
  // sends MODE again after the reset, so the first beat after ready and the
  // probes issue under the second value.
  task automatic mode_during_core_reset(int first_limit, int second_limit);
    int        seen;
    bit [31:0] mode;
    core_drain();
    ring_drain();
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    core_fall = cycle;
    core_fall_time = $realtime;
    core_fall_seen = 1'b1;
    repeat (8)
      @(posedge ring_clk);
    set_mode(TOP_NODE, 32'h10 | 32'(first_limit));
    ring_wait(ring_id);
    repeat (6)
      @(posedge ring_clk);
    set_mode(TOP_NODE, 32'h10 | 32'(second_limit));
    ring_wait(ring_id);
    repeat (6)
      @(posedge ring_clk);
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    core_rise = cycle;
    core_rise_time = $realtime;
    core_fall_seen = 1'b0;

    // first beat in the first cycle with ready high
    beat_begin();
    for (int l = 0; l < 8; l++)
      beat_lane(l, 0, word_at((l * (BANKS / 8)) % BANKS, 1010), 0, 0);
    next_beat.watch = 1'b1;
    beat_end(0);
    wait_ready();
    core_drain();
    if (watch_first_popcount != second_limit)
      fail($sformatf("MODE limits %0d then %0d written in a core reset: the first beat issued %0d lanes", first_limit,
                     second_limit, watch_first_popcount));
    probe_limit(2, seen);
    ring_read(TOP_NODE, 1, mode);
    if (seen != second_limit || limit_effective(mode) != second_limit)
      fail($sformatf("MODE limits %0d then %0d written in a core reset: MODE reads %08h, the lane port issues %0d lanes",
                     first_limit, second_limit, mode, seen));
  endtask

  // A MODE write that passes a node just before the node sees rst_n fall
  // starts a transfer that reaches the core only in the reset. A second
  // write passes during the reset, and from the first beat after ready the
  // core must run on it, never on the first. The top's limit shows in the
  // first beat's issue count, a partition's counter enable in its counts.
  // A MODE write that passes the top node in the second ring cycle after
  // rst_n rises comes before the node sees the reset end, so it goes with the
  // copy sent again and must be in force for the first beat after ready. The
  // reset length moves the release over the ring cycle and over the phase of
  // any transfer still running in the reset.
  task automatic mode_write_at_core_release(int extra);
    int seen;
    bit [31:0] mode;

    ring_fill = 1'b0;
    core_drain();
    ring_drain();
    set_mode(TOP_NODE, 32'h13);
    ring_drain();
    core_wait(20);
    core_reset_pulse(core_reset_length() + extra);
    set_mode(TOP_NODE, 32'h15);

    beat_begin();
    for (int l = 0; l < 8; l++)
      beat_lane(l, 0, word_at((l * (BANKS / 8)) % BANKS, 1011), 0, 0);
    next_beat.watch = 1'b1;
    beat_end(0);
    wait_ready();
    core_drain();
    if (watch_first_popcount != 5)
      fail($sformatf("MODE limit 5 passed the top node 2 ring cycles after rst_n rose (reset %0d core cycles over the minimum): the first beat issued %0d lanes",
                     extra, watch_first_popcount));
    probe_limit(2, seen);
    ring_read(TOP_NODE, 1, mode);
    if (seen != 5 || limit_effective(mode) != 5)
      fail($sformatf("MODE limit 5 at the end of a core reset: MODE reads %08h, the lane port issues %0d lanes", mode, seen));
    set_mode(TOP_NODE, 32'h18);
    ring_drain();
  endtask

  // The same at partition 0: counting off before the reset, and counting on
  // written so that it passes the partition's node at the second ring edge
  // after rst_n rises, which is before the node sees the reset end. The
  // reset value counts too, so every op after the reset must be counted.
  task automatic mode_write_at_part_release(int extra);
    int  id;
    int  row;
    real rise;

    ring_fill = 1'b0;
    core_drain();
    ring_drain();
    set_mode(0, 32'h00);
    ring_drain();
    core_wait(20);

    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    core_fall = cycle;
    core_fall_time = $realtime;
    core_fall_seen = 1'b1;
    rise = $realtime + (core_reset_length() + extra) * period_ns;

    // driven at the last ring edge before the rise, so it passes the top
    // node at the first edge after it and partition 0 at the second
    @(posedge ring_clk);
    while ($realtime + 2.0 * RING_PERIOD < rise)
      @(posedge ring_clk);
    set_mode(0, 32'h10);
    while ($realtime + 0.05 < rise)
      @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    core_rise = cycle;
    core_rise_time = $realtime;
    core_fall_seen = 1'b0;

    for (int i = 0; i < 12; i++) begin
      row = 700 + (12 * extra + i) % 100;
      beat_begin();
      for (int l = 0; l < 8; l++)
        beat_lane(l, 1, word_at((l < 2) ? l : (2 + l - 2 + 6 * i) % BANKS, row), rand32(), 0);
      beat_end(0);
    end
    wait_ready();
    core_drain();
    expect_snapshot(0);
    ring_write(0, 2, rand32());
    for (int i = 0; i < 6; i++)
      ring_send(1'b0, TOP_NODE, 2, 0, CHECK_MODEL, 0, 0, id);
    ring_send(1'b0, 0, 3, 0, CHECK_MODEL, 0, 0, id);
    ring_send(1'b0, 0, 6, 0, CHECK_MODEL, 0, 0, id);
    ring_wait(id);
    set_mode(0, 32'h10);
    ring_drain();
  endtask

  task automatic mode_write_into_core_reset(int node, int delay);
    int        id;
    int        seen;
    int        row;
    bit [31:0] mode;
    bit [31:0] first;
    bit [31:0] second;

    ring_fill = 1'b0;
    core_drain();
    ring_drain();
    if (node != TOP_NODE) begin
      set_mode(node, 32'h10);
      ring_drain();
    end
    core_wait(20);
    first = (node == TOP_NODE) ? 32'h13 : 32'h00;
    second = (node == TOP_NODE) ? 32'h15 : 32'h10;

    // The first write passes the top node at the ring edge that ends the
    // wait and a partition's node one ring cycle later for each position.
    // A partition sees rst_n about 5 core cycles after the port.
    set_mode(node, first);
    while (ring_q.size() > 0)
      @(posedge ring_clk);
    repeat (node_position(node))
      @(posedge ring_clk);
    repeat ((node == TOP_NODE) ? delay : (delay > 4 ? delay - 4 : 0))
      @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    core_fall = cycle;
    core_fall_time = $realtime;
    core_fall_seen = 1'b1;
    set_mode(node, second);
    repeat (core_reset_length())
      @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    core_rise = cycle;
    core_rise_time = $realtime;
    core_fall_seen = 1'b0;

    if (node == TOP_NODE) begin
      beat_begin();
      for (int l = 0; l < 8; l++)
        beat_lane(l, 0, word_at((l * (BANKS / 8)) % BANKS, 1010), 0, 0);
      next_beat.watch = 1'b1;
      beat_end(0);
      wait_ready();
      core_drain();
      if (watch_first_popcount != 5)
        fail($sformatf("MODE limit 3 passed the top node, rst_n fell %0d core cycles later, limit 5 in the reset: the first beat issued %0d lanes",
                       delay, watch_first_popcount));
      probe_limit(2, seen);
      ring_read(TOP_NODE, 1, mode);
      if (seen != 5 || limit_effective(mode) != 5)
        fail($sformatf("MODE limits 3 then 5 around a core reset: MODE reads %08h, the lane port issues %0d lanes", mode, seen));
    end else begin
      // two lanes on the node's banks in every beat, all of which count
      for (int i = 0; i < 12; i++) begin
        row = 600 + (12 * delay + i) % 100;
        beat_begin();
        for (int l = 0; l < 8; l++)
          beat_lane(l, 1, word_at((l < 2) ? 2 * node + l : (2 * node + 2 + l - 2 + 6 * i) % BANKS, row), rand32(), 0);
        beat_end(0);
      end
      wait_ready();
      core_drain();
      expect_snapshot(node);
      ring_write(node, 2, rand32());
      for (int i = 0; i < 6; i++)
        ring_send(1'b0, TOP_NODE, 2, 0, CHECK_MODEL, 0, 0, id);
      ring_send(1'b0, node, 3, 0, CHECK_MODEL, 0, 0, id);
      ring_send(1'b0, node, 6, 0, CHECK_MODEL, 0, 0, id);
      ring_wait(id);
    end
    set_mode(node, (node == TOP_NODE) ? 32'h18 : 32'h10);
    ring_drain();
  endtask

  task automatic test_reset_core();
    int         id;
    int         seen;
    bit [31:0]  value;

    build_pool();
    ring_fill = 1'b1;
    for (int i = 0; i < 6; i++) begin
      traffic_core_reset(40 + 20 * i);
      reset_first_access();
      random_beats(40, 20);
      core_drain();
    end

    // mode writes, then a core reset
    for (int writes = 1; writes <= 3; writes++)
      for (int delay = 0; delay < 3; delay++)
        mode_writes_then(writes, 0, 2 * delay);
    set_mode(TOP_NODE, 32'h18);
    ring_drain();

    // MODE written in a core reset
    ring_fill = 1'b0;
    mode_during_core_reset(2, 5);
    mode_during_core_reset(6, 3);
    set_mode(TOP_NODE, 32'h18);
    ring_drain();

    // snapshot in flight across a core reset
    ring_fill = 1'b0;
    random_beats(100, 0);
    source_wait(10);
    ring_drain();
    for (int pos = 8; pos >= 0; pos--) begin
      for (int n = 0; n < 9; n++) begin
        if (node_present(n) && node_position(n) == pos) begin
          expect_zero_snapshot(n);
          ring_send(1'b1, n, 2, 1, CHECK_MODEL, 0, 0, id);
        end
      end
    end
    // The last write reaches its node at the ring edge that ends the wait,
    // so the core reset falls while every snapshot is in flight.
    while (ring_q.size() > 0)
      @(posedge ring_clk);
    core_reset_pulse(core_reset_length());
    for (int n = 0; n < 9; n++) begin
      if (!node_present(n))
        continue;
      ring_send(1'b0, n, 2, 0, CHECK_MODEL, 0, 0, id);
      for (int register = 3; register <= 8; register++)
        ring_send(1'b0, n, register, 0, CHECK_MODEL, 0, 0, id);
    end
    ring_wait(id);
    wait_ready();

    // counters restart from zero
    random_beats(80, 20);
    core_drain();
    ring_drain();
    snapshot_all(1'b1);
    ring_fill = 1'b1;
    random_beats(50, 20);
    core_drain();

    // core reset a ring cycle into a snapshot of the farthest west node
    snapshot_late_reset(PARTS >= 4 ? 3 : PARTS - 1);

    // SRAM contents through a core reset with the banks idle
    core_reset_idle_banks();

    // counter enable of the partitions through a core reset
    for (int skew = 0; skew < 3; skew++)
      for (int phase = 0; phase < 9; phase++)
        mode_across_core_reset(skew, phase);

    // MODE written just before a core reset and again in it
    for (int delay = 0; delay < 8; delay++) begin
      mode_write_into_core_reset(TOP_NODE, delay);
      mode_write_into_core_reset(0, delay);
    end

    // MODE written as the core reset ends
    for (int extra = 0; extra < 27; extra += 2)
      mode_write_at_part_release(extra);
    for (int extra = 0; extra < 27; extra += 2)
      mode_write_at_core_release(extra);
  endtask

  // An idle bank pipeline carries row 0, so a write that leaks out of a
  // core reset lands there. Both halves of row 0 of every bank are read
  // back after the reset.
  task automatic core_reset_idle_banks();
    int words [$];
    ring_fill = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      words.push_back(word_at(b, 0));
      words.push_back(word_at(b, 1));
    end
    foreach (words[i])
      store_word(words[i], rand32() | 32'h0000_0100);
    core_drain();
    core_wait(20);
    core_reset_pulse(core_reset_length());
    wait_ready();
    for (int i = 0; i < words.size(); i += 8) begin
      beat_begin();
      for (int l = 0; l < 8 && i + l < words.size(); l++)
        beat_lane(l, 0, words[i + l], 0, 0);
      beat_end(0);
    end
    core_drain();
  endtask

  // Partitions count nothing before the core reset and are set to count
  // while it is seen everywhere. After it a partition may run on the reset
  // value or the new MODE, both of which count, but never on the old one,
  // so every op from the first beat on must be counted. Only some phases
  // of rst_n against ring_clk leave a partition without its copy when
  // lsu_req_ready rises, hence the sweep.
  task automatic mode_across_core_reset(int skew, int phase);
    int id;
    int row;

    ring_fill = 1'b0;
    core_drain();
    ring_drain();
    for (int p = 0; p < PARTS; p++)
      set_mode(p, 32'h00);
    ring_drain();
    core_wait(20);

    // reset, with the new MODE written while it is seen everywhere
    repeat (skew)
      @(posedge ring_clk);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    core_fall = cycle;
    core_fall_time = $realtime;
    core_fall_seen = 1'b1;
    repeat (8)
      @(posedge ring_clk);
    for (int p = 0; p < PARTS; p++)
      set_mode(p, 32'h10);
    ring_wait(ring_id);
    @(posedge ring_clk);
    core_wait(phase);
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    core_rise = cycle;
    core_rise_time = $realtime;
    core_fall_seen = 1'b0;

    // two lanes on the banks of partition 0 in every beat
    for (int i = 0; i < 24; i++) begin
      row = 700 + (24 * phase + i) % 300;
      beat_begin();
      for (int l = 0; l < 8; l++)
        beat_lane(l, 1, word_at((l < 2) ? l : 2 + (l - 2 + 6 * i) % (BANKS - 2), row), rand32(), 0);
      beat_end(0);
    end
    wait_ready();
    core_drain();

    // ops counts of every partition
    for (int p = 0; p < PARTS; p++) begin
      expect_snapshot(p);
      ring_write(p, 2, rand32());
    end
    for (int i = 0; i < 6; i++)
      ring_send(1'b0, TOP_NODE, 2, 0, CHECK_MODEL, 0, 0, id);
    for (int p = 0; p < PARTS; p++) begin
      ring_send(1'b0, p, 3, 0, CHECK_MODEL, 0, 0, id);
      ring_send(1'b0, p, 6, 0, CHECK_MODEL, 0, 0, id);
    end
    ring_wait(id);
  endtask

  // The core reset falls just after a SNAP read passes the node two ring
  // cycles behind the write, so busy read as 1 proves that the snapshot was
  // in flight when the reset started.
  task automatic snapshot_late_reset(int node);
    int        id;
    int        busy_id;
    bit [31:0] busy;

    ring_fill = 1'b0;
    random_beats(100, 0);
    source_wait(10);
    ring_drain();
    next_snap_known[node] = 1'b0;
    ring_send(1'b1, node, 2, 1, CHECK_MODEL, 0, 0, id);
    ring_send(1'b0, TOP_NODE, 0, 0, CHECK_MODEL, 0, 0, id);
    ring_send(1'b0, node, 2, 0, CHECK_MODEL, 0, 0, busy_id);
    while (ring_q.size() > 0)
      @(posedge ring_clk);
    repeat (node_position(node))
      @(posedge ring_clk);
    $display("NOTE SNAP write reached node %0d at %0.3f ns, its SNAP read at %0.3f ns", node,
             $realtime - 2.0 * RING_PERIOD, $realtime);
    core_reset_pulse(core_reset_length());
    $display("NOTE rst_n fell at %0.3f ns", core_fall_time);
    ring_wait(busy_id);
    busy = ring_result[busy_id];
    if (busy[0]) begin
      node_snap_known[node] = 1'b1;
      for (int i = 0; i < 6; i++) begin
        node_snap_low[node][i] = 0;
        node_snap_high[node][i] = 0;
      end
    end
    repeat (4)
      @(posedge ring_clk);
    for (int register = 2; register <= 8; register++)
      ring_send(1'b0, node, register, 0, CHECK_MODEL, 0, 0, id);
    ring_wait(id);
    wait_ready();
    $display("NOTE snapshot of node %0d read busy %0d after the write", node, busy[0]);
  endtask

  // A flit offered in the first ring cycles after a ring reset ends is
  // either performed and leaves ring_out with done set, or dropped without
  // effect. The nodes leave the reset in ring order, so the cycles around
  // the release are tried on the top's MODE and SNAP and on the last
  // partition's MODE, from a reset of the minimum length.
  task automatic ring_release_write(int node, int register, int offset);
    ring_job_t job;
    int        id;
    int        sent;
    bit        left;
    bit [31:0] data;
    bit [31:0] busy;
    bit [31:0] value;

    ring_fill = 1'b0;
    ring_drain();
    ring_reset_pulse(ring_reset_length());
    value = (register == 2) ? 32'd1 : (node == TOP_NODE) ? 32'h13 : 32'h00;
    job.id = -1;
    job.check = CHECK_ANY;
    job.low = 0;
    job.high = 0;
    job.flit.valid = 1'b1;
    job.flit.write = 1'b1;
    job.flit.node = 4'(node);
    job.flit.register = 4'(register);
    job.flit.data = value;
    job.flit.done = 1'b0;
    repeat (offset)
      @(posedge ring_clk);
    sent = ring_cycle;
    ring_q.push_back(job);

    // a SNAP read in the next cycle shows busy when a snapshot started
    job.flit.write = 1'b0;
    job.flit.node = 4'(TOP_NODE);
    job.flit.register = 4'd2;
    job.flit.data = 32'd0;
    if (register == 2)
      ring_q.push_back(job);
    while (ring_cycle < sent + RING_LATENCY)
      @(posedge ring_clk);
    @(negedge ring_clk);
    left = ring_out_valid;
    @(posedge ring_clk);
    @(negedge ring_clk);
    busy = ring_out_data;

    if (register == 2) begin
      if (!left && ring_out_valid && busy[0])
        fail($sformatf("SNAP write to node %0d sent %0d ring cycles after ring_rst_n rose was dropped, yet a snapshot started (busy read 1)",
                       node, offset));
    end else begin
      ring_send(1'b0, node, 1, 0, CHECK_ANY, 0, 0, id);
      ring_wait(id);
      data = ring_result[id];
      if (left && data[5:0] != value[5:0])
        fail($sformatf("MODE write %02h to node %0d sent %0d ring cycles after ring_rst_n rose left ring_out, MODE reads %02h",
                       value, node, offset, data[5:0]));
      if (!left && data[5:0] != ((node == TOP_NODE) ? 6'h18 : 6'h10))
        fail($sformatf("MODE write %02h to node %0d sent %0d ring cycles after ring_rst_n rose was dropped, yet MODE reads %02h",
                       value, node, offset, data[5:0]));
    end
    if (left)
      $display("NOTE ring release: write to node %0d register %0d sent %0d ring cycles after ring_rst_n rose left ring_out",
               node, register, offset);
    else
      $display("NOTE ring release: write to node %0d register %0d sent %0d ring cycles after ring_rst_n rose was dropped",
               node, register, offset);
  endtask

  task automatic test_reset_ring();
    int seen;
    int last;
    build_pool();
    ring_fill = 1'b1;

    // ring reset alone in mid-traffic
    for (int i = 0; i < 3; i++) begin
      random_beats(150, 20);
      source_wait(100);
      ring_reset_pulse(ring_reset_length());
      repeat (3)
        @(posedge ring_clk);
      source_wait(0);
      core_drain();
    end

    // flits offered during the reset are dropped
    ring_fill = 1'b0;
    ring_drain();
    ring_reset_begin();
    repeat (2)
      @(posedge ring_clk);
    for (int i = 0; i < 2; i++) begin
      ring_q.push_back(filler_job());
      ring_q[ring_q.size() - 1].id = -1;
    end
    repeat (ring_reset_length() - 3)
      @(posedge ring_clk);
    ring_reset_end();

    // writes in the cycles around the release of a ring reset
    core_drain();
    for (int n = 0; n < PARTS; n++)
      if (node_position(n) == PARTS)
        last = n;
    for (int offset = 1; offset <= 3; offset++) begin
      ring_release_write(TOP_NODE, 1, offset);
      ring_release_write(TOP_NODE, 2, offset);
      ring_release_write(last, 1, offset);
    end
    ring_reset_pulse(ring_reset_length());
    repeat (10)
      @(posedge ring_clk);
    ring_fill = 1'b1;

    // mode writes, then a ring reset
    for (int writes = 1; writes <= 3; writes++)
      for (int delay = 0; delay < 3; delay++)
        mode_writes_then(writes, 1, 2 * delay);
    core_drain();
  endtask

  // scan shift
  // Random requests and flits go in during the first part of the shift.
  // The design may run them on the shift clocks, but the SRAMs are not
  // clocked, so the idle tail lets the pipelines empty without a write.
  task automatic scan_drive(bit active, int words [$]);
    int op;
    lsu_req_valid = active && chance(80);
    lsu_req_lane = 8'(rand32());
    for (int l = 0; l < 8; l++) begin
      op = chance(60) ? 1 : random_op();
      lsu_req_op[4 * l +: 4] = 4'(op);
      lsu_req_addr[14 * l +: 14] = 14'(words[rand_below(words.size())]);
      lsu_req_data[32 * l +: 32] = rand32();
      lsu_req_cmp[32 * l +: 32] = rand32();
    end
    ring_in_valid = active && chance(70);
    ring_in_write = chance(60);
    ring_in_node = 4'(rand_below(10));
    ring_in_reg = chance(80) ? 4'(1 + rand_below(2)) : 4'(rand32());
    ring_in_data = rand32();
    ring_in_done = chance(10);
  endtask

  task automatic scan_shift(int cycles, int quiet, int words [$]);
    for (int k = 0; k < cycles; k++) begin
      scan_clk_g0 = 1'b1;
      scan_clk_g3 = 1'b0;
      #1.25;
      scan_clk_g1 = 1'b1;
      #1.25;
      scan_clk_g0 = 1'b0;
      scan_clk_g2 = 1'b1;
      #0.3;
      scan_drive(k < cycles - quiet, words);
      #0.95;
      scan_clk_g1 = 1'b0;
      scan_clk_g3 = 1'b1;
      #1.25;
      scan_clk_g2 = 1'b0;
    end
    #1.25;
    scan_clk_g3 = 1'b0;
  endtask

  // Known words in every SRAM of every bank go through a shift with both
  // functional clocks stopped, then both resets at the minimum lengths, and
  // must hold their values. Nothing else is judged until the resets have
  // acted, because the chains leave every flip-flop undefined.
  task automatic scan_then_reset(int cycles);
    int words [$];
    int row;
    int read_count;

    ring_fill = 1'b0;
    for (int b = 0; b < BANKS; b++)
      for (int macro = 0; macro < 4; macro++) begin
        row = 256 * macro + 2 * rand_below(128);
        words.push_back(word_at(b, row));
        words.push_back(word_at(b, row + 1));
        words.push_back(word_at(b, 256 * macro + rand_below(256)));
      end
    fill_words(words);
    core_drain();
    ring_drain();
    repeat (2)
      @(posedge ring_clk);

    scan_enter();
    scan_shift(cycles, 60, words);
    scan_leave();
    wait_ready();

    // every known word read back
    read_count = 0;
    for (int a = 0; a < WORDS; a += 8) begin
      beat_begin();
      for (int l = 0; l < 8; l++)
        if (mem_count[a + l] > 0) begin
          beat_lane(l, 0, a + l, 0, 0);
          read_count++;
        end
      if (next_beat.lanes != 0)
        beat_end(0);
    end
    core_drain();
    $display("NOTE scan shift of %0d cycles: %0d known words read back after both resets", cycles, read_count);
  endtask

  // clocks stopped while scan_en changes
  task automatic scan_enter();
    clk_stop = 1'b1;
    ring_stop = 1'b1;
    wait (clk_stopped && ring_stopped);
    #1.0;
    scan_en = 1'b1;
    #1.0;
  endtask

  // back to functional mode with both resets, asserted before the clocks
  // restart and held for the minimum lengths
  task automatic scan_leave();
    #1.0;
    lsu_req_valid = 1'b0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fall = cycle;
    core_fall_time = $realtime;
    core_fall_seen = 1'b1;
    core_state = CORE_SCAN;
    ring_fall = ring_cycle;
    ring_after_shift = 1'b1;
    ring_q.delete();
    for (int n = 0; n < 9; n++) begin
      node_mode[n] = (n == TOP_NODE) ? 32'h18 : 32'h10;
      node_snap_at[n] = -100;
      node_snap_known[n] = 1'b1;
      next_snap_known[n] = 1'b0;
      for (int i = 0; i < 6; i++) begin
        node_snap_low[n][i] = 0;
        node_snap_high[n][i] = 0;
      end
    end
    limit_push(8, $realtime, 1.0e12);
    #1.0;
    clk_stop = 1'b0;
    ring_stop = 1'b0;
    fork
      begin
        repeat (ring_reset_length())
          @(posedge ring_clk);
        #0.1;
        ring_rst_n = 1'b1;
        ring_rise = ring_cycle;
        ring_rise_time = $realtime;
        limit_by[limit_by.size() - 1] = $realtime + 7.0 * RING_PERIOD + 4.0 * period_ns;
      end
      begin
        repeat (core_reset_length())
          @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        core_rise = cycle;
        core_rise_time = $realtime;
        core_fall_seen = 1'b0;
      end
    join
  endtask

  // chain test
  // A flush of zeros leaves every chain output steady. The 0101.. pattern
  // that follows moves a chain's output only once its first 1 has passed
  // every stage, which gives the chain's length, and from then on every
  // flip-flop of the chain toggles in every cycle. The power window is the
  // last SHIFT_WINDOW cycles, so chains of up to SHIFT_FLUSH flip-flops are
  // full by then. A port that the model under test ties low has no chain.
  localparam int CHAINS = 10;
  localparam int SHIFT_FLUSH = 2600;
  localparam int SHIFT_WINDOW = 400;

  bit chain_level [CHAINS];
  int chain_settled [CHAINS];
  int chain_moved [CHAINS];
  int chain_stalled [CHAINS];

  function automatic int chain_group(int chain);
    return (chain < 8) ? chain / 2 : 0;
  endfunction

  task automatic group_clock(int group, bit level);
    case (group)
      0: scan_clk_g0 = level;
      1: scan_clk_g1 = level;
      2: scan_clk_g2 = level;
      default: scan_clk_g3 = level;
    endcase
  endtask

  // scan_out of a group's chains after its shift edge k
  task automatic chain_sample(int group, int k);
    bit level;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_group(c) != group)
        continue;
      level = scan_out[c];
      if (k == 0) begin
        chain_level[c] = level;
        chain_settled[c] = 0;
        chain_moved[c] = -1;
        chain_stalled[c] = -1;
        continue;
      end
      if (k < SHIFT_FLUSH) begin
        if (level != chain_level[c])
          chain_settled[c] = k;
      end else if (level != chain_level[c]) begin
        if (chain_moved[c] < 0)
          chain_moved[c] = k - SHIFT_FLUSH;
      end else if (chain_moved[c] >= 0 && chain_stalled[c] < 0) begin
        chain_stalled[c] = k - SHIFT_FLUSH;
      end
      chain_level[c] = level;
    end
  endtask

  // Group g rises at quarter g of each 5 ns cycle and falls half a cycle
  // later. scan_in is launched 1 ns after its group's edge, and scan_out is
  // sampled just before the group's next edge.
  task automatic chain_shift();
    int cycles;
    int pattern;
    cycles = 2 * SHIFT_FLUSH + SHIFT_WINDOW;
    for (int k = 0; k < cycles; k++)
      for (int g = 0; g < 4; g++) begin
        if (k > 0)
          chain_sample(g, k - 1);
        if (k == 2 * SHIFT_FLUSH && g == 0)
          $display("FIGURE shift_window_from_ns %0.3f", $realtime);
        group_clock(g, 1'b1);
        group_clock((g + 2) % 4, 1'b0);
        #1.0;
        pattern = (k < SHIFT_FLUSH) ? 0 : (k - SHIFT_FLUSH) % 2;
        for (int c = 0; c < CHAINS; c++)
          if (chain_group(c) == g)
            scan_in[c] = 1'(pattern);
        #0.25;
      end
    $display("FIGURE shift_window_to_ns %0.3f", $realtime);
    for (int g = 0; g < 4; g++) begin
      chain_sample(g, cycles - 1);
      group_clock((g + 2) % 4, 1'b0);
      #1.25;
    end
    scan_in = '0;
  endtask

  task automatic chain_check();
    int length;
    int chains;
    int longest;
    chains = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length = chain_moved[c] - 1;
      if (chain_moved[c] < 0) begin
        if (chain_level[c] || chain_settled[c] > 0)
          fail($sformatf("scan_out[%0d] ignores the 0101.. pattern on scan_in[%0d] (level %0d, last change in flush cycle %0d)",
                         c, c, chain_level[c], chain_settled[c]));
        $display("NOTE scan_out[%0d] is tied low, no chain in this model", c);
        continue;
      end
      if (chain_stalled[c] >= 0)
        fail($sformatf("scan_out[%0d] stopped alternating in pattern cycle %0d, %0d cycles after it started", c,
                       chain_stalled[c], chain_stalled[c] - chain_moved[c]));
      if (length > SHIFT_FLUSH || chain_settled[c] >= length)
        fail($sformatf("chain %0d is longer than the flush of %0d cycles (output still changing in flush cycle %0d, pattern after %0d)",
                       c, SHIFT_FLUSH, chain_settled[c], chain_moved[c]));
      $display("NOTE chain %0d: %0d flip-flops from scan_in[%0d] to scan_out[%0d]", c, length, c, c);
      chains++;
      if (length > longest)
        longest = length;
    end
    $display("NOTE scan chains seen at the ports: %0d, longest %0d flip-flops", chains, longest);
  endtask

  // Shift with the functional inputs idle, then both resets and traffic.
  // Nothing is stored before the shift, because the chains may leave a
  // write in a bank pipeline that reaches its SRAM before the reset does.
  task automatic test_shift();
    ring_drain();
    repeat (2)
      @(posedge ring_clk);
    scan_enter();
    chain_shift();
    scan_leave();
    wait_ready();
    chain_check();

    build_pool();
    fill_words(pool);
    ring_fill = 1'b1;
    random_beats(300, 10);
    core_drain();
    ring_fill = 1'b0;
    ring_drain();
    snapshot_all(1'b1);
  endtask

  task automatic test_reset_both();
    int        seen;
    int        limit;
    int        kind;
    bit [31:0] mode;
    int        id;
    realtime   passed;

    build_pool();
    ring_fill = 1'b1;
    random_beats(200, 10);
    source_wait(80);
    both_reset_pulse();
    reset_first_access();
    core_drain();

    // a reset at each offset of a MODE transfer
    ring_fill = 1'b0;
    limit = 1;
    for (kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 40; offset++) begin
        limit = (limit % 7) + 1;
        random_beats(6, 0);
        ring_drain();
        set_mode(TOP_NODE, 32'h10 | 32'(limit));
        id = ring_id;
        while (ring_q.size() > 0)
          @(posedge ring_clk);
        passed = $realtime + RING_PERIOD;
        while ($realtime < passed)
          @(posedge clk);
        core_wait(offset);
        if (kind == 0) begin
          core_reset_pulse(core_reset_length());
        end else if (kind == 1) begin
          ring_reset_pulse(ring_reset_length());
        end else begin
          both_reset_pulse();
        end
        wait_ready();
        core_drain();
        repeat (8)
          @(posedge ring_clk);
        probe_limit(2, seen);
        ring_read(TOP_NODE, 1, mode);
        if (limit_effective(mode) != seen)
          fail($sformatf("reset kind %0d at offset %0d: MODE reads %08h but the lane port issues %0d lanes", kind, offset, mode, seen));
        if (seen != (kind == 0 ? limit : 8))
          fail($sformatf("reset kind %0d at offset %0d: issue limit %0d, expected %0d", kind, offset, seen, kind == 0 ? limit : 8));
      end
    end
    set_mode(TOP_NODE, 32'h18);
    ring_drain();

    // shift, then both resets
    scan_then_reset(400);
  endtask

  // Beats that never share the queue, integer writers only, and per bank
  // either one word or fresh words, so every counter has one reading.
  task automatic counter_traffic_exact(int beats);
    int       next_row [16];
    int       word_of_bank [16];
    bit [7:0] mask;
    int       k;
    int       ops [$];
    int       op;
    ops = '{1, 2, 4, 5, 6, 7, 8, 9, 10, 11, 12};
    for (int b = 0; b < 16; b++)
      next_row[b] = 0;
    for (int i = 0; i < beats; i++) begin
      for (int b = 0; b < 16; b++)
        word_of_bank[b] = -1;
      mask = 8'(rand32()) | 8'(1 << rand_below(8));
      beat_begin();
      for (int l = 0; l < 8; l++) begin
        if (!mask[l])
          continue;
        k = chance(50) ? rand_below(4) : rand_below(BANKS);
        if (word_of_bank[k] < 0) begin
          word_of_bank[k] = word_at(k, 600 + next_row[k]);
          next_row[k] = (next_row[k] + 1) % 40;
        end
        op = ops[rand_below(ops.size())];
        beat_lane(l, op, word_of_bank[k], operand_for(op), 0);
      end
      beat_end(9);
    end
  endtask

  // Pairs of one-lane beats: an FP add, then an op on the same word that
  // the FP rule holds for two cycles.
  task automatic counter_traffic_fp(int pairs);
    int w;
    int op;
    for (int i = 0; i < pairs; i++) begin
      w = word_at(i % BANKS, 600 + (i / BANKS) % 40);
      beat_begin();
      beat_lane(rand_below(8), chance(50) ? 13 : 14, w, chance(50) ? nice_float() : nice_half_pair(), 0);
      beat_end(8);
      op = rand_below(16);
      beat_begin();
      beat_lane(rand_below(8), op, w, operand_for(op), rand32());
      beat_end(0);
    end
  endtask

  // Beats of four STORE and ADD pairs, one pair per bank, so that each
  // beat takes two issue cycles, each ADD is forwarded and waits one cycle,
  // and every counter has one reading. At 8 partitions 3,600 beats bring
  // every count of the partitions and the top past 512 with bit 9 set.
  task automatic counter_traffic_pairs(int beats);
    int next_row [16];
    int k;
    int w;
    for (int b = 0; b < 16; b++)
      next_row[b] = 0;
    for (int i = 0; i < beats; i++) begin
      beat_begin();
      for (int j = 0; j < 4; j++) begin
        k = (4 * i + j) % BANKS;
        w = word_at(k, 600 + next_row[k]);
        next_row[k] = (next_row[k] + 1) % 40;
        beat_lane(2 * j, 1, w, rand32(), 0);
        beat_lane(2 * j + 1, 4, w, operand_for(4), 0);
      end
      beat_end(1);
      if (i % 200 == 199)
        source_wait(20);
    end
  endtask

  task automatic check_counts_exact();
    if (top_multi_low != top_multi_high || top_extra_low != top_extra_high || top_held_low != top_held_high)
      fail($sformatf("exact counter phase: top counts have two readings (%0d-%0d, %0d-%0d, %0d-%0d)", top_multi_low,
                     top_multi_high, top_extra_low, top_extra_high, top_held_low, top_held_high));
    for (int k = 0; k < BANKS; k++)
      if (bank_fwd_low[k] != bank_fwd_high[k] || bank_wait_low[k] != bank_wait_high[k])
        fail($sformatf("exact counter phase: bank %0d counts have two readings (%0d-%0d, %0d-%0d)", k, bank_fwd_low[k],
                       bank_fwd_high[k], bank_wait_low[k], bank_wait_high[k]));
  endtask

  // A second SNAP write 1 to 4 ring cycles after the first, then SNAP
  // reads in every ring cycle and all counters.
  task automatic snapshot_twice(int node, int distance);
    int id;
    expect_snapshot(node);
    ring_send(1'b1, node, 2, rand32(), CHECK_MODEL, 0, 0, id);
    for (int i = 1; i < distance; i++)
      ring_send(1'b0, node, 2, 0, CHECK_MODEL, 0, 0, id);
    ring_send(1'b1, node, 2, rand32(), CHECK_MODEL, 0, 0, id);
    for (int i = 0; i < 6; i++)
      ring_send(1'b0, node, 2, 0, CHECK_MODEL, 0, 0, id);
    for (int register = 3; register <= 8; register++)
      ring_send(1'b0, node, register, 0, CHECK_MODEL, 0, 0, id);
    ring_wait(id);
  endtask

  task automatic counters_clear_all();
    for (int n = 0; n < 9; n++)
      if (node_present(n))
        set_mode(n, (n == TOP_NODE) ? 32'h38 : 32'h30);
    ring_drain();
    core_wait(20);
    for (int n = 0; n < 9; n++)
      if (node_present(n))
        set_mode(n, (n == TOP_NODE) ? 32'h18 : 32'h10);
    ring_drain();
    core_wait(20);
  endtask

  task automatic test_ring();
    bit [31:0] value;
    int        id;
    int        words [$];

    // identity, mode and unused registers of every node
    for (int n = 0; n < 16; n++) begin
      ring_send(1'b0, n, 0, rand32(), CHECK_MODEL, 0, 0, id);
      ring_send(1'b1, n, 0, rand32(), CHECK_MODEL, 0, 0, id);
      ring_send(1'b0, n, 0, rand32(), CHECK_MODEL, 0, 0, id);
      ring_send(1'b0, n, 1, rand32(), CHECK_MODEL, 0, 0, id);
      for (int register = 9; register < 16; register++)
        ring_send(1'b0, n, register, rand32(), CHECK_MODEL, 0, 0, id);
      ring_send(1'b1, n, 12, rand32(), CHECK_MODEL, 0, 0, id);
      ring_send(1'b0, n, 12, rand32(), CHECK_MODEL, 0, 0, id);
    end
    ring_wait(id);
    for (int n = 0; n < 9; n++) begin
      if (!node_present(n))
        continue;
      for (int i = 0; i < 4; i++) begin
        ring_write(n, 1, rand32() | 32'h10);
        ring_send(1'b0, n, 1, 0, CHECK_MODEL, 0, 0, id);
      end
      ring_write(n, 1, (n == TOP_NODE) ? 32'h18 : 32'h10);
      ring_send(1'b0, n, 1, 0, CHECK_MODEL, 0, 0, id);
      ring_write(n, 3, rand32());
      ring_send(1'b0, n, 3, 0, CHECK_ANY, 0, 0, id);
    end
    ring_wait(id);

    // counters from a clean start
    core_drain();
    for (int n = 0; n < 9; n++)
      if (node_present(n))
        set_mode(n, (n == TOP_NODE) ? 32'h38 : 32'h30);
    ring_drain();
    core_wait(20);
    for (int n = 0; n < 9; n++)
      if (node_present(n))
        set_mode(n, (n == TOP_NODE) ? 32'h18 : 32'h10);
    ring_drain();
    core_wait(20);
    build_pool();
    for (int b = 0; b < BANKS; b++)
      for (int r = 0; r < 40; r++)
        words.push_back(word_at(b, 600 + r));
    fill_words(words);
    core_drain();
    for (int n = 0; n < 9; n++)
      if (node_present(n))
        set_mode(n, (n == TOP_NODE) ? 32'h38 : 32'h30);
    ring_drain();
    core_wait(20);
    for (int n = 0; n < 9; n++)
      if (node_present(n))
        set_mode(n, (n == TOP_NODE) ? 32'h18 : 32'h10);
    ring_drain();
    core_wait(20);
    counter_traffic_exact(200);
    core_drain();
    snapshot_all(1'b1);
    counter_traffic_fp(60);
    core_drain();
    snapshot_all(1'b1);
    random_beats(300, 30);
    core_drain();
    snapshot_all(1'b1);

    // counters held while disabled
    for (int n = 0; n < 9; n++)
      if (node_present(n) && n % 2 == 0)
        set_mode(n, (n == TOP_NODE) ? 32'h08 : 32'h00);
    ring_drain();
    core_wait(20);
    random_beats(200, 30);
    core_drain();
    snapshot_all(1'b1);
    for (int n = 0; n < 9; n++)
      if (node_present(n))
        set_mode(n, (n == TOP_NODE) ? 32'h18 : 32'h10);
    ring_drain();
    core_wait(20);

    // issue limit changes in mid-traffic with flits in every ring cycle
    ring_fill = 1'b1;
    for (int i = 0; i < 20; i++) begin
      random_beats(40, 10);
      set_mode(TOP_NODE, 32'h10 | 32'(rand_below(16)));
      source_wait(10);
    end
    core_drain();
    set_mode(TOP_NODE, 32'h18);
    ring_drain();
    core_wait(20);
    random_beats(100, 10);
    core_drain();
    snapshot_all(1'b1);

    // counts past 512, exact
    ring_fill = 1'b0;
    ring_drain();
    counters_clear_all();
    counter_traffic_pairs(3600);
    core_drain();
    check_counts_exact();
    snapshot_all(1'b1);
    $display("NOTE exact counts: top beats %0d, bank 0 ops %0d, forwarded %0d, waiting %0d", top_beats, bank_ops[0],
             bank_fwd_low[0], bank_wait_low[0]);

    // a second SNAP write while busy
    for (int distance = 1; distance <= 4; distance++)
      for (int n = 0; n < 9; n++)
        if (node_present(n))
          snapshot_twice(n, distance);
  endtask

  // run
  initial begin
    int ring_start;

    // options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    timeout_ns = (test_name == "reset_both") ? 2.0e5 : (test_name == "ring" || test_name == "directed" || test_name == "reset_core") ? 1.0e5 : 6.0e4;
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0001_0000_01B3);
    void'(rand32());

    // bench state
    cycle = 0;
    ring_cycle = 0;
    core_edge = 0;
    core_edge_before = 0;
    ring_edge = 0;
    for (int a = 0; a < 16384; a++) begin
      mem_count[a] = 0;
      mem_serial[a] = 0;
    end
    beat_serial = 0;
    limit_used = 0;
    limit_push(8, 0.0, 0.0);
    lanes_issued = 0;
    beats_taken = 0;
    responses_checked = 0;
    responses_unchecked = 0;
    out_of_range_checked = 0;
    latency_max = -1;
    watch_first_popcount = 0;
    watch_beats = 0;
    clear_counters(TOP_NODE);
    for (int p = 0; p < 8; p++)
      clear_counters(p);
    for (int n = 0; n < 9; n++) begin
      node_mode[n] = (n == TOP_NODE) ? 32'h18 : 32'h10;
      node_snap_at[n] = -100;
      node_snap_known[n] = 1'b1;
      next_snap_known[n] = 1'b0;
      for (int i = 0; i < 6; i++) begin
        node_snap_low[n][i] = 0;
        node_snap_high[n][i] = 0;
      end
    end
    core_state = CORE_BOOT;
    core_fall = 0;
    core_rise = 1 << 30;
    core_rise_time = 1.0e12;
    core_fall_seen = 1'b0;
    reports_stopped = 1'b0;
    ring_fall = 0;
    ring_rise = -(1 << 20);
    ring_rise_time = 1.0e12;
    ready_first = -1;
    last_take = -1;
    ring_id = 0;
    ring_done_id = 0;
    ring_fill = 1'b0;
    ring_flits = 0;
    // At power-on the ring holds an unknown state until the reset reaches
    // ring_out, as it does after shift.
    ring_after_shift = 1'b1;
    clk_stop = 1'b0;
    ring_stop = 1'b0;
    offer_steady = 1'b0;
    port_log = 1'b0;

    // inputs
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

    // power-on reset, at the minimum lengths in the reset_both run
    if (test_name == "reset_both") begin
      #(ring_reset_length() * RING_PERIOD);
      ring_rst_n = 1'b1;
      ring_rise = ring_cycle;
      ring_rise_time = $realtime;
      while (cycle < core_reset_length())
        @(posedge clk);
    end else begin
      repeat (8)
        @(posedge ring_clk);
      #0.1;
      ring_rst_n = 1'b1;
      ring_rise = ring_cycle;
      ring_rise_time = $realtime;
      repeat (8)
        @(posedge clk);
    end
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    core_rise = cycle;
    core_rise_time = $realtime;
    wait_ready();

    case (test_name)
      "directed":     test_directed();
      "random":       test_random();
      "same_address": test_same_address();
      "workload":     test_workload();
      "reset_core":   test_reset_core();
      "reset_ring":   test_reset_ring();
      "reset_both":   test_reset_both();
      "shift":        test_shift();
      "ring":         test_ring();
      "model_cases":  test_model_cases();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    ring_fill = 1'b0;
    core_drain();
    ring_drain();
    if (latency_max >= 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", cycle);
    $display("SUMMARY test=%s seed=%0d cycles=%0d beats=%0d lanes=%0d responses_checked=%0d unchecked=%0d ring_flits=%0d",
             test_name, seed, cycle, beats_taken, lanes_issued, responses_checked, responses_unchecked, ring_flits);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #2;
    #(timeout_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, timeout_ns));
  end

endmodule
