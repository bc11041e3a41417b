// =============================================================================
// tb_four_state.sv : unknown control outputs of mac_shell after reset
// =============================================================================
`timescale 1ps / 1ps

module tb_four_state;

  logic sys_clk = 0, rgmii_rx_clk = 0, stripe_clk = 0, rx_left_clk = 0, rx_right_clk = 0;
  logic sys_reset = 1, rgmii_rx_reset = 1, stripe_reset = 1, rx_left_reset = 1, rx_right_reset = 1;

  always #4000 sys_clk      = ~sys_clk;
  always #4002 rgmii_rx_clk = ~rgmii_rx_clk;
  always #5556 stripe_clk   = ~stripe_clk;
  always #5000 rx_left_clk  = ~rx_left_clk;
  always #4995 rx_right_clk = ~rx_right_clk;

  // pins and ports
  logic         rgmii_txc, rgmii_tx_ctl;
  logic [3:0]   rgmii_txd;
  logic         packet_ready, variant_register_write, variant_register_read;
  logic [5:0]   variant_register_address;
  logic [31:0]  variant_register_write_data;
  logic         flash_register_write, flash_register_read;
  logic [2:0]   flash_register_address;
  logic [31:0]  flash_register_write_data;
  logic         acquire, stripe_reset_request, left_reset_request, right_reset_request;
  logic         stripe_acquire, offset_write, hot_pixel_write;
  logic [11:0]  threshold, hit_level;
  logic [191:0] estimator_settings;
  logic [9:0]   offset_column, offset_value;
  logic [10:0]  hot_pixel_address;
  logic [17:0]  hot_pixel_data;
  logic [55:0]  left_lane_delay, right_lane_delay;
  logic [7:0]   left_lane_invert, right_lane_invert;

  mac_shell dut (
    .sys_clk (sys_clk), .sys_reset (sys_reset),
    .rgmii_rx_clk (rgmii_rx_clk), .rgmii_rx_reset (rgmii_rx_reset),
    .stripe_clk (stripe_clk), .stripe_reset (stripe_reset),
    .rx_left_clk (rx_left_clk), .rx_left_reset (rx_left_reset),
    .rx_right_clk (rx_right_clk), .rx_right_reset (rx_right_reset),
    .rgmii_txc (rgmii_txc), .rgmii_txd (rgmii_txd), .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_rxd (4'h0), .rgmii_rx_ctl (1'b0),
    .packet_valid (1'b0), .packet_data (8'h00), .packet_last (1'b0), .packet_length (11'd0),
    .packet_ready (packet_ready),
    .variant_register_write (variant_register_write), .variant_register_read (variant_register_read),
    .variant_register_address (variant_register_address),
    .variant_register_write_data (variant_register_write_data),
    .variant_register_read_data (32'd0), .variant_status (32'd0),
    .flash_register_write (flash_register_write), .flash_register_read (flash_register_read),
    .flash_register_address (flash_register_address),
    .flash_register_write_data (flash_register_write_data), .flash_register_read_data (32'd0),
    .acquire (acquire), .stripe_reset_request (stripe_reset_request),
    .left_reset_request (left_reset_request), .right_reset_request (right_reset_request),
    .left_clock_present (1'b1), .right_clock_present (1'b1), .frame_count (32'd0),
    .left_trained (1'b0), .left_lane_locked (8'd0), .left_row_error_count (16'd0),
    .left_row_overflow_count (16'd0), .left_training_loss_count (16'd0),
    .right_trained (1'b0), .right_lane_locked (8'd0), .right_row_error_count (16'd0),
    .right_row_overflow_count (16'd0), .right_training_loss_count (16'd0),
    .stripe_acquire (stripe_acquire), .threshold (threshold), .hit_level (hit_level),
    .estimator_settings (estimator_settings), .offset_write (offset_write),
    .offset_column (offset_column), .offset_value (offset_value),
    .hot_pixel_write (hot_pixel_write), .hot_pixel_address (hot_pixel_address),
    .hot_pixel_data (hot_pixel_data),
    .left_lane_delay (left_lane_delay), .left_lane_invert (left_lane_invert),
    .right_lane_delay (right_lane_delay), .right_lane_invert (right_lane_invert)
  );

  // checks from the first cycle after the resets
  int checked = 0;
  int unknown = 0;
  logic released = 0;

  // Each output is tested on its own, because $isunknown on a concatenation
  // of ports reported unknowns that no single port showed in Icarus 13.
  always @(posedge sys_clk)
    if (released) begin
      checked++;
      if ($isunknown(rgmii_tx_ctl) || $isunknown(rgmii_txd) || $isunknown(packet_ready) ||
          $isunknown(variant_register_write) || $isunknown(variant_register_read) ||
          $isunknown(flash_register_write) || $isunknown(flash_register_read) ||
          $isunknown(acquire) || $isunknown(stripe_reset_request) ||
          $isunknown(left_reset_request) || $isunknown(right_reset_request)) begin
        unknown++;
        if (unknown < 5) $display("unknown sys_clk output at %0t", $time);
      end
    end

  always @(posedge stripe_clk)
    if (released && ($isunknown(stripe_acquire) || $isunknown(offset_write) ||
                     $isunknown(hot_pixel_write) || $isunknown(threshold) ||
                     $isunknown(hit_level) || $isunknown(estimator_settings))) begin
      unknown++;
      if (unknown < 5) $display("unknown stripe_clk output at %0t", $time);
    end

  always @(posedge rx_left_clk)
    if (released && ($isunknown(left_lane_delay) || $isunknown(left_lane_invert) ||
                     $isunknown(right_lane_delay) || $isunknown(right_lane_invert))) begin
      unknown++;
      if (unknown < 5) $display("unknown receive output at %0t", $time);
    end

  initial begin
    repeat (20) @(posedge sys_clk);
    sys_reset = 0;
    rgmii_rx_reset = 0;
    @(posedge stripe_clk) stripe_reset = 0;
    @(posedge rx_left_clk) rx_left_reset = 0;
    @(posedge rx_right_clk) rx_right_reset = 0;
    @(posedge sys_clk) released = 1;
    repeat (3000) @(posedge sys_clk);
    $display("four-state: %0d sys_clk cycles checked, %0d unknown", checked, unknown);
    if (unknown == 0 && checked > 0) $display("1 passed, 0 failed");
    else                             $display("0 passed, 1 failed");
    $finish;
  end

endmodule
