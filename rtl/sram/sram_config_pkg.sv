// =============================================================================
// sram_config_pkg.sv : external SRAM port constants
// =============================================================================

package sram_config_pkg;

  // read latency, cycles
  localparam int SRAM_READ_LATENCY = 6;

  // read delay, 25 ps taps
  localparam int SRAM_INPUT_DELAY  = 68;

endpackage
