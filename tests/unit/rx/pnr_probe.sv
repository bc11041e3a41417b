// =============================================================================
// pnr_probe.sv : one receiver with its pads, for place and route
// =============================================================================

module pnr_probe (
  input  logic       pad_clock,
  input  logic [7:0] pad_lane,
  input  logic       ref_clk,
  input  logic       stripe_clk,
  input  logic       reset_pin,
  output logic       result
);

  logic        rx_clk;
  logic        trained;
  logic [7:0]  lane_locked;
  logic [15:0] row_error_count;
  logic [15:0] row_overflow_count;
  logic [15:0] training_loss_count;
  logic        row_available;
  logic [1:0]  row_kind;
  logic [9:0]  row_number;
  logic [6:0]  row_read_column;
  logic [39:0] row_read_pixels;
  logic        row_release;
  logic        side_trained;

  sensor_receiver receiver (
    .pad_clock           (pad_clock),
    .pad_lane            (pad_lane),
    .ref_clk             (ref_clk),
    .ref_reset           (reset_pin),
    .rx_clk              (rx_clk),
    .rx_reset            (reset_pin),
    .lane_delay          (56'd0),
    .lane_invert         (8'd0),
    .trained             (trained),
    .lane_locked         (lane_locked),
    .row_error_count     (row_error_count),
    .row_overflow_count  (row_overflow_count),
    .training_loss_count (training_loss_count),
    .stripe_clk          (stripe_clk),
    .stripe_reset        (reset_pin),
    .row_available       (row_available),
    .row_kind            (row_kind),
    .row_number          (row_number),
    .row_read_column     (row_read_column),
    .row_read_pixels     (row_read_pixels),
    .row_release         (row_release),
    .side_trained        (side_trained)
  );

  // keep every output alive
  logic status_parity;
  logic read_parity;

  always_ff @(posedge rx_clk)
    status_parity <= ^{trained, lane_locked, row_error_count, row_overflow_count, training_loss_count};

  always_ff @(posedge stripe_clk) begin
    row_read_column <= row_read_column + 7'd1;
    row_release     <= row_available && row_read_column == 7'd0;
    read_parity     <= ^{row_read_pixels, row_kind, row_number, side_trained, status_parity};
  end

  assign result = read_parity;

endmodule
