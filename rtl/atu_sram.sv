// Register file with gated read and write clocks
module atu_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;
  logic clk_inverted;
  logic read_gate;
  logic write_gate;

  // keep the macro unclocked during scan shift
  assign read_gate = read_enable & ~scan_en;
  assign write_gate = write_enable & ~scan_en;

  atu_clk_gate u_read_gate (
    .clk(clk),
    .enable(read_gate),
    .test_enable(1'b0),
    .gated_clk(read_clk)
  );

  // Writes land on the falling edge of clk, half a cycle after the row,
  // data and mask leave their register, so both setup and hold get half a cycle.
  // The inverter is a kit cell of its own in every wrapper: synthesis would
  // merge plain inverters into one net across all SRAMs, which the tree
  // builder leaves unbuffered.
  INVx2_ASAP7_75t_L u_clk_inverter (
    .A(clk),
    .Y(clk_inverted)
  );

  atu_clk_gate u_write_gate (
    .clk(clk_inverted),
    .enable(write_gate),
    .test_enable(1'b0),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_mem (
    .rdata_out(read_data),
    .raddr_in(read_row),
    .rclk(read_clk),
    .ren_in(read_enable),
    .waddr_in(write_row),
    .wclk(write_clk),
    .wdata_in(write_data),
    .wen_in(write_enable),
    .wmask_in(write_mask)
  );

endmodule
