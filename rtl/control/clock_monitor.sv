// =============================================================================
// clock_monitor.sv : frequency window check of a stoppable clock
// =============================================================================

module clock_monitor #(
  parameter int WINDOW_BITS    = 8,
  parameter int EXPECTED_EDGES = 128,
  parameter int TOLERANCE      = 16,
  parameter int STABLE_WINDOWS = 100
) (
  input  logic monitored_clk,
  input  logic power_on_request,
  input  logic ref_clk,
  input  logic ref_reset,
  output logic present
);

  // divider in the monitored domain
  // The divider is reset only at power-up, never by the monitored domain's own
  // reset, so it keeps running while that domain is held in reset.
  logic       divider_reset;
  logic [3:0] divider;

  reset_sync divider_reset_sync (
    .clk       (monitored_clk),
    .reset_in  (power_on_request),
    .reset_out (divider_reset)
  );

  always_ff @(posedge monitored_clk)
    if (divider_reset) divider <= '0;
    else               divider <= divider + 4'd1;

  // toggle into ref_clk
  logic toggle;
  logic toggle_last;
  logic edge_seen;

  sync_2ff toggle_sync (
    .clk      (ref_clk),
    .reset    (ref_reset),
    .data_in  (divider[3]),
    .data_out (toggle)
  );

  always_ff @(posedge ref_clk)
    if (ref_reset) toggle_last <= 1'b0;
    else           toggle_last <= toggle;

  assign edge_seen = toggle != toggle_last;

  // window count
  localparam int COUNT_BITS  = WINDOW_BITS + 1;
  localparam int STABLE_BITS = $clog2(STABLE_WINDOWS + 1);

  localparam int LOW  = EXPECTED_EDGES - TOLERANCE;
  localparam int HIGH = EXPECTED_EDGES + TOLERANCE;

  logic [WINDOW_BITS-1:0] window;
  logic [COUNT_BITS-1:0]  edges;
  logic [STABLE_BITS-1:0] stable;
  logic                   in_range;

  // The count only ever steps by one from 0 or 1, so its window limits are
  // kept as two flags set on equality, which avoids two carry chains.
  logic low_reached;
  logic high_passed;

  assign in_range = low_reached && !high_passed;

  always_ff @(posedge ref_clk)
    if (ref_reset) begin
      window      <= '0;
      edges       <= '0;
      low_reached <= LOW == 0;
      high_passed <= 1'b0;
      stable      <= '0;
      present     <= 1'b0;
    end else begin
      window <= window + 1'b1;
      if (&window) begin
        edges       <= COUNT_BITS'(edge_seen);
        low_reached <= LOW == 0 || (LOW == 1 && edge_seen);
        high_passed <= HIGH == 0 && edge_seen;
        if (!in_range) begin
          stable  <= '0;
          present <= 1'b0;
        end else begin
          if (stable != STABLE_BITS'(STABLE_WINDOWS)) stable <= stable + 1'b1;
          if (stable == STABLE_BITS'(STABLE_WINDOWS - 1) || stable == STABLE_BITS'(STABLE_WINDOWS))
            present <= 1'b1;
        end
      end else if (edge_seen && !(&edges)) begin
        edges <= edges + 1'b1;
        if (edges == COUNT_BITS'(LOW - 1)) low_reached <= 1'b1;
        if (edges == COUNT_BITS'(HIGH))    high_passed <= 1'b1;
      end
    end

endmodule
