// =============================================================================
// rx_clock_start.sv : edge clock and gearing start sequence
// =============================================================================

module rx_clock_start (
  input  logic ref_clk,
  input  logic ref_reset,
  input  logic rx_reset,
  output logic clock_stop,
  output logic gearing_reset
);

  // The divider and every IDDRX2F leave reset while the edge clock is stopped,
  // so all of them start on the same edge and the 1:4 transfer stays in phase.
  // The sequence runs after ref_reset and whenever rx_reset rises. It stops
  // rx_clk for four ref_clk cycles.
  logic rx_reset_seen;
  logic rx_reset_before;
  logic [2:0] step;

  sync_2ff rx_reset_sync (
    .clk      (ref_clk),
    .reset    (ref_reset),
    .data_in  (rx_reset),
    .data_out (rx_reset_seen)
  );

  always_ff @(posedge ref_clk)
    if (ref_reset) begin
      rx_reset_before <= 1'b0;
      step            <= 3'd0;
      clock_stop      <= 1'b0;
      gearing_reset   <= 1'b1;
    end else begin
      rx_reset_before <= rx_reset_seen;
      if (rx_reset_seen && !rx_reset_before) begin
        step          <= 3'd0;
        clock_stop    <= 1'b0;
        gearing_reset <= 1'b1;
      end else if (step != 3'd4) begin
        step <= step + 3'd1;
        case (step)
          3'd0: clock_stop    <= 1'b1;
          3'd2: gearing_reset <= 1'b0;
          3'd3: clock_stop    <= 1'b0;
          default: ;
        endcase
      end
    end

endmodule
