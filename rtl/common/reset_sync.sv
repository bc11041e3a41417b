// =============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assert
// =============================================================================

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  logic [STAGES-1:0] chain;

  // The chain is set without a clock, so a reset reaches a stopped domain.
  always_ff @(posedge clk or posedge reset_in)
    if (reset_in) chain <= '1;
    else          chain <= {chain[STAGES-2:0], 1'b0};

  assign reset_out = chain[STAGES-1];

endmodule
