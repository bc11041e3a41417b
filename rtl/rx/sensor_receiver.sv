// =============================================================================
// sensor_receiver.sv : one sensor side, lanes to row buffers
// =============================================================================

module sensor_receiver (
  // pads
  input  logic        pad_clock,
  input  logic [7:0]  pad_lane,

  // reference clock for the gearing start
  input  logic        ref_clk,
  input  logic        ref_reset,

  // receive domain
  output logic        rx_clk,
  input  logic        rx_reset,
  input  logic [55:0] lane_delay,
  input  logic [7:0]  lane_invert,
  output logic        trained,
  output logic [7:0]  lane_locked,
  output logic [15:0] row_error_count,
  output logic [15:0] row_overflow_count,
  output logic [15:0] training_loss_count,

  // stripe domain read port
  input  logic        stripe_clk,
  input  logic        stripe_reset,
  output logic        row_available,
  output logic [1:0]  row_kind,
  output logic [9:0]  row_number,
  input  logic [6:0]  row_read_column,
  output logic [39:0] row_read_pixels,
  input  logic        row_release,
  output logic        side_trained
);

  logic        clock_stop;
  logic        gearing_reset;
  logic [7:0]  delay_load_n;
  logic [7:0]  delay_move;
  logic [7:0]  delay_direction;
  logic [31:0] lane_bits;

  rx_clock_start clock_start (
    .ref_clk       (ref_clk),
    .ref_reset     (ref_reset),
    .rx_reset      (rx_reset),
    .clock_stop    (clock_stop),
    .gearing_reset (gearing_reset)
  );

  rx_io io (
    .pad_clock       (pad_clock),
    .pad_lane        (pad_lane),
    .clock_stop      (clock_stop),
    .gearing_reset   (gearing_reset),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .rx_clk          (rx_clk),
    .lane_bits       (lane_bits)
  );

  receiver_core core (
    .rx_clk              (rx_clk),
    .rx_reset            (rx_reset),
    .lane_bits           (lane_bits),
    .lane_delay          (lane_delay),
    .lane_invert         (lane_invert),
    .delay_load_n        (delay_load_n),
    .delay_move          (delay_move),
    .delay_direction     (delay_direction),
    .trained             (trained),
    .lane_locked         (lane_locked),
    .row_error_count     (row_error_count),
    .row_overflow_count  (row_overflow_count),
    .training_loss_count (training_loss_count),
    .stripe_clk          (stripe_clk),
    .stripe_reset        (stripe_reset),
    .row_available       (row_available),
    .row_kind            (row_kind),
    .row_number          (row_number),
    .row_read_column     (row_read_column),
    .row_read_pixels     (row_read_pixels),
    .row_release         (row_release),
    .side_trained        (side_trained)
  );

endmodule
