// =============================================================================
// pipeline.sv : pipeline partition between shell and variant core
// =============================================================================

module pipeline
  import readout_pkg::RECORD_INTENSITY_MSB, readout_pkg::RECORD_INTENSITY_LSB;
(
  input  logic         stripe_clk,
  input  logic         stripe_reset,
  input  logic [7:0]   stripe_reset_channel,   // one copy per stripe channel
  input  logic         stripe_reset_merge,     // merge unit and seam estimator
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
  input  logic         stripe_acquire,
  input  logic [11:0]  threshold,
  input  logic [11:0]  hit_level,
  input  logic [191:0] estimator_settings,
  input  logic         offset_write,
  input  logic [9:0]   offset_column,
  input  logic [9:0]   offset_value,
  input  logic         hot_pixel_write,
  input  logic [10:0]  hot_pixel_address,
  input  logic [17:0]  hot_pixel_data,

  // records to the variant core, sys_clk
  output logic         record_valid,
  output logic [63:0]  record_data,
  output logic         record_marker,
  input  logic         record_ready,

  // status, stripe_clk registers in Gray code
  output logic [31:0]  frame_count_gray,
  output logic [31:0]  sorted_frames_gray
);

  localparam int FIFO_DEPTH_BITS = 5;

  // ===========================================================================
  // Stripe bus
  // ===========================================================================

  logic        frame_start;
  logic [31:0] frame_number;
  logic        row_start;
  logic [9:0]  row_number;
  logic        pixel_valid;
  logic [6:0]  pixel_column;
  logic [79:0] pixel_value;
  logic        frame_end;
  logic [3:0]  frame_flags;
  logic [9:0]  first_lost_row;
  logic [31:0] frame_count;

  stripe_sequencer sequencer (
    .stripe_clk            (stripe_clk),
    .stripe_reset          (stripe_reset),
    .acquire               (stripe_acquire),
    .left_row_available    (left_row_available),
    .left_row_kind         (left_row_kind),
    .left_row_number       (left_row_number),
    .left_row_read_column  (left_row_read_column),
    .left_row_read_pixels  (left_row_read_pixels),
    .left_row_release      (left_row_release),
    .left_side_trained     (left_side_trained),
    .right_row_available   (right_row_available),
    .right_row_kind        (right_row_kind),
    .right_row_number      (right_row_number),
    .right_row_read_column (right_row_read_column),
    .right_row_read_pixels (right_row_read_pixels),
    .right_row_release     (right_row_release),
    .right_side_trained    (right_side_trained),
    .frame_start           (frame_start),
    .frame_number          (frame_number),
    .row_start             (row_start),
    .row_number            (row_number),
    .pixel_valid           (pixel_valid),
    .pixel_column          (pixel_column),
    .pixel_value           (pixel_value),
    .frame_end             (frame_end),
    .frame_flags           (frame_flags),
    .first_lost_row        (first_lost_row),
    .frame_count           (frame_count)
  );

  // ===========================================================================
  // Table hold and list state
  // ===========================================================================

  // The shell does not wait for the stripe domain, and port B of the tables
  // is busy for a whole burst, so a table write waits here for the first cycle
  // without a pixel or a frame_start. Register commands arrive far enough apart
  // that two entries are enough. The shell's request register carries the
  // address and data of both kinds in the same bits, so the hot-pixel ports
  // serve the offset writes too. Nothing here is reset: a write the shell has
  // reported done must still be applied after a stripe reset.
  logic        hold_load;
  logic        hold_move;
  logic        hold_issue;
  logic        hold_commit;
  logic        late_full, early_full;
  logic        late_hot, early_hot;
  logic [2:0]  late_stripe, early_stripe;
  logic [7:0]  late_word, early_word;
  logic [17:0] late_data, early_data;
  logic        list_half;
  logic        list_pending;
  logic [9:0]  column_address;
  logic        table_write;

`ifndef SYNTHESIS
  initial begin
    late_full    = 1'b0;
    early_full   = 1'b0;
    list_half    = 1'b0;
    list_pending = 1'b0;
  end
`endif

  assign hold_load   = offset_write || hot_pixel_write;
  assign hold_move   = late_full && (!early_full || hold_issue);
  assign hold_issue  = early_full && !pixel_valid && !frame_start;
  assign hold_commit = early_hot && early_data[17:16] == 2'b01;
  assign table_write = hold_issue && !hold_commit;

  always_ff @(posedge stripe_clk) begin
    if (hold_load) begin
      late_hot    <= hot_pixel_write;
      late_stripe <= hot_pixel_write ? hot_pixel_address[10:8] : hot_pixel_address[9:7];
      late_word   <= {hot_pixel_write && hot_pixel_address[7], hot_pixel_address[6:0]};
      late_data   <= hot_pixel_data;
    end
    if (hold_move) begin
      early_hot    <= late_hot;
      early_stripe <= late_stripe;
      early_word   <= late_word;
      early_data   <= late_data;
    end

    if (hold_load)      late_full <= 1'b1;
    else if (hold_move) late_full <= 1'b0;
    if (hold_move)       early_full <= 1'b1;
    else if (hold_issue) early_full <= 1'b0;
  end

  // A commit that names the shadow half swaps at the next frame start, and a
  // list word written after it withdraws it.
  always_ff @(posedge stripe_clk)
    if (frame_start && list_pending) begin
      list_half    <= !list_half;
      list_pending <= 1'b0;
    end else if (hold_issue && early_hot) begin
      if (!hold_commit)                        list_pending <= 1'b0;
      else if (early_data[0] != list_half)     list_pending <= 1'b1;
    end

  // column wires of the stripe bus, the tables word in an issue cycle
  assign column_address = !hold_issue ? {3'b000, pixel_column}
                        : early_hot   ? {1'b1, !list_half, early_word}
                        :               {3'b000, early_word[6:0]};

`ifndef SYNTHESIS
  always @(posedge stripe_clk) begin
    if (hold_load && late_full && !hold_move)
      $fatal(1, "pipeline: table write arrived with the table hold full");
    if (offset_write && (offset_column != hot_pixel_address[9:0] || offset_value != hot_pixel_data[9:0]))
      $fatal(1, "pipeline: offset write not on the hot-pixel request bits");
  end
`endif

  // ===========================================================================
  // Stripe channels
  // ===========================================================================

  logic [7:0]   list_open;
  logic [8:0]   record_port_valid;
  logic [575:0] record_port_data;
  logic [7:0]   fragment_valid;
  logic [575:0] fragment_data;
  logic [7:0]   seam_pixel_valid;
  logic [383:0] seam_pixel_data;

  for (genvar s = 0; s < 8; s++) begin : g_stripe
    stripe_channel #(
      .STRIPE (s)
    ) channel (
      .stripe_clk         (stripe_clk),
      .stripe_reset       (stripe_reset_channel[s]),
      .frame_start        (frame_start),
      .frame_number       (frame_number[11:0]),
      .row_start          (row_start),
      .row_number         (row_number),
      .pixel_valid        (pixel_valid),
      .column_address     (column_address),
      .pixel_value        (pixel_value[10*s +: 10]),
      .frame_end          (frame_end),
      .threshold          (threshold),
      .hit_level          (hit_level),
      .estimator_settings (estimator_settings),
      .table_write        (table_write),
      .table_stripe       (early_stripe),
      .table_data         (early_data),
      .list_half          (list_half),
      .list_open          (list_open[s]),
      .record_valid       (record_port_valid[s]),
      .record_data        (record_port_data[64*s +: 64]),
      .fragment_valid     (fragment_valid[s]),
      .fragment_data      (fragment_data[72*s +: 72]),
      .seam_pixel_valid   (seam_pixel_valid[s]),
      .seam_pixel_data    (seam_pixel_data[48*s +: 48])
    );
  end

  // ===========================================================================
  // Stripe-edge merge and the seam estimator
  // ===========================================================================

  logic         seam_start;
  logic [251:0] seam_moments;
  logic [11:0]  seam_frame;
  logic         seam_start_ready;
  logic         seam_pixel_valid_out;
  logic [9:0]   seam_pixel_x;
  logic [9:0]   seam_pixel_y;
  logic [9:0]   seam_pixel_intensity;
  logic         seam_pixel_last;
  logic         seam_pixel_ready;
  logic         seam_record_valid;
  logic [63:0]  seam_record_data;
  logic         seam_record_ready;
  logic [15:0]  seam_fragment_overflows;

  merge_unit merge (
    .clk                       (stripe_clk),
    .reset                     (stripe_reset_merge),
    .frame_start               (frame_start),
    .frame_number              (frame_number[11:0]),
    .fragment_valid            (fragment_valid),
    .fragment_data             (fragment_data),
    .seam_pixel_valid          (seam_pixel_valid),
    .seam_pixel_data           (seam_pixel_data),
    .estimator_start           (seam_start),
    .estimator_moments         (seam_moments),
    .estimator_frame           (seam_frame),
    .estimator_start_ready     (seam_start_ready),
    .estimator_pixel_valid     (seam_pixel_valid_out),
    .estimator_pixel_x         (seam_pixel_x),
    .estimator_pixel_y         (seam_pixel_y),
    .estimator_pixel_intensity (seam_pixel_intensity),
    .estimator_pixel_last      (seam_pixel_last),
    .estimator_pixel_ready     (seam_pixel_ready),
    .estimator_record_valid    (seam_record_valid),
    .estimator_record_data     (seam_record_data),
    .estimator_record_ready    (seam_record_ready),
    .record_valid              (record_port_valid[8]),
    .record_data               (record_port_data[575:512]),
    .record_fragment_overflows (seam_fragment_overflows)
  );

  estimator_core seam_estimator (
    .stripe_clk         (stripe_clk),
    .stripe_reset       (stripe_reset_merge),
    .estimator_settings (estimator_settings),
    .start_valid        (seam_start),
    .start_moments      (seam_moments),
    .start_frame        (seam_frame),
    .start_ready        (seam_start_ready),
    .pixel_valid        (seam_pixel_valid_out),
    .pixel_x            (seam_pixel_x),
    .pixel_y            (seam_pixel_y),
    .pixel_intensity    (seam_pixel_intensity),
    .pixel_last         (seam_pixel_last),
    .pixel_ready        (seam_pixel_ready),
    .record_valid       (seam_record_valid),
    .record_data        (seam_record_data),
    .record_ready       (seam_record_ready)
  );

  // ===========================================================================
  // Event sort and the stripe-to-sys FIFO
  // ===========================================================================

  logic                     fifo_write_valid;
  logic [63:0]              fifo_write_data;
  logic                     fifo_write_ready;
  logic [FIFO_DEPTH_BITS:0] fifo_write_level;
  logic [FIFO_DEPTH_BITS:0] fifo_read_level;
  logic                     fifo_read_valid;
  logic [63:0]              fifo_read_data;
  logic                     fifo_read_ready;
  logic [31:0]              sorted_frames;

  event_sort #(
    .FIFO_DEPTH_BITS (FIFO_DEPTH_BITS),
    .SPACING_CHECK   (1'b1)
  ) sort (
    .clk                     (stripe_clk),
    .reset                   (stripe_reset),
    .frame_start             (frame_start),
    .frame_number            (frame_number),
    .frame_end               (frame_end),
    .frame_flags             (frame_flags),
    .first_lost_row          (first_lost_row),
    .list_half               (list_half),
    .list_open               (|list_open),
    .source_valid            (record_port_valid),
    .source_data             (record_port_data),
    .seam_fragment_overflows (seam_fragment_overflows),
    .fifo_write_valid        (fifo_write_valid),
    .fifo_write_data         (fifo_write_data),
    .fifo_write_ready        (fifo_write_ready),
    .fifo_write_level        (fifo_write_level),
    .sorted_frames           (sorted_frames)
  );

  async_fifo #(
    .WIDTH      (64),
    .DEPTH_BITS (FIFO_DEPTH_BITS)
  ) stripe_to_sys (
    .write_clk   (stripe_clk),
    .write_reset (stripe_reset),
    .write_valid (fifo_write_valid),
    .write_data  (fifo_write_data),
    .write_ready (fifo_write_ready),
    .write_level (fifo_write_level),
    .read_clk    (sys_clk),
    .read_reset  (sys_reset),
    .read_valid  (fifo_read_valid),
    .read_data   (fifo_read_data),
    .read_ready  (fifo_read_ready),
    .read_level  (fifo_read_level)
  );

  // The FIFO memory sits by the sort and the variant core by the SRAM pins, so
  // the records cross the die through a register stage of their own. The
  // stage also carries the marker flag (intensity 0) worked out ahead of it,
  // so the variant core's ready does not wait for the decode.
  logic fifo_read_marker;

  assign fifo_read_marker = fifo_read_data[RECORD_INTENSITY_MSB:RECORD_INTENSITY_LSB] == '0;

  register_slice #(
    .WIDTH (65)
  ) record_stage (
    .clk       (sys_clk),
    .reset     (sys_reset),
    .in_valid  (fifo_read_valid),
    .in_data   ({fifo_read_marker, fifo_read_data}),
    .in_ready  (fifo_read_ready),
    .out_valid (record_valid),
    .out_data  ({record_marker, record_data}),
    .out_ready (record_ready)
  );

  // ===========================================================================
  // Status counts in Gray code
  // ===========================================================================

  // The count of frames started is one more than the last frame's number, so
  // a count of c tells sys that frame c-1 has started.
  always_ff @(posedge stripe_clk)
    if (stripe_reset) begin
      frame_count_gray   <= '0;
      sorted_frames_gray <= '0;
    end else begin
      frame_count_gray   <= frame_count ^ (frame_count >> 1);
      sorted_frames_gray <= sorted_frames ^ (sorted_frames >> 1);
    end

  logic unused;
  assign unused = ^{fifo_read_level, offset_column, offset_value};

endmodule
