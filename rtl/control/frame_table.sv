// =============================================================================
// frame_table.sv : timestamp and scan position per frame
// =============================================================================

module frame_table (
  input  logic         sys_clk,
  input  logic         sys_reset,

  // stripe frame counter
  input  logic         stripe_clk,
  input  logic         stripe_reset,
  input  logic [31:0]  frame_count_gray,
  output logic [31:0]  frame_count,

  // values latched at each frame start
  input  logic [47:0]  timestamp,
  input  logic [15:0]  scan_position,

  // lookup
  input  logic [11:0]  frame_table_frame,
  output logic [47:0]  frame_table_timestamp,
  output logic [15:0]  frame_table_scan
);

  // frame counter crossing
  logic        count_hold;
  logic [31:0] count_gray;
  logic [31:0] count_seen;

  gray_sync #(
    .WIDTH       (32),
    .SOURCE_GRAY (1'b1),
    .DECODE      (1'b0)
  ) count_sync (
    .source_clk        (stripe_clk),
    .source_reset      (stripe_reset),
    .source_count      (frame_count_gray),
    .destination_clk   (sys_clk),
    .destination_reset (sys_reset),
    .destination_count (count_gray),
    .destination_hold  (count_hold)
  );

  // Bit i of the binary count is the parity of Gray bits 31 to i. Each
  // half's suffix parities are registered, and the low half takes the high
  // half's parity after the register, one cycle later than a direct decode.
  // The count is zero while held, so the register holds zeros when the hold
  // ends and no advance is seen from it.
  logic [15:0] low_suffix;
  logic [15:0] high_suffix;

  always_ff @(posedge sys_clk)
    for (int i = 0; i < 16; i++) begin
      low_suffix[i]  <= ^(count_gray[15:0]  >> i);
      high_suffix[i] <= ^(count_gray[31:16] >> i);
    end

  assign count_seen = {high_suffix, low_suffix ^ {16{high_suffix[0]}}};

  // advance detect
  // A count of c means frame c-1 has just started, so its entry is written.
  logic [31:0] count_last;
  logic        advance;
  logic [11:0] started;

  assign advance = !count_hold && count_seen != count_last && count_seen != '0;
  assign started = count_seen[11:0] - 12'd1;

  always_ff @(posedge sys_clk)
    if (count_hold) count_last <= '0;
    else            count_last <= count_seen;

  assign frame_count = count_last;

  // table
  // 64 entries, indexed by the frame's low 6 bits. Timestamp and scan are
  // kept in block RAM and each entry's tag (frame bits 11:6) and valid bit in
  // distributed RAM and flip-flops, so the hit is known when the block RAM
  // answers and only masks its data into the output registers. The answer
  // therefore comes two cycles after the frame is asked. A lookup of a frame
  // whose entry holds another frame returns zeros. A stripe reset leaves the
  // entries, so a marker already past the stripe-to-sys FIFO still finds its
  // own frame.
  localparam int ENTRIES = 64;

  (* ram_style = "block", no_rw_check *)
  logic [63:0]        entry_data [ENTRIES];
  (* ram_style = "distributed" *)
  logic [5:0]         entry_tag  [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;

  // latch, then write
  logic        write_pending;
  logic [5:0]  write_index;
  logic [5:0]  write_tag;
  logic [63:0] write_value;

  always_ff @(posedge sys_clk) begin
    write_pending <= advance && !sys_reset;
    write_index   <= started[5:0];
    write_tag     <= started[11:6];
    write_value   <= {scan_position, timestamp};
  end

  // A lookup never asks for the entry written in the same cycle, because the
  // records and marker of a frame reach the variant core long after its
  // start, so the block RAM's read-during-write result is never used.
  always_ff @(posedge sys_clk)
    if (write_pending) begin
      entry_data[write_index] <= write_value;
      entry_tag[write_index]  <= write_tag;
    end

  always_ff @(posedge sys_clk)
    if (sys_reset)          entry_valid <= '0;
    else if (write_pending) entry_valid[write_index] <= 1'b1;

  // read, then mask
  logic [63:0] data_read;
  logic        hit;

  always_ff @(posedge sys_clk) begin
    data_read <= entry_data[frame_table_frame[5:0]];
    hit       <= entry_valid[frame_table_frame[5:0]]
                 && entry_tag[frame_table_frame[5:0]] == frame_table_frame[11:6];
  end

  always_ff @(posedge sys_clk) begin
    frame_table_timestamp <= hit ? data_read[47:0]  : 48'd0;
    frame_table_scan      <= hit ? data_read[63:48] : 16'd0;
  end

endmodule
