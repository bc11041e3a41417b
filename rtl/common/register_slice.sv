// =============================================================================
// register_slice.sv : two-entry valid-ready register stage
// =============================================================================

module register_slice #(
  parameter int WIDTH      = 64,
  parameter bit READY_COPY = 1'b0
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // A word offered while the output stalls goes to the spare register, so
  // in_ready comes from a flip-flop and the stage still passes a word a cycle.
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             advance;

  assign advance = out_ready || !out_valid;

  always_ff @(posedge clk) begin
    if (advance) out_data <= spare_valid ? spare_data : in_data;
    if (!advance && in_valid && !spare_valid) spare_data <= in_data;
  end

  always_ff @(posedge clk)
    if (reset) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      out_valid   <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && !spare_valid) begin
      spare_valid <= 1'b1;
    end

  // in_ready from a copy
  // A ready with many loads in the sender comes from a second flip-flop that
  // follows the spare flag, which the placer can put by those loads while
  // the flag stays by the stage.
  if (READY_COPY) begin : ready_copy
    (* own_register *) logic spare_copy;

    always_ff @(posedge clk)
      if (reset)                              spare_copy <= 1'b0;
      else if (advance)                       spare_copy <= 1'b0;
      else if (in_valid && !spare_copy)       spare_copy <= 1'b1;

    assign in_ready = !spare_copy;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!reset && spare_copy != spare_valid) $error("register_slice: the ready copy differs from the spare flag");
`endif
  end else begin : ready_direct
    assign in_ready = !spare_valid;
  end

endmodule
