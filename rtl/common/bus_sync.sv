// =============================================================================
// bus_sync.sv : multi-bit word crossing with handshake
// =============================================================================

module bus_sync #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             source_valid,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_ready,

  input  logic             destination_clk,
  input  logic             destination_reset,
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data
);

  logic             source_busy;
  logic             accept;
  logic [WIDTH-1:0] held;
  logic             arrived;

  assign source_ready = !source_busy;
  assign accept       = source_valid && !source_busy;

  // The held word is static from the toggle until the acknowledge returns, so
  // the destination samples it without a synchronizer.
  always_ff @(posedge source_clk)
    if (accept) held <= source_data;

  pulse_sync handshake (
    .source_clk        (source_clk),
    .source_reset      (source_reset),
    .source_pulse      (accept),
    .source_busy       (source_busy),
    .destination_clk   (destination_clk),
    .destination_reset (destination_reset),
    .destination_pulse (arrived)
  );

  always_ff @(posedge destination_clk)
    if (destination_reset) begin
      destination_valid <= 1'b0;
      destination_data  <= '0;
    end else begin
      destination_valid <= arrived;
      if (arrived) destination_data <= held;
    end

endmodule
