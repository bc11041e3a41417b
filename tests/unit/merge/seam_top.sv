// =============================================================================
// seam_top.sv : merge unit with the seam estimator, testbench top
// =============================================================================

module seam_top (
  input  logic         clk,
  input  logic         reset,
  input  logic [191:0] estimator_settings,
  input  logic         frame_start,
  input  logic [11:0]  frame_number,
  input  logic [7:0]   fragment_valid,
  input  logic [575:0] fragment_data,
  input  logic [7:0]   seam_pixel_valid,
  input  logic [383:0] seam_pixel_data,
  output logic         record_valid,
  output logic [63:0]  record_data,
  output logic [15:0]  record_fragment_overflows
);

  logic         start;
  logic [251:0] moments;
  logic [11:0]  frame;
  logic         start_ready;
  logic         pixel_valid;
  logic [9:0]   pixel_x;
  logic [9:0]   pixel_y;
  logic [9:0]   pixel_intensity;
  logic         pixel_last;
  logic         pixel_ready;
  logic         estimate_valid;
  logic [63:0]  estimate_data;
  logic         estimate_ready;

  merge_unit #(.TIMEOUT_CYCLES(2048)) merge (
    .clk                       (clk),
    .reset                     (reset),
    .frame_start               (frame_start),
    .frame_number              (frame_number),
    .fragment_valid            (fragment_valid),
    .fragment_data             (fragment_data),
    .seam_pixel_valid          (seam_pixel_valid),
    .seam_pixel_data           (seam_pixel_data),
    .estimator_start           (start),
    .estimator_moments         (moments),
    .estimator_frame           (frame),
    .estimator_start_ready     (start_ready),
    .estimator_pixel_valid     (pixel_valid),
    .estimator_pixel_x         (pixel_x),
    .estimator_pixel_y         (pixel_y),
    .estimator_pixel_intensity (pixel_intensity),
    .estimator_pixel_last      (pixel_last),
    .estimator_pixel_ready     (pixel_ready),
    .estimator_record_valid    (estimate_valid),
    .estimator_record_data     (estimate_data),
    .estimator_record_ready    (estimate_ready),
    .record_valid              (record_valid),
    .record_data               (record_data),
    .record_fragment_overflows (record_fragment_overflows)
  );

  estimator_core estimator (
    .stripe_clk         (clk),
    .stripe_reset       (reset),
    .estimator_settings (estimator_settings),
    .start_valid        (start),
    .start_moments      (moments),
    .start_frame        (frame),
    .start_ready        (start_ready),
    .pixel_valid        (pixel_valid),
    .pixel_x            (pixel_x),
    .pixel_y            (pixel_y),
    .pixel_intensity    (pixel_intensity),
    .pixel_last         (pixel_last),
    .pixel_ready        (pixel_ready),
    .record_valid       (estimate_valid),
    .record_data        (estimate_data),
    .record_ready       (estimate_ready)
  );

endmodule
