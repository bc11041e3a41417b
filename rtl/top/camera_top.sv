// =============================================================================
// camera_top.sv : device pads, PLLs and the three partitions
// =============================================================================

module camera_top
  import sram_config_pkg::*;
#(
  parameter logic [31:0] BUILD_VERSION  = 32'h0000_0001,
  parameter int          POWER_UP_BITS  = 18,
  parameter int          STABLE_WINDOWS = 100,
  parameter int          FRACTION_LINES = 2048
) (
  // reference oscillator
  input  logic         reference_clock,

  // sensor, LVDS positive pins
  input  logic         left_sensor_clock,
  input  logic [7:0]   left_sensor_lane,
  input  logic         right_sensor_clock,
  input  logic [7:0]   right_sensor_lane,

  // SRAM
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

  // Ethernet PHY
  input  logic         rgmii_rxc,
  input  logic [3:0]   rgmii_rxd,
  input  logic         rgmii_rx_ctl,
  output logic         rgmii_txc,
  output logic [3:0]   rgmii_txd,
  output logic         rgmii_tx_ctl,
  output logic         phy_mdc,
  inout  wire          phy_mdio,
  output logic         phy_reset_n,
  input  logic         phy_interrupt_n,

  // scan sync and indicators
  input  logic         scan_pixel,
  input  logic         scan_line,
  input  logic         scan_frame,
  output logic [1:0]   led,

  // sensor control, 1.8 V bank
  output logic         sensor_spi_clock,
  output logic         sensor_spi_select_n,
  output logic         sensor_spi_mosi,
  input  logic         sensor_spi_miso,
  output logic         sensor_reset_n,
  output logic         sensor_trigger,
  input  logic         sensor_protection,

  // configuration flash and reconfiguration
  output logic         flash_select_n,
  output logic         flash_mosi,
  input  logic         flash_miso,
  output wire          program_n
);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic ref_clk;
  logic sys_clk;
  logic stripe_clk;
  logic sys_pll_locked;
  logic stripe_pll_locked;
  logic [5:0] sys_pll_unused;
  logic [5:0] stripe_pll_unused;

  assign ref_clk = reference_clock;

  // PLL A, 25 MHz to 125 MHz, VCO 625 MHz
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (4),
    .CLKOP_FPHASE     (0),
    .CLKOP_ENABLE     ("ENABLED"),
    .FEEDBK_PATH      ("CLKOP"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) sys_pll (
    .CLKI         (ref_clk),
    .CLKFB        (sys_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (sys_clk),
    .CLKOS        (sys_pll_unused[0]),
    .CLKOS2       (sys_pll_unused[1]),
    .CLKOS3       (sys_pll_unused[2]),
    .LOCK         (sys_pll_locked),
    .INTLOCK      (sys_pll_unused[3]),
    .REFCLK       (sys_pll_unused[4]),
    .CLKINTFB     (sys_pll_unused[5])
  );

  // PLL B, 25 MHz to 90 MHz, VCO 630 MHz
  EHXPLLL #(
    .CLKI_DIV         (5),
    .CLKFB_DIV        (18),
    .CLKOP_DIV        (7),
    .CLKOP_CPHASE     (6),
    .CLKOP_FPHASE     (0),
    .CLKOP_ENABLE     ("ENABLED"),
    .FEEDBK_PATH      ("CLKOP"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) stripe_pll (
    .CLKI         (ref_clk),
    .CLKFB        (stripe_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (stripe_clk),
    .CLKOS        (stripe_pll_unused[0]),
    .CLKOS2       (stripe_pll_unused[1]),
    .CLKOS3       (stripe_pll_unused[2]),
    .LOCK         (stripe_pll_locked),
    .INTLOCK      (stripe_pll_unused[3]),
    .REFCLK       (stripe_pll_unused[4]),
    .CLKINTFB     (stripe_pll_unused[5])
  );

  // ---------------------------------------------------------------------------
  // Configuration pins
  // ---------------------------------------------------------------------------

  // The flash clock leaves on the dedicated configuration clock pin, which
  // only USRMCLK can drive after configuration.
  logic flash_clock;
  logic reconfigure;

  USRMCLK flash_clock_pin (
    .USRMCLKI  (flash_clock),
    .USRMCLKTS (1'b0)
  );

  // PROGRAMN is open drain on the board
  assign program_n = reconfigure ? 1'b0 : 1'bz;

  // MDIO is left to the PHY strapping
  assign phy_mdc  = 1'b0;
  assign phy_mdio = 1'bz;

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  logic         sys_reset;
  logic         stripe_reset;
  logic [7:0]   stripe_reset_channel;
  logic         stripe_reset_merge;

  logic         left_row_available;
  logic [1:0]   left_row_kind;
  logic [9:0]   left_row_number;
  logic [6:0]   left_row_read_column;
  logic [39:0]  left_row_read_pixels;
  logic         left_row_release;
  logic         left_side_trained;
  logic         right_row_available;
  logic [1:0]   right_row_kind;
  logic [9:0]   right_row_number;
  logic [6:0]   right_row_read_column;
  logic [39:0]  right_row_read_pixels;
  logic         right_row_release;
  logic         right_side_trained;
  logic         stripe_acquire;
  logic [11:0]  threshold;
  logic [11:0]  hit_level;
  logic [191:0] estimator_settings;
  logic         offset_write;
  logic [9:0]   offset_column;
  logic [9:0]   offset_value;
  logic         hot_pixel_write;
  logic [10:0]  hot_pixel_address;
  logic [17:0]  hot_pixel_data;
  logic [31:0]  frame_count_gray;
  logic [31:0]  sorted_frames_gray;

  logic         record_valid;
  logic [63:0]  record_data;
  logic         record_marker;
  logic         record_ready;
  logic         core_record_valid;
  logic [63:0]  core_record_data;
  logic         core_record_marker;
  logic         core_record_ready;
  logic         sram_request_valid;
  logic         sram_request_ready;
  logic         sram_request_write;
  logic [20:0]  sram_request_address;
  logic [35:0]  sram_request_data;
  logic         sram_response_valid;
  logic [35:0]  sram_response_data;
  logic         packet_valid;
  logic [7:0]   packet_data;
  logic         packet_last;
  logic [10:0]  packet_length;
  logic         packet_ready;
  logic         core_packet_valid;
  logic [7:0]   core_packet_data;
  logic         core_packet_last;
  logic [10:0]  core_packet_length;
  logic         core_packet_ready;
  logic [11:0]  frame_table_frame;
  logic [47:0]  frame_table_timestamp;
  logic [15:0]  frame_table_scan;
  logic         variant_register_write;
  logic         variant_register_read;
  logic [5:0]   variant_register_address;
  logic [31:0]  variant_register_write_data;
  logic [31:0]  variant_register_read_data;
  logic [31:0]  variant_status;

  logic         variant_reset;
  logic         core_sram_request_ready;

  logic unused_top;
  assign unused_top = ^{phy_interrupt_n, sorted_frames_gray, sys_pll_unused, stripe_pll_unused};

  interface_shell #(
    .BUILD_VERSION  (BUILD_VERSION),
    .POWER_UP_BITS  (POWER_UP_BITS),
    .STABLE_WINDOWS (STABLE_WINDOWS)
  ) shell (
    .ref_clk                     (ref_clk),
    .sys_clk                     (sys_clk),
    .stripe_clk                  (stripe_clk),
    .sys_pll_locked              (sys_pll_locked),
    .stripe_pll_locked           (stripe_pll_locked),
    .sys_reset                   (sys_reset),
    .stripe_reset                (stripe_reset),
    .stripe_reset_channel        (stripe_reset_channel),
    .stripe_reset_merge          (stripe_reset_merge),
    .left_sensor_clock           (left_sensor_clock),
    .left_sensor_lane            (left_sensor_lane),
    .right_sensor_clock          (right_sensor_clock),
    .right_sensor_lane           (right_sensor_lane),
    .sram_clock                  (sram_clock),
    .sram_address                (sram_address),
    .sram_data                   (sram_data),
    .sram_chip_enable_n          (sram_chip_enable_n),
    .sram_write_enable_n         (sram_write_enable_n),
    .sram_advance_load           (sram_advance_load),
    .sram_output_enable_n        (sram_output_enable_n),
    .sram_byte_write_n           (sram_byte_write_n),
    .sram_clock_enable_n         (sram_clock_enable_n),
    .sram_sleep                  (sram_sleep),
    .rgmii_rx_clk                (rgmii_rxc),
    .rgmii_rxd                   (rgmii_rxd),
    .rgmii_rx_ctl                (rgmii_rx_ctl),
    .rgmii_txc                   (rgmii_txc),
    .rgmii_txd                   (rgmii_txd),
    .rgmii_tx_ctl                (rgmii_tx_ctl),
    .phy_reset_n                 (phy_reset_n),
    .scan_pixel                  (scan_pixel),
    .scan_line                   (scan_line),
    .scan_frame                  (scan_frame),
    .led                         (led),
    .sensor_spi_clock            (sensor_spi_clock),
    .sensor_spi_select_n         (sensor_spi_select_n),
    .sensor_spi_mosi             (sensor_spi_mosi),
    .sensor_spi_miso             (sensor_spi_miso),
    .sensor_reset_n              (sensor_reset_n),
    .sensor_trigger              (sensor_trigger),
    .sensor_protection           (sensor_protection),
    .flash_clock                 (flash_clock),
    .flash_select_n              (flash_select_n),
    .flash_mosi                  (flash_mosi),
    .flash_miso                  (flash_miso),
    .reconfigure                 (reconfigure),
    .left_row_available          (left_row_available),
    .left_row_kind               (left_row_kind),
    .left_row_number             (left_row_number),
    .left_row_read_column        (left_row_read_column),
    .left_row_read_pixels        (left_row_read_pixels),
    .left_row_release            (left_row_release),
    .left_side_trained           (left_side_trained),
    .right_row_available         (right_row_available),
    .right_row_kind              (right_row_kind),
    .right_row_number            (right_row_number),
    .right_row_read_column       (right_row_read_column),
    .right_row_read_pixels       (right_row_read_pixels),
    .right_row_release           (right_row_release),
    .right_side_trained          (right_side_trained),
    .stripe_acquire              (stripe_acquire),
    .threshold                   (threshold),
    .hit_level                   (hit_level),
    .estimator_settings          (estimator_settings),
    .offset_write                (offset_write),
    .offset_column               (offset_column),
    .offset_value                (offset_value),
    .hot_pixel_write             (hot_pixel_write),
    .hot_pixel_address           (hot_pixel_address),
    .hot_pixel_data              (hot_pixel_data),
    .frame_count_gray            (frame_count_gray),
    .sram_request_valid          (sram_request_valid),
    .sram_request_ready          (sram_request_ready),
    .sram_request_write          (sram_request_write),
    .sram_request_address        (sram_request_address),
    .sram_request_data           (sram_request_data),
    .sram_response_valid         (sram_response_valid),
    .sram_response_data          (sram_response_data),
    .packet_valid                (packet_valid),
    .packet_data                 (packet_data),
    .packet_last                 (packet_last),
    .packet_length               (packet_length),
    .packet_ready                (packet_ready),
    .frame_table_frame           (frame_table_frame),
    .frame_table_timestamp       (frame_table_timestamp),
    .frame_table_scan            (frame_table_scan),
    .variant_register_write      (variant_register_write),
    .variant_register_read       (variant_register_read),
    .variant_register_address    (variant_register_address),
    .variant_register_write_data (variant_register_write_data),
    .variant_register_read_data  (variant_register_read_data),
    .variant_status              (variant_status)
  );

  // ---------------------------------------------------------------------------
  // Image-side sys reset and SRAM request readiness
  // ---------------------------------------------------------------------------
  // The shell's flip-flops keep the places of the shell placement in every
  // image, so a shell net that fans out into the variant core crosses from
  // wherever the shell was placed. The variant core's reset therefore ends
  // at a register of the image's own, and the core leaves reset one cycle
  // after the shell; the core holds its requests and packets low in reset,
  // so the shell sees nothing of that cycle.
  (* own_register *) logic variant_reset_q;

  always_ff @(posedge sys_clk) variant_reset_q <= sys_reset;
  assign variant_reset = variant_reset_q;

`ifndef SYNTHESIS
  // The device starts with the copy at 0 for one cycle, under a reset that is
  // held for many; a simulation that starts its flip-flops at random starts
  // the copy in reset.
  initial variant_reset_q = 1'b1;
`endif

  // The SRAM controller's ready is low in reset and in the turnaround cycle
  // after an accepted request whose direction the next one changes, which
  // depends on the core's own request_write. The turnaround rule is kept here
  // from the image's flip-flops, so the core's request logic does not wait on
  // a round trip through the shell. The reset is left out, because the core
  // requests nothing in reset and resets every register a grant loads. Both sides see the same accepted requests
  // from the same state: the controller leaves reset first and the core
  // requests nothing until a cycle later. When the shell enters reset, a
  // request in the cycle before the core follows it is dropped by the
  // controller and abandoned by the core's reset. The simulation checks that
  // the two readies agree whenever the core requests outside reset.
  logic core_previous_valid;
  logic core_previous_write;

  assign core_sram_request_ready = !(core_previous_valid && sram_request_write != core_previous_write);

  always_ff @(posedge sys_clk)
    if (variant_reset) begin
      core_previous_valid <= 1'b0;
      core_previous_write <= 1'b0;
    end else begin
      core_previous_valid <= sram_request_valid && core_sram_request_ready;
      if (sram_request_valid && core_sram_request_ready) core_previous_write <= sram_request_write;
    end

`ifndef SYNTHESIS
  always_ff @(posedge sys_clk)
    if (!sys_reset && !variant_reset && sram_request_valid &&
        core_sram_request_ready != sram_request_ready)
      $error("SRAM request readiness differs between the image (%0b) and the controller (%0b)",
             core_sram_request_ready, sram_request_ready);
`endif

  pipeline pipeline (
    .stripe_clk            (stripe_clk),
    .stripe_reset          (stripe_reset),
    .stripe_reset_channel  (stripe_reset_channel),
    .stripe_reset_merge    (stripe_reset_merge),
    .sys_clk               (sys_clk),
    .sys_reset             (sys_reset),
    .left_row_available    (left_row_available),
    .left_row_kind         (left_row_kind),
    .left_row_number       (left_row_number),
    .left_row_read_column  (left_row_read_column),
    .left_row_read_pixels  (left_row_read_pixels),
    .left_row_release      (left_row_release),
    .left_side_trained     (left_side_trained),
    .right_row_available   (right_row_available),
    .right_row_kind        (right_row_kind),
    .right_row_number      (right_row_number),
    .right_row_read_column (right_row_read_column),
    .right_row_read_pixels (right_row_read_pixels),
    .right_row_release     (right_row_release),
    .right_side_trained    (right_side_trained),
    .stripe_acquire        (stripe_acquire),
    .threshold             (threshold),
    .hit_level             (hit_level),
    .estimator_settings    (estimator_settings),
    .offset_write          (offset_write),
    .offset_column         (offset_column),
    .offset_value          (offset_value),
    .hot_pixel_write       (hot_pixel_write),
    .hot_pixel_address     (hot_pixel_address),
    .hot_pixel_data        (hot_pixel_data),
    .record_valid          (record_valid),
    .record_data           (record_data),
    .record_marker         (record_marker),
    .record_ready          (record_ready),
    .frame_count_gray      (frame_count_gray),
    .sorted_frames_gray    (sorted_frames_gray)
  );

  // record port register stage
  // The pipeline's own stage sits by the stripe-to-sys FIFO, so a second one
  // by the variant core ends the core's ready, which depends on the word it
  // is offered, at a flip-flop near the core.
  register_slice #(
    .WIDTH (65)
  ) record_slice_core (
    .clk       (sys_clk),
    .reset     (variant_reset),
    .in_valid  (record_valid),
    .in_data   ({record_marker, record_data}),
    .in_ready  (record_ready),
    .out_valid (core_record_valid),
    .out_data  ({core_record_marker, core_record_data}),
    .out_ready (core_record_ready)
  );

  variant_core #(
    .SRAM_READ_LATENCY (SRAM_READ_LATENCY),
    .FRACTION_LINES    (FRACTION_LINES)
  ) variant (
    .sys_clk                     (sys_clk),
    .sys_reset                   (variant_reset),
    .record_valid                (core_record_valid),
    .record_data                 (core_record_data),
    .record_marker               (core_record_marker),
    .record_ready                (core_record_ready),
    .sram_request_valid          (sram_request_valid),
    .sram_request_ready          (core_sram_request_ready),
    .sram_request_write          (sram_request_write),
    .sram_request_address        (sram_request_address),
    .sram_request_data           (sram_request_data),
    .sram_response_valid         (sram_response_valid),
    .sram_response_data          (sram_response_data),
    .packet_valid                (core_packet_valid),
    .packet_data                 (core_packet_data),
    .packet_last                 (core_packet_last),
    .packet_length               (core_packet_length),
    .packet_ready                (core_packet_ready),
    .frame_table_frame           (frame_table_frame),
    .frame_table_timestamp       (frame_table_timestamp),
    .frame_table_scan            (frame_table_scan),
    .variant_register_write      (variant_register_write),
    .variant_register_read       (variant_register_read),
    .variant_register_address    (variant_register_address),
    .variant_register_write_data (variant_register_write_data),
    .variant_register_read_data  (variant_register_read_data),
    .variant_status              (variant_status)
  );

  // packet port register stages
  // Two stages in a row, so one can sit by the variant core and one by the
  // MAC, whose place the shell placement fixes: the core's ready and the
  // MAC's valid each come from a flip-flop near them. The core's ready is not
  // gated by reset, because the core holds packet_valid low in reset, and it
  // comes from a copy of the first stage's spare flag, which the placer can
  // put by the packetizer's many loads of it.
  logic         middle_packet_valid;
  logic [19:0]  middle_packet_word;
  logic         middle_packet_ready;

  register_slice #(
    .WIDTH      (20),
    .READY_COPY (1'b1)
  ) packet_slice_core (
    .clk       (sys_clk),
    .reset     (variant_reset),
    .in_valid  (core_packet_valid),
    .in_data   ({core_packet_last, core_packet_length, core_packet_data}),
    .in_ready  (core_packet_ready),
    .out_valid (middle_packet_valid),
    .out_data  (middle_packet_word),
    .out_ready (middle_packet_ready)
  );

  register_slice #(
    .WIDTH (20)
  ) packet_slice (
    .clk       (sys_clk),
    .reset     (variant_reset),
    .in_valid  (middle_packet_valid),
    .in_data   (middle_packet_word),
    .in_ready  (middle_packet_ready),
    .out_valid (packet_valid),
    .out_data  ({packet_last, packet_length, packet_data}),
    .out_ready (packet_ready)
  );

endmodule
