// Clock multiplexer, functional clock or scan shift clock
module atu_clk_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_en,
  output logic clk_out
);

  logic scan_en_n;

  // the kit has no mux cell, so we build it from an inverter and an AND-OR
  INVx2_ASAP7_75t_L u_inv (
    .A(scan_en),
    .Y(scan_en_n)
  );

  AO22x2_ASAP7_75t_L u_ao (
    .A1(clk),
    .A2(scan_en_n),
    .B1(scan_clk),
    .B2(scan_en),
    .Y(clk_out)
  );

endmodule
