// =============================================================================
// pipeline.sv : pipeline partition between shell and variant core
// =============================================================================

module pipeline (
  input  logic         stripe_clk,
  input  logic         stripe_reset,
  input  logic         sys_clk,
  input  logic         sys_reset,

  // left row buffers
  input  logic         left_row_available,
  input  logic [1:0]   left_row_kind,
  input  logic [9:0]   left_row_number,
  output logic [6:0]   left_row_read_column,
  input  logic [39:0]  left_row_read_pixels,
  output logic         left_row_release,
  input  logic         left_side_trained,

  // right row buffers
  input  logic         right_row_available,
  input  logic [1:0]   right_row_kind,
  input  logic [9:0]   right_row_number,
  output logic [6:0]   right_row_read_column,
  input  logic [39:0]  right_row_read_pixels,
  output logic         right_row_release,
  input  logic         right_side_trained,

  // stripe settings
  input  logic [11:0]  threshold,
  input  logic [11:0]  hit_level,
  input  logic [191:0] estimator_settings,
  input  logic         offset_write,
  input  logic [9:0]   offset_column,
  input  logic [9:0]   offset_value,

  // records to the variant core, sys_clk
  output logic         record_valid,
  output logic [63:0]  record_data,
  input  logic         record_ready,

  // status, stripe_clk registers in Gray code
  output logic [31:0]  frame_count_gray,
  output logic [31:0]  sorted_frames_gray
);

  assign left_row_read_column  = '0;
  assign left_row_release      = 1'b0;
  assign right_row_read_column = '0;
  assign right_row_release     = 1'b0;
  assign record_valid          = 1'b0;
  assign record_data           = '0;
  assign frame_count_gray      = '0;
  assign sorted_frames_gray    = '0;

  logic unused;
  assign unused = ^{stripe_clk, stripe_reset, sys_clk, sys_reset,
                    left_row_available, left_row_kind, left_row_number,
                    left_row_read_pixels, left_side_trained,
                    right_row_available, right_row_kind, right_row_number,
                    right_row_read_pixels, right_side_trained,
                    threshold, hit_level, estimator_settings, offset_write,
                    offset_column, offset_value, record_ready};

endmodule
