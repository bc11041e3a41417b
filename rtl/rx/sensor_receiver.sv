// =============================================================================
// sensor_receiver.sv : one sensor side, lanes to row buffers
// =============================================================================

module sensor_receiver (
  // pads
  input  logic        pad_clock,
  input  logic [7:0]  pad_lane,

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

  assign rx_clk              = pad_clock;
  assign trained             = 1'b0;
  assign lane_locked         = '0;
  assign row_error_count     = '0;
  assign row_overflow_count  = '0;
  assign training_loss_count = '0;
  assign row_available       = 1'b0;
  assign row_kind            = '0;
  assign row_number          = '0;
  assign row_read_pixels     = '0;
  assign side_trained        = 1'b0;

  logic unused;
  assign unused = ^{pad_lane, rx_reset, lane_delay, lane_invert, stripe_clk,
                    stripe_reset, row_read_column, row_release};

endmodule
