// =============================================================================
// pin_wrapper.sv : SRAM controller on its pins, placement check
// =============================================================================

// Drives the controller from a pseudo-random request source so that every
// I/O register, the clock forward and the read delays survive synthesis and
// are placed on the pins of the constraints.
module pin_wrapper (
  input  logic         reference_clock,
  output logic         sram_clock,
  output logic [20:0]  sram_address,
  inout  wire  [35:0]  sram_data,
  output logic         sram_chip_enable_n,
  output logic         sram_write_enable_n,
  output logic         sram_advance_load,
  output logic         sram_output_enable_n,
  output logic [3:0]   sram_byte_write_n,
  output logic         sram_clock_enable_n,
  output logic         sram_sleep,
  output logic [1:0]   led
);

  logic sys_clk;
  logic locked;
  logic unused_pll;

  EHXPLLL #(
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (4),
    .CLKOP_FPHASE    (0),
    .CLKOP_ENABLE    ("ENABLED"),
    .FEEDBK_PATH     ("CLKOP"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED")
  ) pll (
    .CLKI (reference_clock), .CLKFB (sys_clk), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0),
    .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0),
    .PLLWAKESYNC (1'b0), .RST (1'b0), .ENCLKOP (1'b1), .ENCLKOS (1'b0),
    .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0), .CLKOP (sys_clk), .CLKOS (unused_pll),
    .CLKOS2 (), .CLKOS3 (), .LOCK (locked), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  logic sys_reset;

  reset_sync reset (
    .clk       (sys_clk),
    .reset_in  (!locked),
    .reset_out (sys_reset)
  );

  // request source
  logic [63:0] random;
  logic        request_ready;
  logic        response_valid;
  logic [35:0] response_data;
  logic [35:0] checksum;

  always_ff @(posedge sys_clk)
    if (sys_reset) random <= 64'h1;
    else if (request_ready || !random[0])
      random <= {random[62:0], random[63] ^ random[62] ^ random[60] ^ random[59]};

  always_ff @(posedge sys_clk)
    if (sys_reset)           checksum <= '0;
    else if (response_valid) checksum <= {checksum[34:0], checksum[35]} ^ response_data;

  sram_controller sram (
    .sys_clk              (sys_clk),
    .sys_reset            (sys_reset),
    .request_valid        (random[0]),
    .request_ready        (request_ready),
    .request_write        (random[1]),
    .request_address      (random[22:2]),
    .request_data         (random[58:23]),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .sram_clock           (sram_clock),
    .sram_address         (sram_address),
    .sram_data            (sram_data),
    .sram_chip_enable_n   (sram_chip_enable_n),
    .sram_write_enable_n  (sram_write_enable_n),
    .sram_advance_load    (sram_advance_load),
    .sram_output_enable_n (sram_output_enable_n),
    .sram_byte_write_n    (sram_byte_write_n),
    .sram_clock_enable_n  (sram_clock_enable_n),
    .sram_sleep           (sram_sleep)
  );

  assign led = {^checksum, unused_pll};

endmodule
