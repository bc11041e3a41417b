// =============================================================================
// USRMCLK.v : behavioural model, configuration clock pin access
// =============================================================================
`timescale 1ps / 1ps

module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);

  // The pin is not a port of the design, so testbenches watch this net.
  /* verilator lint_off UNUSEDSIGNAL */
  wire configuration_clock = USRMCLKTS ? 1'bz : USRMCLKI;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
