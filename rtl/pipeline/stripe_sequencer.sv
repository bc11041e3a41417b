// =============================================================================
// stripe_sequencer.sv : frame pairing and stripe bus
// =============================================================================

module stripe_sequencer (
  input  logic        stripe_clk,
  input  logic        stripe_reset,

  // left row buffers
  input  logic        left_row_available,
  input  logic [1:0]  left_row_kind,
  input  logic [9:0]  left_row_number,
  output logic [6:0]  left_row_read_column,
  input  logic [39:0] left_row_read_pixels,
  output logic        left_row_release,
  input  logic        left_side_trained,

  // right row buffers
  input  logic        right_row_available,
  input  logic [1:0]  right_row_kind,
  input  logic [9:0]  right_row_number,
  output logic [6:0]  right_row_read_column,
  input  logic [39:0] right_row_read_pixels,
  output logic        right_row_release,
  input  logic        right_side_trained,

  // stripe bus
  output logic        frame_start,
  output logic [31:0] frame_number,
  output logic        row_start,
  output logic [9:0]  row_number,
  output logic        pixel_valid,
  output logic [6:0]  pixel_column,
  output logic [79:0] pixel_value,
  output logic        frame_end,
  output logic [3:0]  frame_flags,
  output logic [9:0]  first_lost_row,

  // status
  output logic [31:0] frame_count
);

  assign left_row_read_column  = '0;
  assign left_row_release      = 1'b0;
  assign right_row_read_column = '0;
  assign right_row_release     = 1'b0;
  assign frame_start           = 1'b0;
  assign frame_number          = '0;
  assign row_start             = 1'b0;
  assign row_number            = '0;
  assign pixel_valid           = 1'b0;
  assign pixel_column          = '0;
  assign pixel_value           = '0;
  assign frame_end             = 1'b0;
  assign frame_flags           = '0;
  assign first_lost_row        = '0;
  assign frame_count           = '0;

  logic unused;
  assign unused = ^{stripe_clk, stripe_reset,
                    left_row_available, left_row_kind, left_row_number,
                    left_row_read_pixels, left_side_trained,
                    right_row_available, right_row_kind, right_row_number,
                    right_row_read_pixels, right_side_trained};

endmodule
