// =============================================================================
// event_sort.sv : frame-ordered record release and frame markers
// =============================================================================

module event_sort
  import readout_pkg::*;
#(
  parameter int FIFO_DEPTH_BITS = 5
) (
  input  logic                     clk,
  input  logic                     reset,

  // stripe bus
  input  logic                     frame_start,
  input  logic [31:0]              frame_number,
  input  logic                     frame_end,
  input  logic [3:0]               frame_flags,
  input  logic [9:0]               first_lost_row,

  // record ports, source 8 is the seam estimator
  input  logic [8:0]               source_valid,
  input  logic [575:0]             source_data,
  input  logic [15:0]              seam_fragment_overflows,

  // stripe-to-sys FIFO write side
  output logic                     fifo_write_valid,
  output logic [63:0]              fifo_write_data,
  input  logic                     fifo_write_ready,
  input  logic [FIFO_DEPTH_BITS:0] fifo_write_level,

  // status
  output logic [31:0]              sorted_frames
);

  assign fifo_write_valid = 1'b0;
  assign fifo_write_data  = '0;
  assign sorted_frames    = '0;

  logic unused;
  assign unused = ^{clk, reset, frame_start, frame_number, frame_end, frame_flags,
                    first_lost_row, source_valid, source_data, seam_fragment_overflows,
                    fifo_write_ready, fifo_write_level};

endmodule
