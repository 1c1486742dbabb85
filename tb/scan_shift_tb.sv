// Scan shift bench for the atu_part and atu_top netlists (SCAN_TOP selects the top)
`timescale 1ps/1ps

module scan_shift_tb;

  // scan_in changes one port budget after its group edge and scan_out is
  // strobed one budget before the next edge, as on a tester
`ifdef SCAN_TOP
  localparam int CHAINS = 10;
  localparam int BUDGET = 2000;
`else
  localparam int CHAINS = 2;
  localparam int BUDGET = 1500;
`endif
  localparam int PERIOD = 5000;

  logic [3:0]        group_clock = '0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  int                failures = 0;
  int                finished = 0;

  // shift mode entered with every clock stopped, then the shift clocks
  // rising at 0, 1.25, 2.5 and 3.75 ns, high for half a period
  initial begin
    #(PERIOD / 2);
    scan_en = 1'b1;
    #(PERIOD / 2);
    forever begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        group_clock[quarter] = 1'b1;
        group_clock[(quarter + 2) % 4] = 1'b0;
        #(PERIOD / 4);
      end
    end
  end

  // design in shift mode, functional clocks stopped low
`ifdef SCAN_TOP
  atu_top dut (
    .clk(1'b0),
    .rst_n(1'b0),
    .ring_clk(1'b0),
    .ring_rst_n(1'b0),
    .scan_en(scan_en),
    .scan_clk_g0(group_clock[0]),
    .scan_clk_g1(group_clock[1]),
    .scan_clk_g2(group_clock[2]),
    .scan_clk_g3(group_clock[3]),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lsu_req_valid(1'b0),
    .lsu_req_ready(),
    .lsu_req_lane('0),
    .lsu_req_op('0),
    .lsu_req_addr('0),
    .lsu_req_data('0),
    .lsu_req_cmp('0),
    .lsu_acc_valid(),
    .lsu_acc_mask(),
    .lsu_rsp_valid(),
    .lsu_rsp_data(),
    .ring_in_valid(1'b0),
    .ring_in_write(1'b0),
    .ring_in_node('0),
    .ring_in_reg('0),
    .ring_in_data('0),
    .ring_in_done(1'b0),
    .ring_out_valid(),
    .ring_out_write(),
    .ring_out_node(),
    .ring_out_reg(),
    .ring_out_data(),
    .ring_out_done()
  );
`else
  atu_part dut (
    .clk(1'b0),
    .ring_clk(1'b0),
    .scan_clk(group_clock[0]),
    .rst_n(1'b0),
    .ring_rst_n(1'b0),
    .scan_en(scan_en),
    .part_id('0),
    .req_valid('0),
    .req_oor('0),
    .req_op('0),
    .req_addr('0),
    .req_data('0),
    .req_cmp('0),
    .req_lane('0),
    .req_replay('0),
    .rsp_valid(),
    .rsp_data(),
    .rsp_lane(),
    .ring_in_valid(1'b0),
    .ring_in_write(1'b0),
    .ring_in_node('0),
    .ring_in_reg('0),
    .ring_in_data('0),
    .ring_in_done(1'b0),
    .ring_out_valid(),
    .ring_out_write(),
    .ring_out_node(),
    .ring_out_reg(),
    .ring_out_data(),
    .ring_out_done(),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // One process a chain, on its group clock. The chain is filled with
  // zeros, a single one marks its length, and alternating then
  // pseudo-random bits follow; every bit strobed once the first zero of the
  // fill is out must equal the bit sent a length earlier, inverted if the
  // chain inverts.
  for (genvar c = 0; c < CHAINS; c++) begin : gen_chain
    localparam int GROUP = c < 8 ? c / 2 : 0;

    logic drive = 1'b0;

    assign scan_in[c] = drive;

    initial begin
      int          limit;
      int          expected_length;
      int          expected_inverted;
      int          length;
      int          found;
      int          stop;
      int          checked;
      int          mismatches;
      bit          steady;
      bit          next;
      bit          ok;
      bit          sent[$];
      bit          strobed[$];
      logic [15:0] lfsr;
      string       polarity;
      string       expected_polarity;

      limit = 0;
      expected_length = -1;
      expected_inverted = -1;
      void'($value$plusargs("limit=%d", limit));
      void'($value$plusargs($sformatf("length%0d=%%d", c), expected_length));
      void'($value$plusargs($sformatf("inverted%0d=%%d", c), expected_inverted));
      length = -1;
      found = -1;
      stop = 2 * limit + 1;
      lfsr = 16'hace1 ^ 16'(c);
      steady = 1'b0;

      for (int cycle = 0; cycle <= stop; cycle++) begin
        @(posedge group_clock[GROUP]);

        // bit to send
        if (cycle <= limit) begin
          next = cycle == limit;
        end else if (length < 0 || cycle > found + 2 * length + 64) begin
          next = 1'b0;
        end else if (cycle <= found + length + 32) begin
          next = (cycle - found) % 2 == 0;
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          next = lfsr[0];
        end

        #BUDGET;
        drive = next;
        sent.push_back(next);
        #(PERIOD - 2 * BUDGET);
        strobed.push_back(scan_out[c]);

        // length from the marker
        if (cycle == limit - 1) begin
          steady = scan_out[c];
        end
        if (cycle >= limit && length < 0 && scan_out[c] != steady) begin
          length = cycle - limit;
          found = cycle;
          stop = found + 3 * length + 96;
        end
      end

      ok = 1'b1;
      checked = 0;
      mismatches = 0;
      if (length < 0) begin
        $display("chain %0d: the marker did not come out within %0d cycles", c, limit);
        ok = 1'b0;
      end else begin
        $display("FIGURE chain_%0d_length %0d", c, length);
        for (int cycle = length; cycle < strobed.size(); cycle++) begin
          checked++;
          if (strobed[cycle] != (sent[cycle - length] ^ steady)) begin
            mismatches++;
            if (mismatches <= 4) begin
              $display("chain %0d: cycle %0d strobed %0d, expected %0d from the bit sent in cycle %0d", c, cycle,
                       strobed[cycle], sent[cycle - length] ^ steady, cycle - length);
            end
          end
        end
        ok = mismatches == 0 && length == expected_length && int'(steady) == expected_inverted;
        polarity = steady ? "inverting" : "non-inverting";
        expected_polarity = expected_inverted == 1 ? "inverting" : expected_inverted == 0 ? "non-inverting" : "unknown";
        $display("chain %0d: %0d flops (netlist %0d), %s (netlist %s), %0d of %0d bits out as sent: %s",
                 c, length, expected_length, polarity, expected_polarity, checked - mismatches, checked,
                 ok ? "pass" : "fail");
      end
      if (!ok) begin
        failures++;
      end
      finished++;
    end
  end

  initial begin
    wait (finished == CHAINS);
    if (failures == 0) begin
      $display("bench: pass");
      $finish;
    end else begin
      $display("bench: fail");
      $fatal(1, "%0d of %0d chains failed", failures, CHAINS);
    end
  end

endmodule
