// Request stage. Beats are taken into a two-entry queue and issued from the head,
// lane by lane: a pending lane goes out unless an FP add to its word issued in
// the last two cycles, a lower pending lane shares its bank, or the issue limit
// latched for the beat is used up. As a beat enters the queue we compare its
// words and banks among its own lanes and its words against the two beats taken
// before it, which are the only others whose FP lanes can hold it. The issue
// cycle then only ANDs those stored matches with registered FP issue masks, for
// both entries at once, and picks the head's result late.
module atu_req
  import atu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   lsu_req_valid,
  output logic                   lsu_req_ready,
  input  logic [7:0]             lsu_req_lane,
  input  logic [31:0]            lsu_req_op,
  input  logic [111:0]           lsu_req_addr,
  input  logic [255:0]           lsu_req_data,
  input  logic [255:0]           lsu_req_cmp,
  output logic                   lsu_acc_valid,
  output logic [7:0]             lsu_acc_mask,
  input  logic [3:0]             mode_issue_limit,
  input  logic                   mode_loaded,
  output logic [ATU_BANKS*8-1:0] issue_select,
  output logic [31:0]            issue_op,
  output logic [79:0]            issue_row,
  output logic [7:0]             issue_oor,
  output logic [255:0]           issue_data,
  output logic [255:0]           issue_cmp,
  output logic [ATU_BANKS-1:0]   issue_replay,
  output logic                   count_beat,
  output logic                   count_replayed_beat,
  output logic                   count_replay_cycle,
  output logic                   count_fp_hold
);

  localparam int BANK_BITS = $clog2(ATU_BANKS);

  // The level-3 partitions leave reset five cycles after the top does.
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  logic [7:0][13:0]               in_addr;
  logic [7:0][BANK_BITS-1:0]      in_bank;
  logic [7:0][7:0]                in_same_word;
  logic [7:0][7:0]                in_same_bank;
  logic [7:0][7:0]                in_ahead1_word;
  logic [7:0][7:0]                in_ahead2_word;
  logic [7:0][13:0]               ahead1_addr;
  logic [7:0][13:0]               ahead2_addr;
  logic                           push;
  logic                           write_slot;
  logic [1:0]                     entry_load;
  logic [1:0]                     entry_valid_q;
  logic [1:0]                     entry_valid_next;
  logic                           head_q;
  logic [1:0][7:0]                entry_lane_q;
  logic [1:0][31:0]               entry_op_q;
  logic [1:0][7:0][13:0]          entry_addr_q;
  logic [1:0][255:0]              entry_data_q;
  logic [1:0][255:0]              entry_cmp_q;
  logic [1:0][7:0][BANK_BITS-1:0] entry_bank_q;
  logic [1:0][7:0][7:0]           entry_same_word_q;
  logic [1:0][7:0][7:0]           entry_same_bank_q;
  logic [1:0][7:0][7:0]           entry_ahead1_word_q;
  logic [1:0][7:0][7:0]           entry_ahead2_word_q;
  logic [7:0]                     fp_issue1_q;
  logic [7:0]                     fp_issue2_q;
  logic                           retire1_q;
  logic                           retire2_q;
  logic [7:0]                     fp_self;
  logic [7:0]                     fp_ahead1;
  logic [7:0]                     fp_ahead2;
  logic [1:0][7:0]                slot_pending;
  logic [1:0][7:0]                slot_hold;
  logic [1:0][7:0]                slot_blocked;
  logic [1:0][7:0]                slot_eligible;
  logic [1:0]                     slot_retire;
  logic                           head_valid;
  logic [7:0]                     pending;
  logic [7:0]                     fp_hold;
  logic [7:0]                     eligible;
  logic [31:0]                    head_op;
  logic [7:0][13:0]               head_addr;
  logic [7:0][BANK_BITS-1:0]      head_bank;
  logic [7:0][9:0]                head_row;
  logic [7:0]                     head_oor;
  logic [7:0]                     head_fp;
  logic [7:0][ATU_BANKS-1:0]      head_bank_hit;
  logic [7:0]                     issue;
  logic [7:0]                     left;
  logic                           retire;
  logic                           head_new;
  logic [7:0]                     limit_allow;
  logic [7:0]                     limit_allow_q;
  logic                           head_later_q;
  logic [3:0]                     drain_q;
  logic                           parts_ready;

  assign in_addr = lsu_req_addr;

  // bank of each incoming lane
  generate
    if (ATU_BANKS == 16) begin : gen_bank_slice
      for (genvar l = 0; l < 8; l++) begin : gen_lane
        assign in_bank[l] = in_addr[l][BANK_BITS-1:0];
      end
    end else begin : gen_bank_divide
      for (genvar l = 0; l < 8; l++) begin : gen_lane
        assign in_bank[l] = BANK_BITS'(in_addr[l] % 14'(ATU_BANKS));
      end
    end
  endgenerate

  // beat queue
  assign push = lsu_req_valid & lsu_req_ready;
  assign write_slot = entry_valid_q[head_q] ? ~head_q : head_q;

  // Pushes alternate between the entries, so the beat taken just before this
  // one is in the other entry and the one before that is still in the entry
  // being written, whether or not they have retired.
  assign ahead1_addr = entry_addr_q[~write_slot];
  assign ahead2_addr = entry_addr_q[write_slot];

  // word and bank matches of the incoming beat
  always_comb begin
    in_same_word = '0;
    in_same_bank = '0;
    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k < l; k++) begin
        in_same_word[l][k] = (in_addr[l] == in_addr[k]);
        in_same_bank[l][k] = (in_bank[l] == in_bank[k]);
      end
      for (int k = 0; k < 8; k++) begin
        in_ahead1_word[l][k] = (in_addr[l] == ahead1_addr[k]);
        in_ahead2_word[l][k] = (in_addr[l] == ahead2_addr[k]);
      end
    end
  end

  // The entry registers load whenever the pipe may present a beat, and only
  // the valid bits take lsu_req_valid, so the late port no longer drives the
  // enables of 1,696 flops. A load without a beat lands in the free
  // entry, which is written again before it is read. Its old address is only
  // compared as the beat two ahead of the next one, and that beat has retired
  // at least three cycles before the next one can issue, so fp_ahead2 is zero
  // whenever the compare reads a dropped load.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_load[e] = lsu_req_ready & (write_slot == 1'(e));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (entry_load[e]) begin
        entry_lane_q[e] <= lsu_req_lane;
        entry_op_q[e] <= lsu_req_op;
        entry_addr_q[e] <= in_addr;
        entry_data_q[e] <= lsu_req_data;
        entry_cmp_q[e] <= lsu_req_cmp;
        entry_bank_q[e] <= in_bank;
        entry_same_word_q[e] <= in_same_word;
        entry_same_bank_q[e] <= in_same_bank;
        entry_ahead1_word_q[e] <= in_ahead1_word;
        entry_ahead2_word_q[e] <= in_ahead2_word;
      end else if (head_q == 1'(e)) begin
        entry_lane_q[e] <= left;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      if (push & (write_slot == 1'(e))) begin
        entry_valid_next[e] = 1'b1;
      end else if (retire & (head_q == 1'(e))) begin
        entry_valid_next[e] = 1'b0;
      end else begin
        entry_valid_next[e] = entry_valid_q[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= '0;
      head_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid_next;
      if (retire) begin
        head_q <= ~head_q;
      end
    end
  end

  // ready after the partitions have drained and the mode is loaded
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_q <= DRAIN_CYCLES;
    end else if (drain_q != 4'd0) begin
      drain_q <= drain_q - 4'd1;
    end
  end

  assign parts_ready = (drain_q == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      lsu_req_ready <= 1'b0;
    end else begin
      lsu_req_ready <= parts_ready & mode_loaded & ~(entry_valid_next[0] & entry_valid_next[1]);
    end
  end

  // FP lanes issued one and two cycles ago, split by the beat that issued them:
  // the head itself, or the one or two beats that retired since
  assign fp_self = (fp_issue1_q & {8{~retire1_q}}) | (fp_issue2_q & {8{~retire1_q & ~retire2_q}});
  assign fp_ahead1 = (fp_issue1_q & {8{retire1_q}}) | (fp_issue2_q & {8{retire1_q ^ retire2_q}});
  assign fp_ahead2 = fp_issue2_q & {8{retire1_q & retire2_q}};

  // FP hold and bank conflicts of each entry as if it were the head
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      slot_pending[e] = entry_valid_q[e] ? entry_lane_q[e] : 8'd0;
      for (int l = 0; l < 8; l++) begin
        slot_hold[e][l] = 1'b0;
        slot_blocked[e][l] = 1'b0;
        for (int k = 0; k < 8; k++) begin
          slot_hold[e][l] = slot_hold[e][l] | (fp_ahead1[k] & entry_ahead1_word_q[e][l][k]);
          slot_hold[e][l] = slot_hold[e][l] | (fp_ahead2[k] & entry_ahead2_word_q[e][l][k]);
        end
        for (int k = 0; k < l; k++) begin
          slot_hold[e][l] = slot_hold[e][l] | (fp_self[k] & entry_same_word_q[e][l][k]);
          slot_blocked[e][l] = slot_blocked[e][l] | (slot_pending[e][k] & entry_same_bank_q[e][l][k]);
        end
        for (int k = l + 1; k < 8; k++) begin
          slot_hold[e][l] = slot_hold[e][l] | (fp_self[k] & entry_same_word_q[e][k][l]);
        end
      end
      slot_eligible[e] = slot_pending[e] & ~slot_hold[e] & ~slot_blocked[e];
    end
  end

  // An entry retires when every pending lane is eligible and they fit under
  // the limit, which is known without waiting for the issue result.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [7:0] count;
      count = 8'd0;
      for (int l = 0; l < 8; l++) begin
        count = count | ({count[6:0], 1'b1} & {8{slot_pending[e][l]}});
      end
      slot_retire[e] = entry_valid_q[e] & (slot_eligible[e] == slot_pending[e]) & ((count & ~limit_allow_q) == 8'd0);
    end
  end

  // head beat
  assign head_valid = entry_valid_q[head_q];
  assign pending = slot_pending[head_q];
  assign fp_hold = slot_hold[head_q];
  assign eligible = slot_eligible[head_q];
  assign retire = slot_retire[head_q];
  assign head_new = retire | ~head_valid;
  assign head_op = entry_op_q[head_q];
  assign head_addr = entry_addr_q[head_q];
  assign head_bank = entry_bank_q[head_q];

  generate
    if (ATU_BANKS == 16) begin : gen_row_slice
      for (genvar l = 0; l < 8; l++) begin : gen_lane
        assign head_row[l] = head_addr[l][13:4];
        assign head_oor[l] = 1'b0;
      end
    end else begin : gen_row_divide
      for (genvar l = 0; l < 8; l++) begin : gen_lane
        assign head_row[l] = 10'(head_addr[l] / 14'(ATU_BANKS));
        assign head_oor[l] = (head_addr[l] >= 14'(ATU_CAPACITY));
      end
    end
  endgenerate

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      head_fp[l] = (head_op[4*l +: 4] == OP_FADD) | (head_op[4*l +: 4] == OP_HADD);
      for (int b = 0; b < ATU_BANKS; b++) begin
        head_bank_hit[l][b] = (head_bank[l] == BANK_BITS'(b));
      end
    end
  end

  // issue limit: a thermometer count of the eligible lanes below each lane
  always_comb begin
    logic [7:0] count;
    count = 8'd0;
    for (int l = 0; l < 8; l++) begin
      issue[l] = eligible[l] & ((count[6:0] & ~limit_allow_q[7:1]) == 7'd0);
      count = count | ({count[6:0], 1'b1} & {8{eligible[l]}});
    end
  end

  assign left = pending & ~issue;

  // limit 0 or above 8 means 8
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      limit_allow[k] = (mode_issue_limit == 4'd0) | (mode_issue_limit > 4'd8) | (4'(k) < mode_issue_limit);
    end
  end

  always_ff @(posedge clk) begin
    if (head_new) begin
      limit_allow_q <= limit_allow;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | head_new) begin
      head_later_q <= 1'b0;
    end else begin
      head_later_q <= 1'b1;
    end
  end

  // issue, accept report and counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_select <= '0;
      issue_replay <= '0;
      lsu_acc_valid <= 1'b0;
      lsu_acc_mask <= '0;
      fp_issue1_q <= '0;
      fp_issue2_q <= '0;
      retire1_q <= 1'b0;
      retire2_q <= 1'b0;
      count_beat <= 1'b0;
      count_replayed_beat <= 1'b0;
      count_replay_cycle <= 1'b0;
      count_fp_hold <= 1'b0;
    end else begin
      for (int b = 0; b < ATU_BANKS; b++) begin
        issue_replay[b] <= 1'b0;
        for (int l = 0; l < 8; l++) begin
          issue_select[8*b+l] <= issue[l] & head_bank_hit[l][b];
          if (left[l] & head_bank_hit[l][b]) begin
            issue_replay[b] <= 1'b1;
          end
        end
      end
      lsu_acc_valid <= head_valid & ((eligible != 8'd0) | (pending == 8'd0));
      lsu_acc_mask <= issue;
      fp_issue1_q <= issue & head_fp;
      fp_issue2_q <= fp_issue1_q;
      retire1_q <= retire;
      retire2_q <= retire1_q;
      count_beat <= retire;
      count_replayed_beat <= retire & head_later_q;
      count_replay_cycle <= head_valid & head_later_q;
      count_fp_hold <= ((pending & fp_hold) != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    issue_op <= head_op;
    issue_data <= entry_data_q[head_q];
    issue_cmp <= entry_cmp_q[head_q];
    for (int l = 0; l < 8; l++) begin
      issue_row[10*l +: 10] <= head_row[l];
    end
    issue_oor <= head_oor;
  end

endmodule
