// =============================================================================
// control.sv : resets, clock monitors, timestamps, frame table, flash
// =============================================================================

module control #(
  parameter int POWER_UP_BITS  = 18,
  parameter int STABLE_WINDOWS = 100
) (
  // reference clock and PLL status
  input  logic         ref_clk,
  input  logic         sys_pll_locked,
  input  logic         stripe_pll_locked,

  // clocks
  input  logic         sys_clk,
  input  logic         stripe_clk,
  input  logic         rx_left_clk,
  input  logic         rx_right_clk,
  input  logic         rgmii_rx_clk,

  // domain resets
  output logic         ref_reset,
  output logic         sys_reset,
  output logic         sys_reset_mac,
  output logic         sys_reset_sram,
  output logic         stripe_reset,
  output logic [7:0]   stripe_reset_channel,
  output logic         stripe_reset_merge,
  output logic         stripe_reset_shell,
  output logic         rx_left_reset,
  output logic         rx_right_reset,
  output logic         rgmii_rx_reset,

  // reset requests and acquisition, sys_clk
  input  logic         stripe_reset_request,
  input  logic         left_reset_request,
  input  logic         right_reset_request,
  input  logic         acquire,

  // clock monitors, ref_clk
  output logic         left_clock_present,
  output logic         right_clock_present,
  output logic         rgmii_clock_present,

  // frame counter, Gray register in stripe_clk
  input  logic [31:0]  frame_count_gray,

  // frame count and frame table, sys_clk
  output logic [31:0]  frame_count,
  input  logic [11:0]  frame_table_frame,
  output logic [47:0]  frame_table_timestamp,
  output logic [15:0]  frame_table_scan,

  // flash register window, sys_clk
  input  logic         flash_register_write,
  input  logic         flash_register_read,
  input  logic [2:0]   flash_register_address,
  input  logic [31:0]  flash_register_write_data,
  output logic [31:0]  flash_register_read_data,

  // scan sync pads
  input  logic         scan_pixel,
  input  logic         scan_line,
  input  logic         scan_frame,

  // configuration flash, clock through USRMCLK
  output logic         flash_clock,
  output logic         flash_select_n,
  output logic         flash_mosi,
  input  logic         flash_miso,
  output logic         reconfigure,

  // sensor control pads
  output logic         sensor_spi_clock,
  output logic         sensor_spi_select_n,
  output logic         sensor_spi_mosi,
  input  logic         sensor_spi_miso,
  output logic         sensor_reset_n,
  output logic         sensor_trigger,
  input  logic         sensor_protection,

  // PHY and indicators
  output logic         phy_reset_n,
  output logic [1:0]   led
);

  // ---------------------------------------------------------------------------
  // Reference domain and power-up timer
  // ---------------------------------------------------------------------------

  localparam int HEARTBEAT_BITS = POWER_UP_BITS > 24 ? POWER_UP_BITS : 24;

  logic                      plls_unlocked;
  logic [HEARTBEAT_BITS-1:0] heartbeat;
  logic                      power_up_done;

  assign plls_unlocked = !(sys_pll_locked && stripe_pll_locked);

  logic ref_hold;

  reset_sync ref_reset_sync (
    .clk       (ref_clk),
    .reset_in  (plls_unlocked),
    .reset_out (ref_hold)
  );

  // Receivers get their own copy, which they may use as an asynchronous reset.
  reset_sync receiver_ref_reset_sync (
    .clk       (ref_clk),
    .reset_in  (plls_unlocked),
    .reset_out (ref_reset)
  );

  // The PHY and the sensor see their own reset pins low for the whole timer,
  // about 10 ms at 25 MHz. The timer is the low end of the LED heartbeat,
  // which starts from zero with it.
  always_ff @(posedge ref_clk)
    if (ref_hold) heartbeat <= '0;
    else          heartbeat <= heartbeat + 1'b1;

  always_ff @(posedge ref_clk)
    if (ref_hold)            power_up_done <= 1'b0;
    else if (!power_up_done) power_up_done <= &heartbeat[POWER_UP_BITS-1:0];

  // ---------------------------------------------------------------------------
  // Clock monitors
  // ---------------------------------------------------------------------------

  clock_monitor #(
    .EXPECTED_EDGES (128),
    .TOLERANCE      (16),
    .STABLE_WINDOWS (STABLE_WINDOWS)
  ) left_monitor (
    .monitored_clk    (rx_left_clk),
    .power_on_request (plls_unlocked),
    .ref_clk          (ref_clk),
    .ref_reset        (ref_hold),
    .present          (left_clock_present)
  );

  clock_monitor #(
    .EXPECTED_EDGES (128),
    .TOLERANCE      (16),
    .STABLE_WINDOWS (STABLE_WINDOWS)
  ) right_monitor (
    .monitored_clk    (rx_right_clk),
    .power_on_request (plls_unlocked),
    .ref_clk          (ref_clk),
    .ref_reset        (ref_hold),
    .present          (right_clock_present)
  );

  clock_monitor #(
    .EXPECTED_EDGES (160),
    .TOLERANCE      (20),
    .STABLE_WINDOWS (STABLE_WINDOWS)
  ) rgmii_monitor (
    .monitored_clk    (rgmii_rx_clk),
    .power_on_request (plls_unlocked),
    .ref_clk          (ref_clk),
    .ref_reset        (ref_hold),
    .present          (rgmii_clock_present)
  );

  // ---------------------------------------------------------------------------
  // Domain resets
  // ---------------------------------------------------------------------------

  // Every request is a register output, so the OR feeding each synchronizer
  // cannot pulse high on its own.
  logic sys_reset_request;
  logic stripe_reset_hold;
  logic left_reset_hold;
  logic right_reset_hold;
  logic rgmii_reset_hold;

  assign sys_reset_request = ref_hold || !power_up_done;
  assign stripe_reset_hold = sys_reset_request || stripe_reset_request;
  assign left_reset_hold   = sys_reset_request || !left_clock_present  || left_reset_request;
  assign right_reset_hold  = sys_reset_request || !right_clock_present || right_reset_request;
  assign rgmii_reset_hold  = sys_reset_request || !rgmii_clock_present;

  // sys_reset has about 1,560 loads across the die, so its last stage is
  // repeated for the pipeline and variant core (sys_reset), the MAC, the
  // SRAM controller and this unit. All four release on the same edge.
  logic sys_reset_local;

  reset_sync_copies #(
    .COPIES (4)
  ) sys_reset_sync (
    .clk       (sys_clk),
    .reset_in  (sys_reset_request),
    .reset_out ({sys_reset_local, sys_reset_sram, sys_reset_mac, sys_reset})
  );

  // stripe_reset reaches every stage of the stripe pipeline, so its last
  // stage is repeated in the same way: one copy for each stripe channel
  // (stripe_reset_channel), one for the merge unit and the seam estimator
  // (stripe_reset_merge), one for the rest of the pipeline (stripe_reset),
  // one for the shell's receivers and MAC (stripe_reset_shell) and one for
  // this unit. All twelve release on the same edge.
  logic stripe_reset_local;

  reset_sync_copies #(
    .COPIES (12)
  ) stripe_reset_sync (
    .clk       (stripe_clk),
    .reset_in  (stripe_reset_hold),
    .reset_out ({stripe_reset_local, stripe_reset_shell, stripe_reset_merge,
                  stripe_reset_channel, stripe_reset})
  );

  reset_sync left_reset_sync (
    .clk       (rx_left_clk),
    .reset_in  (left_reset_hold),
    .reset_out (rx_left_reset)
  );

  reset_sync right_reset_sync (
    .clk       (rx_right_clk),
    .reset_in  (right_reset_hold),
    .reset_out (rx_right_reset)
  );

  reset_sync rgmii_reset_sync (
    .clk       (rgmii_rx_clk),
    .reset_in  (rgmii_reset_hold),
    .reset_out (rgmii_rx_reset)
  );

  // ---------------------------------------------------------------------------
  // Timestamp, scan position and frame table
  // ---------------------------------------------------------------------------

  logic [47:0] timestamp;
  logic [15:0] scan_position;
  logic [15:0] scan_lines;

  always_ff @(posedge sys_clk)
    if (sys_reset_local) timestamp <= '0;
    else           timestamp <= timestamp + 48'd1;

  scan_sync scan (
    .sys_clk       (sys_clk),
    .sys_reset     (sys_reset_local),
    .scan_pixel    (scan_pixel),
    .scan_line     (scan_line),
    .scan_frame    (scan_frame),
    .scan_position (scan_position),
    .scan_lines    (scan_lines)
  );

  frame_table table_of_frames (
    .sys_clk               (sys_clk),
    .sys_reset             (sys_reset_local),
    .stripe_clk            (stripe_clk),
    .stripe_reset          (stripe_reset_local),
    .frame_count_gray      (frame_count_gray),
    .frame_count           (frame_count),
    .timestamp             (timestamp),
    .scan_position         (scan_position),
    .frame_table_frame     (frame_table_frame),
    .frame_table_timestamp (frame_table_timestamp),
    .frame_table_scan      (frame_table_scan)
  );

  // ---------------------------------------------------------------------------
  // Flash and sensor SPI
  // ---------------------------------------------------------------------------

  logic protection;

  sync_2ff protection_sync (
    .clk      (sys_clk),
    .reset    (sys_reset_local),
    .data_in  (sensor_protection),
    .data_out (protection)
  );

  flash_controller flash (
    .sys_clk             (sys_clk),
    .sys_reset           (sys_reset_local),
    .register_write      (flash_register_write),
    .register_read       (flash_register_read),
    .register_address    (flash_register_address),
    .register_write_data (flash_register_write_data),
    .register_read_data  (flash_register_read_data),
    .scan_position       (scan_position),
    .scan_lines          (scan_lines),
    .protection          (protection),
    .flash_clock         (flash_clock),
    .flash_select_n      (flash_select_n),
    .flash_mosi          (flash_mosi),
    .flash_miso          (flash_miso),
    .sensor_spi_clock    (sensor_spi_clock),
    .sensor_spi_select_n (sensor_spi_select_n),
    .sensor_spi_mosi     (sensor_spi_mosi),
    .sensor_spi_miso     (sensor_spi_miso),
    .reconfigure         (reconfigure)
  );

  // ---------------------------------------------------------------------------
  // Sensor, PHY and indicator lines
  // ---------------------------------------------------------------------------

  always_ff @(posedge ref_clk) begin
    phy_reset_n    <= power_up_done;
    sensor_reset_n <= power_up_done;
    led[0]         <= heartbeat[23] && power_up_done;
    led[1]         <= left_clock_present && right_clock_present;
  end

  always_ff @(posedge sys_clk)
    if (sys_reset_local) sensor_trigger <= 1'b0;
    else           sensor_trigger <= acquire;

endmodule
