// =============================================================================
// IDDRX2F.v : behavioural model, 1:4 DDR input register
// =============================================================================
`timescale 1ps / 1ps

module IDDRX2F #(
  parameter [63:0] GSR = "ENABLED",
  parameter [63:0] SETUP_PS = 320,
  parameter [63:0] HOLD_PS  = 320
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);

  initial
    if (GSR != "ENABLED" && GSR != "DISABLED") begin
      $display("IDDRX2F: GSR %s is not legal", GSR);
      $finish;
    end

  // input changes
  time last_change;
  time change_before;

  initial begin
    last_change   = 0;
    change_before = 0;
  end

  always @(D) begin
    change_before = last_change;
    last_change   = $time;
  end

  // sampling
  // A bit is committed one edge after it was sampled, once any change of D
  // inside its hold window is known. A bit whose setup or hold window was
  // violated is replaced by a random one, as a real flop may resolve either
  // way.
  time      sample_time;
  reg       sample;
  reg       sample_setup_bad;
  reg       sample_valid;
  reg [2:0] shift;
  reg [1:0] count;
  reg [3:0] word;
  reg       align_seen;
  reg [31:0] noise;

  // A change in the same time step as the edge counts as a violation, whatever
  // order the simulator runs the two events in.
  wire hold_bad = (last_change   >= sample_time && last_change   < sample_time + HOLD_PS) ||
                  (change_before >= sample_time && change_before < sample_time + HOLD_PS);
  wire bit_bad  = sample_setup_bad || hold_bad;
  wire committed = bit_bad ? ^noise : sample;

  // After a reset released together with CLKDIVF, groups of four close on a
  // falling edge, half an ECLK period away from the SCLK rising edge that
  // transfers them. A group that closes on the SCLK edge itself is a gearing
  // start fault and is transferred as noise.
  time word_time;

  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST) begin
      sample_valid     <= 1'b0;
      sample           <= 1'b0;
      sample_setup_bad <= 1'b0;
      sample_time      <= 0;
      shift            <= 3'd0;
      count            <= 2'd1;
      word             <= 4'd0;
      word_time        <= 0;
      align_seen       <= 1'b0;
      noise            <= 32'd0;
    end else if (ECLK || sample_valid) begin
      if (sample_valid) begin
        shift <= {shift[1:0], committed};
        if (count == 2'd3) begin
          word      <= {shift, committed};
          word_time <= $time;
        end
        count <= count + 2'd1;
        if (ECLK && ALIGNWD && !align_seen) count <= count - 2'd1;
        noise <= $random;
      end
      if (ECLK) align_seen <= ALIGNWD;
      sample           <= D;
      sample_setup_bad <= ($time - last_change) < SETUP_PS;
      sample_time      <= $time;
      sample_valid     <= 1'b1;
    end

  always @(posedge SCLK or posedge RST)
    if (RST)                    {Q0, Q1, Q2, Q3} <= 4'd0;
    else if (word_time == $time) {Q0, Q1, Q2, Q3} <= noise[3:0];
    else                        {Q0, Q1, Q2, Q3} <= word;

endmodule
