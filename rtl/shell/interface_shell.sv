// =============================================================================
// interface_shell.sv : locked shell, receivers, SRAM, MAC, control
// =============================================================================

module interface_shell #(
  parameter logic [31:0] BUILD_VERSION  = 32'h0000_0001,
  parameter int          POWER_UP_BITS  = 18,
  parameter int          STABLE_WINDOWS = 100
) (
  // clocks from the top level
  input  logic         ref_clk,
  input  logic         sys_clk,
  input  logic         stripe_clk,
  input  logic         sys_pll_locked,
  input  logic         stripe_pll_locked,

  // domain resets for the other partitions
  output logic         sys_reset,
  output logic         stripe_reset,
  output logic [7:0]   stripe_reset_channel,
  output logic         stripe_reset_merge,

  // sensor pads, LVDS positive pins
  input  logic         left_sensor_clock,
  input  logic [7:0]   left_sensor_lane,
  input  logic         right_sensor_clock,
  input  logic [7:0]   right_sensor_lane,

  // SRAM pads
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

  // RGMII pads
  input  logic         rgmii_rx_clk,
  input  logic [3:0]   rgmii_rxd,
  input  logic         rgmii_rx_ctl,
  output logic         rgmii_txc,
  output logic [3:0]   rgmii_txd,
  output logic         rgmii_tx_ctl,
  output logic         phy_reset_n,

  // scan sync and indicators
  input  logic         scan_pixel,
  input  logic         scan_line,
  input  logic         scan_frame,
  output logic [1:0]   led,

  // sensor control pads
  output logic         sensor_spi_clock,
  output logic         sensor_spi_select_n,
  output logic         sensor_spi_mosi,
  input  logic         sensor_spi_miso,
  output logic         sensor_reset_n,
  output logic         sensor_trigger,
  input  logic         sensor_protection,

  // configuration flash, the clock goes to USRMCLK
  output logic         flash_clock,
  output logic         flash_select_n,
  output logic         flash_mosi,
  input  logic         flash_miso,
  output logic         reconfigure,

  // pipeline, stripe_clk
  output logic         left_row_available,
  output logic [1:0]   left_row_kind,
  output logic [9:0]   left_row_number,
  input  logic [6:0]   left_row_read_column,
  output logic [39:0]  left_row_read_pixels,
  input  logic         left_row_release,
  output logic         left_side_trained,
  output logic         right_row_available,
  output logic [1:0]   right_row_kind,
  output logic [9:0]   right_row_number,
  input  logic [6:0]   right_row_read_column,
  output logic [39:0]  right_row_read_pixels,
  input  logic         right_row_release,
  output logic         right_side_trained,
  output logic         stripe_acquire,
  output logic [11:0]  threshold,
  output logic [11:0]  hit_level,
  output logic [191:0] estimator_settings,
  output logic         offset_write,
  output logic [9:0]   offset_column,
  output logic [9:0]   offset_value,
  output logic         hot_pixel_write,
  output logic [10:0]  hot_pixel_address,
  output logic [17:0]  hot_pixel_data,
  input  logic [31:0]  frame_count_gray,

  // variant core, sys_clk
  input  logic         sram_request_valid,
  output logic         sram_request_ready,
  input  logic         sram_request_write,
  input  logic [20:0]  sram_request_address,
  input  logic [35:0]  sram_request_data,
  output logic         sram_response_valid,
  output logic [35:0]  sram_response_data,
  input  logic         packet_valid,
  input  logic [7:0]   packet_data,
  input  logic         packet_last,
  input  logic [10:0]  packet_length,
  output logic         packet_ready,
  input  logic [11:0]  frame_table_frame,
  output logic [47:0]  frame_table_timestamp,
  output logic [15:0]  frame_table_scan,
  output logic         variant_register_write,
  output logic         variant_register_read,
  output logic [5:0]   variant_register_address,
  output logic [31:0]  variant_register_write_data,
  input  logic [31:0]  variant_register_read_data,
  input  logic [31:0]  variant_status
);

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic        ref_reset;
  logic        rx_left_clk;
  logic        rx_right_clk;
  logic        rx_left_reset;
  logic        rx_right_reset;
  logic        rgmii_rx_reset;
  logic        sys_reset_mac;
  logic        sys_reset_sram;
  logic        stripe_reset_request;
  logic        stripe_reset_shell;
  logic        left_reset_request;
  logic        right_reset_request;
  logic        acquire;
  logic        left_clock_present;
  logic        right_clock_present;
  logic        rgmii_clock_present;
  logic [31:0] frame_count;
  logic        flash_register_write;
  logic        flash_register_read;
  logic [2:0]  flash_register_address;
  logic [31:0] flash_register_write_data;
  logic [31:0] flash_register_read_data;

  control #(
    .POWER_UP_BITS  (POWER_UP_BITS),
    .STABLE_WINDOWS (STABLE_WINDOWS)
  ) control (
    .ref_clk                   (ref_clk),
    .sys_pll_locked            (sys_pll_locked),
    .stripe_pll_locked         (stripe_pll_locked),
    .sys_clk                   (sys_clk),
    .stripe_clk                (stripe_clk),
    .rx_left_clk               (rx_left_clk),
    .rx_right_clk              (rx_right_clk),
    .rgmii_rx_clk              (rgmii_rx_clk),
    .ref_reset                 (ref_reset),
    .sys_reset                 (sys_reset),
    .sys_reset_mac             (sys_reset_mac),
    .sys_reset_sram            (sys_reset_sram),
    .stripe_reset              (stripe_reset),
    .stripe_reset_channel      (stripe_reset_channel),
    .stripe_reset_merge        (stripe_reset_merge),
    .stripe_reset_shell        (stripe_reset_shell),
    .rx_left_reset             (rx_left_reset),
    .rx_right_reset            (rx_right_reset),
    .rgmii_rx_reset            (rgmii_rx_reset),
    .stripe_reset_request      (stripe_reset_request),
    .left_reset_request        (left_reset_request),
    .right_reset_request       (right_reset_request),
    .acquire                   (acquire),
    .left_clock_present        (left_clock_present),
    .right_clock_present       (right_clock_present),
    .rgmii_clock_present       (rgmii_clock_present),
    .frame_count_gray          (frame_count_gray),
    .frame_count               (frame_count),
    .frame_table_frame         (frame_table_frame),
    .frame_table_timestamp     (frame_table_timestamp),
    .frame_table_scan          (frame_table_scan),
    .flash_register_write      (flash_register_write),
    .flash_register_read       (flash_register_read),
    .flash_register_address    (flash_register_address),
    .flash_register_write_data (flash_register_write_data),
    .flash_register_read_data  (flash_register_read_data),
    .scan_pixel                (scan_pixel),
    .scan_line                 (scan_line),
    .scan_frame                (scan_frame),
    .flash_clock               (flash_clock),
    .flash_select_n            (flash_select_n),
    .flash_mosi                (flash_mosi),
    .flash_miso                (flash_miso),
    .reconfigure               (reconfigure),
    .sensor_spi_clock          (sensor_spi_clock),
    .sensor_spi_select_n       (sensor_spi_select_n),
    .sensor_spi_mosi           (sensor_spi_mosi),
    .sensor_spi_miso           (sensor_spi_miso),
    .sensor_reset_n            (sensor_reset_n),
    .sensor_trigger            (sensor_trigger),
    .sensor_protection         (sensor_protection),
    .phy_reset_n               (phy_reset_n),
    .led                       (led)
  );

  // ---------------------------------------------------------------------------
  // Sensor receivers
  // ---------------------------------------------------------------------------

  logic [55:0] left_lane_delay;
  logic [7:0]  left_lane_invert;
  logic        left_trained;
  logic [7:0]  left_lane_locked;
  logic [15:0] left_row_error_count;
  logic [15:0] left_row_overflow_count;
  logic [15:0] left_training_loss_count;
  logic [55:0] right_lane_delay;
  logic [7:0]  right_lane_invert;
  logic        right_trained;
  logic [7:0]  right_lane_locked;
  logic [15:0] right_row_error_count;
  logic [15:0] right_row_overflow_count;
  logic [15:0] right_training_loss_count;

  sensor_receiver left_receiver (
    .pad_clock           (left_sensor_clock),
    .pad_lane            (left_sensor_lane),
    .ref_clk             (ref_clk),
    .ref_reset           (ref_reset),
    .rx_clk              (rx_left_clk),
    .rx_reset            (rx_left_reset),
    .lane_delay          (left_lane_delay),
    .lane_invert         (left_lane_invert),
    .trained             (left_trained),
    .lane_locked         (left_lane_locked),
    .row_error_count     (left_row_error_count),
    .row_overflow_count  (left_row_overflow_count),
    .training_loss_count (left_training_loss_count),
    .stripe_clk          (stripe_clk),
    .stripe_reset        (stripe_reset_shell),
    .row_available       (left_row_available),
    .row_kind            (left_row_kind),
    .row_number          (left_row_number),
    .row_read_column     (left_row_read_column),
    .row_read_pixels     (left_row_read_pixels),
    .row_release         (left_row_release),
    .side_trained        (left_side_trained)
  );

  sensor_receiver right_receiver (
    .pad_clock           (right_sensor_clock),
    .pad_lane            (right_sensor_lane),
    .ref_clk             (ref_clk),
    .ref_reset           (ref_reset),
    .rx_clk              (rx_right_clk),
    .rx_reset            (rx_right_reset),
    .lane_delay          (right_lane_delay),
    .lane_invert         (right_lane_invert),
    .trained             (right_trained),
    .lane_locked         (right_lane_locked),
    .row_error_count     (right_row_error_count),
    .row_overflow_count  (right_row_overflow_count),
    .training_loss_count (right_training_loss_count),
    .stripe_clk          (stripe_clk),
    .stripe_reset        (stripe_reset_shell),
    .row_available       (right_row_available),
    .row_kind            (right_row_kind),
    .row_number          (right_row_number),
    .row_read_column     (right_row_read_column),
    .row_read_pixels     (right_row_read_pixels),
    .row_release         (right_row_release),
    .side_trained        (right_side_trained)
  );

  // ---------------------------------------------------------------------------
  // SRAM controller
  // ---------------------------------------------------------------------------

  sram_controller sram (
    .sys_clk              (sys_clk),
    .sys_reset            (sys_reset_sram),
    .request_valid        (sram_request_valid),
    .request_ready        (sram_request_ready),
    .request_write        (sram_request_write),
    .request_address      (sram_request_address),
    .request_data         (sram_request_data),
    .response_valid       (sram_response_valid),
    .response_data        (sram_response_data),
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

  // ---------------------------------------------------------------------------
  // MAC, register file and settings
  // ---------------------------------------------------------------------------

  logic        unused_shell;

  assign unused_shell = rgmii_clock_present;

  mac_shell #(
    .BUILD_VERSION (BUILD_VERSION)
  ) mac (
    .sys_clk                     (sys_clk),
    .sys_reset                   (sys_reset_mac),
    .rgmii_rx_clk                (rgmii_rx_clk),
    .rgmii_rx_reset              (rgmii_rx_reset),
    .stripe_clk                  (stripe_clk),
    .stripe_reset                (stripe_reset_shell),
    .rx_left_clk                 (rx_left_clk),
    .rx_left_reset               (rx_left_reset),
    .rx_right_clk                (rx_right_clk),
    .rx_right_reset              (rx_right_reset),
    .rgmii_txc                   (rgmii_txc),
    .rgmii_txd                   (rgmii_txd),
    .rgmii_tx_ctl                (rgmii_tx_ctl),
    .rgmii_rxd                   (rgmii_rxd),
    .rgmii_rx_ctl                (rgmii_rx_ctl),
    .packet_valid                (packet_valid),
    .packet_data                 (packet_data),
    .packet_last                 (packet_last),
    .packet_length               (packet_length),
    .packet_ready                (packet_ready),
    .variant_register_write      (variant_register_write),
    .variant_register_read       (variant_register_read),
    .variant_register_address    (variant_register_address),
    .variant_register_write_data (variant_register_write_data),
    .variant_register_read_data  (variant_register_read_data),
    .variant_status              (variant_status),
    .flash_register_write        (flash_register_write),
    .flash_register_read         (flash_register_read),
    .flash_register_address      (flash_register_address),
    .flash_register_write_data   (flash_register_write_data),
    .flash_register_read_data    (flash_register_read_data),
    .acquire                     (acquire),
    .stripe_reset_request        (stripe_reset_request),
    .left_reset_request          (left_reset_request),
    .right_reset_request         (right_reset_request),
    .left_clock_present          (left_clock_present),
    .right_clock_present         (right_clock_present),
    .frame_count                 (frame_count),
    .left_trained                (left_trained),
    .left_lane_locked            (left_lane_locked),
    .left_row_error_count        (left_row_error_count),
    .left_row_overflow_count     (left_row_overflow_count),
    .left_training_loss_count    (left_training_loss_count),
    .right_trained               (right_trained),
    .right_lane_locked           (right_lane_locked),
    .right_row_error_count       (right_row_error_count),
    .right_row_overflow_count    (right_row_overflow_count),
    .right_training_loss_count   (right_training_loss_count),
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
    .left_lane_delay             (left_lane_delay),
    .left_lane_invert            (left_lane_invert),
    .right_lane_delay            (right_lane_delay),
    .right_lane_invert           (right_lane_invert)
  );

endmodule
