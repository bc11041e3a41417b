// =============================================================================
// setting_copy.sv : static copy of a sys shadow in another domain
// =============================================================================

module setting_copy #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] shadow,
  input  logic             written,
  output logic             destination_held,

  input  logic             destination_clk,
  input  logic             destination_reset,
  output logic [WIDTH-1:0] copy
);

  // destination reset seen in sys, held with sys reset too
  reset_sync watch (
    .clk       (source_clk),
    .reset_in  (destination_reset | source_reset),
    .reset_out (destination_held)
  );

  // reload request
  // The copy is sent again after every destination reset, because the copy
  // register is cleared with its domain.
  logic dirty;
  logic ready;
  logic send;

  assign send = dirty && !destination_held;

  always_ff @(posedge source_clk)
    if (source_reset || destination_held || written) dirty <= 1'b1;
    else if (send && ready)                          dirty <= 1'b0;

  // word crossing
  logic arrived;

  bus_sync #(
    .WIDTH (WIDTH)
  ) crossing (
    .source_clk        (source_clk),
    .source_reset      (source_reset),
    .source_valid      (send),
    .source_data       (shadow),
    .source_ready      (ready),
    .destination_clk   (destination_clk),
    .destination_reset (destination_reset),
    .destination_valid (arrived),
    .destination_data  (copy)
  );

  logic unused;
  assign unused = arrived;

endmodule
