// =============================================================================
// sync_2ff.sv : multi-stage level synchronizer
// =============================================================================

module sync_2ff #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [STAGES*WIDTH-1:0] chain;

  always_ff @(posedge clk)
    if (reset) chain <= '0;
    else       chain <= {chain[(STAGES-1)*WIDTH-1:0], data_in};

  assign data_out = chain[STAGES*WIDTH-1 -: WIDTH];

endmodule
