// =============================================================================
// demo_top.sv : small variant around the demo shell
// =============================================================================

module demo_top (
  input  logic        clk,
  input  logic [15:0] a,
  output logic [15:0] q
);

  logic [15:0] m;

  demo_shell u_shell (.clk(clk), .a(a), .q(m));

  always_ff @(posedge clk) q <= m * 16'd5;

endmodule
