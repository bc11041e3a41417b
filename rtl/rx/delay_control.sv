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

  // A step is four cycles: direction, MOVE high, MOVE low, idle. DIRECTION is
  // therefore stable for a cycle on either side of the MOVE pulse.
  logic [1:0]  phase;
  logic [2:0]  load_count;
  logic [55:0] target;
  logic [7:0]  at_target;

  always_ff @(posedge clk)
    if (reset) begin
      phase        <= '0;
      load_count   <= '0;
      target       <= '0;
      delay_load_n <= '0;
    end else begin
      phase  <= phase + 2'd1;
      target <= lane_delay;
      if (load_count != 3'd7) load_count <= load_count + 3'd1;
      delay_load_n <= (load_count == 3'd7) ? 8'hFF : 8'h00;
    end

  for (genvar l = 0; l < 8; l++) begin : lane
    logic [6:0] taps;
    logic [6:0] goal;

    assign goal         = target[7*l +: 7];
    assign at_target[l] = taps == goal;

    always_ff @(posedge clk)
      if (reset || !delay_load_n[l]) begin
        taps               <= '0;
        delay_move[l]      <= 1'b0;
        delay_direction[l] <= 1'b0;
      end else begin
        case (phase)
          2'd0: delay_direction[l] <= goal < taps;
          2'd1: delay_move[l]      <= !at_target[l];
          2'd2: begin
            delay_move[l] <= 1'b0;
            if (delay_move[l]) taps <= delay_direction[l] ? taps - 7'd1 : taps + 7'd1;
          end
          default: ;
        endcase
      end
  end

  always_ff @(posedge clk)
    if (reset) delay_settled <= 1'b0;
    else       delay_settled <= &delay_load_n && at_target == 8'hFF && delay_move == 8'h00;

endmodule
