// =============================================================================
// stripe_correction.sv : column offset, row common mode, threshold
// =============================================================================

module stripe_correction (
  input  logic        clk,
  input  logic        reset,

  // stripe bus
  input  logic        frame_start,
  input  logic [11:0] frame_number,
  input  logic        row_start,
  input  logic [9:0]  row_number,
  input  logic        pixel_valid,
  input  logic [9:0]  column_address,
  input  logic [9:0]  pixel_value,
  input  logic        frame_end,

  // settings
  input  logic [11:0] threshold,
  input  logic [11:0] hit_level,
  input  logic        table_write,
  input  logic [17:0] table_data,
  input  logic        list_half,
  output logic        list_open,

  // pass requests, in arrival order
  output logic        request_valid,
  output logic        request_frame_end,
  output logic [9:0]  request_row,
  output logic        request_bank,
  output logic [11:0] request_frame,

  // corrected row, STREAM_LATENCY cycles after stream_start
  input  logic        stream_start,
  input  logic        stream_bank,
  output logic        stream_valid,
  output logic        stream_foreground,
  output logic [9:0]  stream_intensity
);

  localparam int STREAM_LATENCY = 5;

  // ===========================================================================
  // Tables and row delay
  // ===========================================================================

  // The tables hold the offsets in words 0 to 127 and the two list halves in
  // words 512 to 1023. Port B reads an arriving pixel's offset and takes the
  // table writes, which the pipeline issues only between pixels. Port A is the
  // hot-pixel walk's. Neither port is gated by the reset, so a write the shell
  // has reported done is never lost.
  (* ram_style = "block", no_rw_check *)
  logic [17:0] table_memory [1024];
  (* ram_style = "block", no_rw_check *)
  logic [11:0] delay_memory [256];

  logic [17:0] table_q;
  logic [17:0] head;
  logic [11:0] delay_q;
  logic [7:0]  delay_read_address;

`ifndef SYNTHESIS
  // The device configures every block memory to zero, so every list starts
  // empty. A simulation that starts its memories at random is given the same.
  initial for (int i = 0; i < 1024; i++) table_memory[i] = '0;
`endif

  // ===========================================================================
  // Arrival
  // ===========================================================================

  logic        arrive0_valid, arrive1_valid, arrive2_valid;
  logic        arrive1_listed, arrive2_listed;
  logic [6:0]  arrive0_column, arrive1_column, arrive2_column;
  logic [9:0]  arrive0_raw, arrive1_raw;
  logic [9:0]  offset_word;
  logic signed [10:0] arrive2_d;
  logic [9:0]  arrive_row;
  logic        arrive_bank;
  logic [11:0] current_frame, arrive_frame;

  // rows count only between frame_start and frame_end
  logic in_frame;

  always_ff @(posedge clk) begin
    if (frame_start)    in_frame <= 1'b1;
    else if (frame_end) in_frame <= 1'b0;
    if (reset) in_frame <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (table_write) table_memory[column_address] <= table_data;
    table_q <= table_memory[column_address];
  end

  always_ff @(posedge clk) begin
    if (arrive2_valid) delay_memory[{arrive_bank, arrive2_column}] <= {arrive2_listed, arrive2_d};
    delay_q <= delay_memory[delay_read_address];
  end

  // ===========================================================================
  // Hot-pixel walk
  // ===========================================================================

  // The head entry waits at port A's output, and the walk address is the word
  // of the entry after it, stepped in shift-register order so that no adder
  // sits in the loop from the memory output through the compare to its enable.
  logic       walk_start;
  logic       walk_read;
  logic [7:0] walk_address;
  logic       walk_passed;
  logic       walk_feedback;

  assign walk_feedback = ^{walk_address[7], walk_address[5], walk_address[4], walk_address[3]}
                         ^ (walk_address[6:0] == 7'd0);

  always_ff @(posedge clk)
    if (walk_read) head <= table_memory[{1'b1, list_half, walk_address}];

  // key compare, two bits a LUT
  (* keep *) logic [8:0] key_pair_equal;
  (* keep *) logic [1:0] key_quad_equal;
  logic [17:0] key;
  logic        listed;

  assign key = {1'b1, arrive_row, arrive0_column};

  for (genvar i = 0; i < 9; i++) begin : g_key_pair
    assign key_pair_equal[i] = head[2*i +: 2] == key[2*i +: 2];
  end

  assign key_quad_equal[0] = &key_pair_equal[3:0];
  assign key_quad_equal[1] = &key_pair_equal[7:4];
  assign listed            = arrive0_valid && key_pair_equal[8] && &key_quad_equal;
  assign walk_read         = walk_start || listed;

  // The first entry is read in the cycle after frame_start, with the half that
  // a swap at that frame_start has just made active, so list_open is settled
  // by a frame_end that comes three cycles after a frame_start with no row.
  always_ff @(posedge clk) begin
    walk_start <= frame_start;

    if (frame_start) begin
      walk_address <= '0;
      walk_passed  <= 1'b0;
    end else if (walk_read) begin
      walk_address <= {walk_address[6:0], walk_feedback};
      if (listed && walk_address == 8'd0) walk_passed <= 1'b1;
    end

    list_open <= head[17] && !walk_passed;
  end

  // the block-memory output is registered before the subtraction
  always_ff @(posedge clk) begin
    arrive0_valid  <= pixel_valid && in_frame;
    arrive0_column <= column_address[6:0];
    arrive0_raw    <= pixel_value;
    arrive1_valid  <= arrive0_valid;
    arrive1_column <= arrive0_column;
    arrive1_raw    <= arrive0_raw;
    arrive1_listed <= listed;
    offset_word    <= table_q[9:0];

    arrive2_valid  <= arrive1_valid;
    arrive2_column <= arrive1_column;
    arrive2_listed <= arrive1_listed;
    arrive2_d      <= $signed({1'b0, arrive1_raw}) - $signed({1'b0, offset_word});

    if (row_start) arrive_row <= row_number;
    if (row_start) arrive_frame <= current_frame;
    if (frame_start) current_frame <= frame_number;

    if (reset) begin
      arrive0_valid <= 1'b0;
      arrive1_valid <= 1'b0;
      arrive2_valid <= 1'b0;
    end
  end

  // -- hit flag
  // The compare with the hit level and the sum are each a carry chain, so the
  // flag is registered between them and the sums run a stage behind the delay
  // write.
  logic               arrive3_valid, arrive3_hit, arrive3_bank;
  logic signed [10:0] arrive3_d;
  logic [9:0]         arrive3_row;
  (* own_register *) logic [11:0] hit_level_q;

  // The column registers are equal in all eight channels and synthesis
  // shares them, so the row's first and last column are flagged in each
  // channel's own register, which keeps one channel's column net off the
  // others' row-end enables.
  (* own_register *) logic arrive2_first;
  (* own_register *) logic arrive2_last;
  logic                    arrive3_last;

  // The setting comes from one register in the shell for all eight channels,
  // so each channel takes its own copy a cycle later to keep that net off the
  // compare path.
  always_ff @(posedge clk) hit_level_q <= hit_level;

  always_ff @(posedge clk) begin
    arrive2_first <= arrive1_column == 7'd0;
    arrive2_last  <= arrive1_column == 7'd127;
    arrive3_last  <= arrive2_last;
    arrive3_valid <= arrive2_valid;
    arrive3_hit   <= $signed({arrive2_d[10], arrive2_d}) < $signed(hit_level_q) && !arrive2_listed;
    arrive3_d     <= arrive2_d;
    arrive3_bank  <= arrive_bank;
    arrive3_row   <= arrive_row;
    if (reset) arrive3_valid <= 1'b0;
  end

  // -- common-mode sums
  logic [7:0]         hit_count, count_next;
  logic signed [17:0] hit_sum, sum_next;
  logic               bank_done, row_done;

  assign bank_done  = arrive2_valid && arrive2_last;
  assign row_done   = arrive3_valid && arrive3_last;
  assign count_next = hit_count + 8'(arrive3_hit);
  assign sum_next   = hit_sum + (arrive3_hit ? 18'(arrive3_d) : 18'sd0);

  // The sums are cleared through the flip-flops' reset while column 0 is one
  // stage ahead. What this drops is either the last column of a finished row,
  // whose sums have already left through count_next and sum_next, or part of
  // a row that never finishes.
  always_ff @(posedge clk) begin
    if (arrive2_valid && arrive2_first) begin
      hit_count <= '0;
      hit_sum   <= '0;
    end else if (arrive3_valid) begin
      hit_count <= count_next;
      hit_sum   <= sum_next;
    end
    if (bank_done) arrive_bank <= !arrive_bank;
    if (reset) arrive_bank <= 1'b0;
  end

  // ===========================================================================
  // Common mode
  // ===========================================================================

  typedef enum logic [2:0] {MODE_IDLE, MODE_DIVIDE, MODE_MULTIPLY, MODE_ROUND, MODE_DONE} mode_state_t;

  mode_state_t        mode_state;
  logic [7:0]         divisor;
  logic [16:0]        dividend;
  logic [16:0]        quotient;
  logic [7:0]         remainder;
  logic signed [17:0] mode_sum;
  logic signed [35:0] product;
  logic signed [11:0] common_mode [2];
  logic [9:0]         mode_row;
  logic [11:0]        mode_frame;
  logic               mode_bank;
  logic [8:0]         trial;
  logic [9:0]         difference;

  assign trial      = {remainder, dividend[16]};
  assign difference = {1'b0, trial} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    case (mode_state)
      MODE_IDLE:
        if (row_done) begin
          divisor    <= count_next;
          dividend   <= 17'd65536 + 17'(count_next[7:1]);
          remainder  <= '0;
          quotient   <= 17'd1;
          mode_sum   <= sum_next;
          mode_row   <= arrive3_row;
          mode_frame <= arrive_frame;
          mode_bank  <= arrive3_bank;
          mode_state <= MODE_DIVIDE;
        end

      // restoring division, one quotient bit per cycle, until the marker bit
      // loaded into bit 0 reaches bit 16 and is shifted out
      MODE_DIVIDE: begin
        dividend <= {dividend[15:0], 1'b0};
        if (!difference[9]) begin
          remainder <= difference[7:0];
          quotient  <= {quotient[15:0], 1'b1};
        end else begin
          remainder <= trial[7:0];
          quotient  <= {quotient[15:0], 1'b0};
        end
        if (quotient[16]) mode_state <= MODE_MULTIPLY;
      end

      MODE_MULTIPLY: begin
        product    <= mode_sum * $signed({1'b0, quotient});
        mode_state <= MODE_ROUND;
      end

      MODE_ROUND: begin
        if (divisor == 8'd0) common_mode[mode_bank] <= 12'sd0;
        else                 common_mode[mode_bank] <= 12'(product >>> 16);
        mode_state <= MODE_DONE;
      end

      default: mode_state <= MODE_IDLE;
    endcase
    if (reset) mode_state <= MODE_IDLE;
  end

  // -- requests: a row when its common mode is stored, a frame end after it
  logic [1:0]  frame_end_count;
  logic        frame_end_take;
  logic        row_in_flight;
  logic [11:0] end_frames [4];
  logic [1:0]  end_read, end_write;

  assign row_in_flight  = pixel_valid || arrive0_valid || arrive1_valid || arrive2_valid
                          || arrive3_valid || mode_state != MODE_IDLE;
  assign frame_end_take = frame_end_count != 2'd0 && !row_in_flight && mode_state != MODE_DONE;

  always_ff @(posedge clk) begin
    request_valid     <= 1'b0;
    request_frame_end <= 1'b0;
    if (mode_state == MODE_DONE) begin
      request_valid <= 1'b1;
      request_row   <= mode_row;
      request_bank  <= mode_bank;
      request_frame <= mode_frame;
    end else if (frame_end_take) begin
      request_valid     <= 1'b1;
      request_frame_end <= 1'b1;
      request_frame     <= end_frames[end_read];
    end

    // A frame with no row can start and end while the last row of the frame
    // before is still in the common mode, so the rows and the frame ends keep
    // their own frame numbers.
    if (frame_end && in_frame && !frame_end_take)      frame_end_count <= frame_end_count + 2'd1;
    else if (frame_end_take && !(frame_end && in_frame)) frame_end_count <= frame_end_count - 2'd1;
    if (frame_end && in_frame) begin
      end_frames[end_write] <= current_frame;
      end_write <= end_write + 2'd1;
    end
    if (frame_end_take) end_read <= end_read + 2'd1;

    if (reset) begin
      request_valid   <= 1'b0;
      frame_end_count <= '0;
      end_read        <= '0;
      end_write       <= '0;
    end
  end

  // ===========================================================================
  // Stream
  // ===========================================================================

  logic        streaming;
  logic        stream_read_bank;
  logic [7:0]  stream_step;
  logic        output_active;

  // The step counts from -(STREAM_LATENCY - 3), so it is the column read from
  // the delay, one step ahead of the output. The registered output of the
  // delay then holds the column of the output step.
  assign output_active      = streaming && stream_step >= 8'd1 && stream_step < 8'd129;
  assign delay_read_address = {stream_read_bank, stream_step[6:0]};

  always_ff @(posedge clk) begin
    if (stream_start) begin
      streaming        <= 1'b1;
      stream_read_bank <= stream_bank;
      stream_step      <= 8'(3 - STREAM_LATENCY);
    end else if (streaming) begin
      stream_step <= stream_step + 8'd1;
      if (stream_step == 8'd128) streaming <= 1'b0;
    end
    if (reset) streaming <= 1'b0;
  end

  // -- correction and threshold
  logic signed [10:0] output_d;
  logic               output_listed;
  logic signed [11:0] corrected;
  logic               corrected_listed;
  // Each channel keeps its own copy of the threshold, like the hit level.
  (* own_register *) logic [11:0] threshold_floor;
  logic               corrected_valid;

  assign output_d      = $signed(delay_q[10:0]);
  assign output_listed = delay_q[11];

  always_ff @(posedge clk) begin
    threshold_floor <= threshold == 12'd0 ? 12'd1 : threshold;

    corrected_valid  <= output_active;
    corrected_listed <= output_listed;
    corrected        <= 12'(output_d) - common_mode[stream_read_bank];

    stream_valid      <= corrected_valid;
    stream_foreground <= corrected_valid && !corrected_listed
                         && $signed({corrected[11], corrected}) >= $signed({1'b0, threshold_floor});
    stream_intensity  <= corrected > 12'sd1023 ? 10'd1023 : corrected[9:0];

    if (reset) begin
      corrected_valid <= 1'b0;
      stream_valid    <= 1'b0;
    end
  end

  logic unused;
  assign unused = ^{difference[8], table_q[17:10], column_address[9:7]};

endmodule
