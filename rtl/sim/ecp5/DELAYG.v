// =============================================================================
// DELAYG.v : behavioural model, static input delay
// =============================================================================
`timescale 1ps / 1ps

module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0,
  parameter TAP_PS    = 25
) (
  input  A,
  output Z
);

  initial
    if (DEL_MODE != "USER_DEFINED") begin
      $display("DELAYG: DEL_MODE %s is not modelled", DEL_MODE);
      $finish;
    end

  reg delayed;

  initial delayed = 1'b0;

  // transport delay, every edge kept
  /* verilator lint_off ZERODLY */
  always @(A) delayed <= #(DEL_VALUE * TAP_PS) A;
  /* verilator lint_on ZERODLY */

  assign Z = delayed;

endmodule
