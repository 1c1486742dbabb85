// Reset synchronizer, asynchronous active-low in, synchronous active-high out
module atu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic sync_meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    sync_meta_q <= rst_n_async;
    sync_q <= sync_meta_q;
  end

  assign rst = ~sync_q;

endmodule
