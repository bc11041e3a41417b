// =============================================================================
// reset_sync_copies.sv : reset synchronizer with several equal last stages
// =============================================================================

// The last stage is repeated once per group of loads, so each copy drives a
// net of its own across fewer loads. Every copy asserts with reset_in and
// releases on the same clock edge as the others, the edge on which a
// reset_sync of the same STAGES would release. STAGES is 3 or more.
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
