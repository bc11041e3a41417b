// =============================================================================
// demo_shell.sv : small stand-in shell for the locked-shell flow demo
// =============================================================================

module demo_shell (
  input  logic        clk,
  input  logic [15:0] a,
  output logic [15:0] q
);

  logic [15:0] r;

  always_ff @(posedge clk) begin
    r <= a + 16'd3;
    q <= r ^ {r[7:0], r[15:8]};
  end

endmodule
