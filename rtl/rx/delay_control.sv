// =============================================================================
// delay_control.sv : DELAYF stepping to the lane delay setting
// =============================================================================

module delay_control (
  input  logic        clk,
  input  logic        reset,
  input  logic [55:0] lane_delay,
  output logic [7:0]  delay_load_n,
  output logic [7:0]  delay_move,
  output logic [7:0]  delay_direction,
  output logic        delay_settled
);

  // After reset, and whenever the setting changes, every DELAYF is loaded to
  // tap 0 and all lanes are stepped up together. A lane stops once the shared
  // step count reaches its own setting. A step is four cycles (MOVE high for
  // one), and DIRECTION stays low, so it is stable around every pulse.
  logic [55:0] target;
  logic        restart;
  logic [1:0]  phase;
  logic [2:0]  load_count;
  logic [6:0]  step;
  logic [7:0]  below;
  logic [7:0]  reached;

  assign restart         = lane_delay != target;
  assign delay_direction = '0;

  // The step count rises by one from 0, so it has reached a setting once it
  // has been equal to it. An equality and a flag replace eight comparators.
  for (genvar l = 0; l < 8; l++) begin : lane
    assign below[l] = !reached[l] && step != target[7*l +: 7];
  end

  always_ff @(posedge clk)
    if (reset || restart) reached <= '0;
    else                  reached <= ~below;

  always_ff @(posedge clk)
    if (reset || restart) begin
      target        <= lane_delay;
      phase         <= '0;
      load_count    <= '0;
      step          <= '0;
      delay_load_n  <= '0;
      delay_move    <= '0;
      delay_settled <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (load_count != 3'd7) load_count <= load_count + 3'd1;
      delay_load_n <= (load_count == 3'd7) ? 8'hFF : 8'h00;

      if (&delay_load_n)
        case (phase)
          2'd1: delay_move <= below;
          2'd2: begin
            delay_move <= '0;
            if (below != 8'd0) step <= step + 7'd1;
          end
          default: ;
        endcase

      delay_settled <= &delay_load_n && below == 8'd0 && delay_move == 8'd0;
    end

endmodule
