// =============================================================================
// stripe_channel.sv : correction, labeling and pixel walk of one stripe
// =============================================================================

module stripe_channel #(
  parameter int STRIPE      = 0,
  parameter int QUEUE_DEPTH = 128
) (
  input  logic         stripe_clk,
  input  logic         stripe_reset,

  // stripe bus
  input  logic         frame_start,
  input  logic [11:0]  frame_number,
  input  logic         row_start,
  input  logic [9:0]   row_number,
  input  logic         pixel_valid,
  input  logic [9:0]   column_address,
  input  logic [9:0]   pixel_value,
  input  logic         frame_end,

  // settings
  input  logic [11:0]  threshold,
  input  logic [11:0]  hit_level,
  input  logic [191:0] estimator_settings,
  input  logic         table_write,
  input  logic [2:0]   table_stripe,
  input  logic [17:0]  table_data,
  input  logic         list_half,
  output logic         list_open,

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

  // The channel's copy of the stripe reset from the shell ends at a register
  // of the channel's own, so the reset net that reaches the channel's logic
  // starts inside the channel. The channel leaves reset one cycle after the
  // sequencer and the merge unit, whose first words come many cycles later.
  (* own_register *) logic channel_reset;

  always_ff @(posedge stripe_clk) channel_reset <= stripe_reset;

`ifndef SYNTHESIS
  // The device starts with the copy at 0 for one cycle, under a reset that is
  // held for many; a simulation that starts its flip-flops at random starts
  // the copy in reset.
  initial channel_reset = 1'b1;
`endif

  // ===========================================================================
  // Correction
  // ===========================================================================

  logic        request_valid, request_frame_end, request_bank;
  logic [9:0]  request_row;
  logic [11:0] request_frame;
  logic        stream_start, stream_bank;
  logic        stream_valid, stream_foreground;
  logic [9:0]  stream_intensity;
  logic        table_here;

  assign table_here = table_write && table_stripe == 3'(STRIPE);

  stripe_correction correction (
    .clk               (stripe_clk),
    .reset             (channel_reset),
    .frame_start       (frame_start),
    .frame_number      (frame_number),
    .row_start         (row_start),
    .row_number        (row_number),
    .pixel_valid       (pixel_valid),
    .column_address    (column_address),
    .pixel_value       (pixel_value),
    .frame_end         (frame_end),
    .threshold         (threshold),
    .hit_level         (hit_level),
    .table_write       (table_here),
    .table_data        (table_data),
    .list_half         (list_half),
    .list_open         (list_open),
    .request_valid     (request_valid),
    .request_frame_end (request_frame_end),
    .request_row       (request_row),
    .request_bank      (request_bank),
    .request_frame     (request_frame),
    .stream_start      (stream_start),
    .stream_bank       (stream_bank),
    .stream_valid      (stream_valid),
    .stream_foreground (stream_foreground),
    .stream_intensity  (stream_intensity)
  );

  // ===========================================================================
  // Labeler
  // ===========================================================================

  logic         walk_push, walk_full;
  logic [25:0]  walk_entry;
  logic         end_push, end_full, marker_push, marker_full;
  logic [12:0]  end_id;
  logic [11:0]  marker_frame;
  logic [39:0]  marker_losses;
  logic         record_request, record_grant;
  logic [8:0]   record_label;
  logic [287:0] record_q;
  logic         release_valid, release_ready;
  logic [8:0]   release_label;
  logic [9:0]   ring_read_address;
  logic [35:0]  ring_read_data;
  logic [15:0]  ring_write_count;
  logic         pass_active;
  logic [9:0]   queue_count;

  stripe_labeler #(
    .STRIPE      (STRIPE),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) labeler (
    .clk                 (stripe_clk),
    .reset               (channel_reset),
    .request_valid       (request_valid),
    .request_frame_end   (request_frame_end),
    .request_row         (request_row),
    .request_bank        (request_bank),
    .request_frame       (request_frame),
    .stream_start        (stream_start),
    .stream_bank         (stream_bank),
    .stream_valid        (stream_valid),
    .stream_foreground   (stream_foreground),
    .stream_intensity    (stream_intensity),
    .fragment_valid      (fragment_valid),
    .fragment_data       (fragment_data),
    .walk_push           (walk_push),
    .walk_entry          (walk_entry),
    .walk_full           (walk_full),
    .end_push            (end_push),
    .end_id              (end_id),
    .end_full            (end_full),
    .marker_push         (marker_push),
    .marker_frame        (marker_frame),
    .marker_losses       (marker_losses),
    .marker_full         (marker_full),
    .walk_record_request (record_request),
    .walk_record_label   (record_label),
    .walk_record_grant   (record_grant),
    .record_q            (record_q),
    .release_valid       (release_valid),
    .release_label       (release_label),
    .release_ready       (release_ready),
    .ring_read_address   (ring_read_address),
    .ring_read_data      (ring_read_data),
    .ring_write_count    (ring_write_count),
    .pass_active         (pass_active),
    .queue_count         (queue_count)
  );

  // ===========================================================================
  // List walk and estimator
  // ===========================================================================

  logic         estimator_start, estimator_start_ready;
  logic [251:0] estimator_moments;
  logic [11:0]  estimator_frame;
  logic         estimator_pixel_valid, estimator_pixel_last, estimator_pixel_ready;
  logic [9:0]   estimator_pixel_x, estimator_pixel_y, estimator_pixel_intensity;
  logic         estimator_record_valid, estimator_record_ready;
  logic [63:0]  estimator_record_data;

  stripe_walk #(.STRIPE(STRIPE)) walk (
    .clk                       (stripe_clk),
    .reset                     (channel_reset),
    .walk_push                 (walk_push),
    .walk_entry                (walk_entry),
    .walk_full                 (walk_full),
    .end_push                  (end_push),
    .end_id                    (end_id),
    .end_full                  (end_full),
    .marker_push               (marker_push),
    .marker_frame              (marker_frame),
    .marker_losses             (marker_losses),
    .marker_full               (marker_full),
    .record_request            (record_request),
    .record_label              (record_label),
    .record_grant              (record_grant),
    .record_q                  (record_q),
    .release_valid             (release_valid),
    .release_label             (release_label),
    .release_ready             (release_ready),
    .ring_read_address         (ring_read_address),
    .ring_read_data            (ring_read_data),
    .ring_write_count          (ring_write_count),
    .estimator_start           (estimator_start),
    .estimator_start_ready     (estimator_start_ready),
    .estimator_moments         (estimator_moments),
    .estimator_frame           (estimator_frame),
    .estimator_pixel_valid     (estimator_pixel_valid),
    .estimator_pixel_x         (estimator_pixel_x),
    .estimator_pixel_y         (estimator_pixel_y),
    .estimator_pixel_intensity (estimator_pixel_intensity),
    .estimator_pixel_last      (estimator_pixel_last),
    .estimator_pixel_ready     (estimator_pixel_ready),
    .estimator_record_valid    (estimator_record_valid),
    .estimator_record_data     (estimator_record_data),
    .estimator_record_ready    (estimator_record_ready),
    .record_valid              (record_valid),
    .record_data               (record_data),
    .seam_pixel_valid          (seam_pixel_valid),
    .seam_pixel_data           (seam_pixel_data)
  );

  estimator_core estimator (
    .stripe_clk         (stripe_clk),
    .stripe_reset       (channel_reset),
    .estimator_settings (estimator_settings),
    .start_valid        (estimator_start),
    .start_moments      (estimator_moments),
    .start_frame        (estimator_frame),
    .start_ready        (estimator_start_ready),
    .pixel_valid        (estimator_pixel_valid),
    .pixel_x            (estimator_pixel_x),
    .pixel_y            (estimator_pixel_y),
    .pixel_intensity    (estimator_pixel_intensity),
    .pixel_last         (estimator_pixel_last),
    .pixel_ready        (estimator_pixel_ready),
    .record_valid       (estimator_record_valid),
    .record_data        (estimator_record_data),
    .record_ready       (estimator_record_ready)
  );

  logic unused;
  assign unused = ^{pass_active, queue_count};

endmodule
