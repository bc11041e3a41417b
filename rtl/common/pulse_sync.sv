// =============================================================================
// pulse_sync.sv : toggle handshake crossing for single pulses
// =============================================================================

module pulse_sync (
  input  logic source_clk,
  input  logic source_reset,
  input  logic source_pulse,
  output logic source_busy,

  input  logic destination_clk,
  input  logic destination_reset,
  output logic destination_pulse
);

  // unit reset
  logic source_hold;
  logic destination_hold;

  reset_sync source_hold_sync (
    .clk       (source_clk),
    .reset_in  (source_reset | destination_reset),
    .reset_out (source_hold)
  );

  reset_sync destination_hold_sync (
    .clk       (destination_clk),
    .reset_in  (source_reset | destination_reset),
    .reset_out (destination_hold)
  );

  // source toggle
  logic toggle;
  logic toggle_returned;

  always_ff @(posedge source_clk or posedge source_hold)
    if (source_hold)                      toggle <= 1'b0;
    else if (source_pulse && !source_busy) toggle <= ~toggle;

  assign source_busy = source_hold || (toggle != toggle_returned);

  // destination edge
  logic [2:0] toggle_seen;

  always_ff @(posedge destination_clk or posedge destination_hold)
    if (destination_hold) toggle_seen <= '0;
    else                  toggle_seen <= {toggle_seen[1:0], toggle};

  assign destination_pulse = toggle_seen[2] ^ toggle_seen[1];

  // acknowledge
  logic [1:0] return_chain;

  always_ff @(posedge source_clk or posedge source_hold)
    if (source_hold) return_chain <= '0;
    else             return_chain <= {return_chain[0], toggle_seen[2]};

  assign toggle_returned = return_chain[1];

endmodule
