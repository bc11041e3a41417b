// =============================================================================
// stripe_channel.sv : correction, labeling and pixel walk of one stripe
// =============================================================================

module stripe_channel #(
  parameter int STRIPE      = 0,
  parameter int QUEUE_DEPTH = 64
) (
  input  logic         stripe_clk,
  input  logic         stripe_reset,

  // stripe bus
  input  logic         frame_start,
  input  logic [11:0]  frame_number,
  input  logic         row_start,
  input  logic [9:0]   row_number,
  input  logic         pixel_valid,
  input  logic [6:0]   pixel_column,
  input  logic [9:0]   pixel_value,
  input  logic         frame_end,

  // settings
  input  logic [11:0]  threshold,
  input  logic [11:0]  hit_level,
  input  logic [191:0] estimator_settings,
  input  logic         offset_write,
  input  logic [9:0]   offset_column,
  input  logic [9:0]   offset_value,

  // record port
  output logic         record_valid,
  output logic [63:0]  record_data,

  // fragment port
  output logic         fragment_valid,
  output logic [71:0]  fragment_data,

  // pixel port
  output logic         seam_pixel_valid,
  output logic [47:0]  seam_pixel_data
);

  assign record_valid     = 1'b0;
  assign record_data      = '0;
  assign fragment_valid   = 1'b0;
  assign fragment_data    = '0;
  assign seam_pixel_valid = 1'b0;
  assign seam_pixel_data  = '0;

  logic unused;
  assign unused = ^{stripe_clk, stripe_reset, frame_start, frame_number, row_start,
                    row_number, pixel_valid, pixel_column, pixel_value, frame_end,
                    threshold, hit_level, estimator_settings, offset_write,
                    offset_column, offset_value, 32'(STRIPE), 32'(QUEUE_DEPTH)};

endmodule
