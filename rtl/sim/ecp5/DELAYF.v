// =============================================================================
// DELAYF.v : behavioural model, dynamic input delay
// =============================================================================
`timescale 1ps / 1ps

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0,
  parameter TAP_PS    = 25
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  initial
    if (DEL_MODE != "USER_DEFINED") begin
      $display("DELAYF: DEL_MODE %s is not modelled", DEL_MODE);
      $finish;
    end

  reg [6:0] taps;
  reg       delayed;

  initial begin
    taps    = DEL_VALUE;
    delayed = 1'b0;
  end

  // tap control, DIRECTION taken on the falling edge of MOVE
  always @(negedge MOVE or negedge LOADN)
    if (!LOADN)                        taps <= DEL_VALUE;
    else if (!DIRECTION && taps != 127) taps <= taps + 7'd1;
    else if (DIRECTION && taps != 0)    taps <= taps - 7'd1;

  assign CFLAG = DIRECTION ? (taps == 7'd0) : (taps == 7'd127);

  // transport delay, every edge kept
  /* verilator lint_off ZERODLY */
  always @(A) delayed <= #(taps * TAP_PS) A;
  /* verilator lint_on ZERODLY */

  assign Z = delayed;

endmodule
