// =============================================================================
// sram_config_pkg.sv : external SRAM port constants
// =============================================================================

package sram_config_pkg;

  // Cycles from the cycle a read is accepted to the cycle its response is valid
  localparam int SRAM_READ_LATENCY = 6;

  // DELAYG taps on the read data inputs, about 1.7 ns
  localparam int SRAM_INPUT_DELAY  = 68;

endpackage
