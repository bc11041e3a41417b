// =============================================================================
// merge_unit.sv : stripe-edge fragment merge for the seam estimator
// =============================================================================

module merge_unit
  import readout_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // stripe bus
  input  logic         frame_start,
  input  logic [11:0]  frame_number,

  // seam ports, stripe s in slice s
  input  logic [7:0]   fragment_valid,
  input  logic [575:0] fragment_data,
  input  logic [7:0]   seam_pixel_valid,
  input  logic [383:0] seam_pixel_data,

  // seam estimator
  output logic         estimator_start,
  output logic [251:0] estimator_moments,
  output logic [11:0]  estimator_frame,
  input  logic         estimator_start_ready,
  output logic         estimator_pixel_valid,
  output logic [9:0]   estimator_pixel_x,
  output logic [9:0]   estimator_pixel_y,
  output logic [9:0]   estimator_pixel_intensity,
  output logic         estimator_pixel_last,
  input  logic         estimator_pixel_ready,
  input  logic         estimator_record_valid,
  input  logic [63:0]  estimator_record_data,
  output logic         estimator_record_ready,

  // seam record port
  output logic         record_valid,
  output logic [63:0]  record_data,
  output logic [15:0]  record_fragment_overflows
);

  assign estimator_start           = 1'b0;
  assign estimator_moments         = '0;
  assign estimator_frame           = '0;
  assign estimator_pixel_valid     = 1'b0;
  assign estimator_pixel_x         = '0;
  assign estimator_pixel_y         = '0;
  assign estimator_pixel_intensity = '0;
  assign estimator_pixel_last      = 1'b0;
  assign estimator_record_ready    = 1'b1;
  assign record_valid              = 1'b0;
  assign record_data               = '0;
  assign record_fragment_overflows = '0;

  logic unused;
  assign unused = ^{clk, reset, frame_start, frame_number, fragment_valid, fragment_data,
                    seam_pixel_valid, seam_pixel_data, estimator_start_ready,
                    estimator_pixel_ready, estimator_record_valid, estimator_record_data};

endmodule
