// =============================================================================
// reset_sync_copies.sv : reset synchronizer with several equal last stages
// =============================================================================

// Each group of loads gets its own last stage, and every copy must release
// on the edge of a reset_sync of the same STAGES (3 or more), so all copies
// take the same chain stage.

module reset_sync_copies #(
  parameter int STAGES = 3,
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              reset_in,
  output logic [COPIES-1:0] reset_out
);

  logic [STAGES-2:0] chain;

  always_ff @(posedge clk or posedge reset_in)
    if (reset_in) chain <= '1;
    else          chain <= {chain[STAGES-3:0], 1'b0};

  // one register per copy, so synthesis keeps them apart
  for (genvar i = 0; i < COPIES; i++) begin : copy
    (* own_register *) logic last;

    always_ff @(posedge clk or posedge reset_in)
      if (reset_in) last <= 1'b1;
      else          last <= chain[STAGES-2];

    assign reset_out[i] = last;
  end

endmodule
