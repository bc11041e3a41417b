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
  input  logic [6:0]  pixel_column,
  input  logic [9:0]  pixel_value,
  input  logic        frame_end,

  // settings
  input  logic [11:0] threshold,
  input  logic [11:0] hit_level,
  input  logic        offset_write,
  input  logic [6:0]  offset_column,
  input  logic [9:0]  offset_value,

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
  // Offsets and row delay
  // ===========================================================================

  logic        ram_write;
  logic [3:0]  ram_bytes;
  logic [8:0]  ram_write_address;
  logic [35:0] ram_write_data;
  logic [8:0]  ram_read_address;
  logic [35:0] ram_q;

  stripe_sdp_ram #(.WIDTH(36), .DEPTH(512), .BYTES(4)) table_ram (
    .clk           (clk),
    .write_enable  (ram_write),
    .write_bytes   (ram_bytes),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_address  (ram_read_address),
    .read_data     (ram_q)
  );

  // ===========================================================================
  // Arrival
  // ===========================================================================

  logic        offset_read;
  logic        arrive0_valid, arrive1_valid, arrive2_valid;
  logic [6:0]  arrive0_column, arrive1_column, arrive2_column;
  logic [9:0]  arrive0_raw, arrive1_raw;
  logic [35:0] offset_word;
  logic [9:0]  offset_high;
  logic [9:0]  arrive1_offset;
  logic signed [10:0] arrive2_d, even_d;
  logic [9:0]  arrive_row;
  logic        arrive_bank;
  logic [11:0] current_frame;

  assign offset_read    = pixel_valid && !pixel_column[0];
  assign arrive1_offset = arrive1_column[0] ? offset_high : offset_word[9:0];

  // rows count only between frame_start and frame_end
  logic in_frame;

  always_ff @(posedge clk) begin
    if (frame_start)    in_frame <= 1'b1;
    else if (frame_end) in_frame <= 1'b0;
    if (reset) in_frame <= 1'b0;
  end

  // the block-memory output is registered before the subtraction
  always_ff @(posedge clk) begin
    arrive0_valid  <= pixel_valid && in_frame;
    arrive0_column <= pixel_column;
    arrive0_raw    <= pixel_value;
    arrive1_valid  <= arrive0_valid;
    arrive1_column <= arrive0_column;
    arrive1_raw    <= arrive0_raw;
    offset_word    <= ram_q;
    if (arrive1_valid && !arrive1_column[0]) offset_high <= offset_word[27:18];

    arrive2_valid  <= arrive1_valid;
    arrive2_column <= arrive1_column;
    arrive2_d      <= $signed({1'b0, arrive1_raw}) - $signed({1'b0, arrive1_offset});
    if (arrive2_valid && !arrive2_column[0]) even_d <= arrive2_d;

    if (row_start) arrive_row <= row_number;
    if (frame_start) current_frame <= frame_number;

    if (reset) begin
      arrive0_valid <= 1'b0;
      arrive1_valid <= 1'b0;
      arrive2_valid <= 1'b0;
    end
  end

  // -- common-mode sums
  logic        hit;
  logic [7:0]  hit_count, count_next;
  logic signed [17:0] hit_sum, sum_next;
  logic        row_done;

  assign hit        = $signed({arrive2_d[10], arrive2_d}) < $signed(hit_level);
  assign row_done   = arrive2_valid && arrive2_column == 7'd127;
  assign count_next = (arrive2_column == 7'd0 ? 8'd0 : hit_count) + 8'(hit);
  assign sum_next   = (arrive2_column == 7'd0 ? 18'sd0 : hit_sum) + (hit ? 18'(arrive2_d) : 18'sd0);

  always_ff @(posedge clk) begin
    if (arrive2_valid) begin
      hit_count <= count_next;
      hit_sum   <= sum_next;
    end
    if (row_done) arrive_bank <= !arrive_bank;
    if (reset) arrive_bank <= 1'b0;
  end

  // -- write port: delay words, then offset writes
  logic       offset_pending;
  logic [6:0] pending_column;
  logic [9:0] pending_value;
  logic       delay_write;

  assign delay_write = arrive2_valid && arrive2_column[0];

  always_comb begin
    ram_write         = 1'b0;
    ram_bytes         = 4'b1111;
    ram_write_address = {2'b01, arrive_bank, arrive2_column[6:1]};
    ram_write_data    = {3'd0, arrive2_d, 11'd0, even_d};
    if (delay_write) begin
      ram_write = 1'b1;
    end else if (offset_pending) begin
      ram_write         = 1'b1;
      ram_bytes         = pending_column[0] ? 4'b1100 : 4'b0011;
      ram_write_address = {3'b000, pending_column[6:1]};
      ram_write_data    = {8'd0, pending_value, 8'd0, pending_value};
    end
  end

  // Delay writes never fall on two cycles in a row, so a pending offset write
  // waits at most one cycle.
  always_ff @(posedge clk) begin
    if (offset_write) begin
      offset_pending <= 1'b1;
      pending_column <= offset_column;
      pending_value  <= offset_value;
    end else if (!delay_write) begin
      offset_pending <= 1'b0;
    end
    if (reset) offset_pending <= 1'b0;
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
  logic [4:0]         step;
  logic signed [17:0] mode_sum;
  logic signed [35:0] product;
  logic signed [11:0] common_mode [2];
  logic [9:0]         mode_row;
  logic               mode_bank;
  logic [8:0]         trial;

  assign trial = {remainder, dividend[16]};

  always_ff @(posedge clk) begin
    case (mode_state)
      MODE_IDLE:
        if (row_done) begin
          divisor    <= count_next;
          dividend   <= 17'd65536 + 17'(count_next[7:1]);
          remainder  <= '0;
          step       <= 5'd0;
          mode_sum   <= sum_next;
          mode_row   <= arrive_row;
          mode_bank  <= arrive_bank;
          mode_state <= MODE_DIVIDE;
        end

      // restoring division, one quotient bit per cycle
      MODE_DIVIDE: begin
        dividend <= {dividend[15:0], 1'b0};
        if (trial >= {1'b0, divisor}) begin
          remainder <= 8'(trial - {1'b0, divisor});
          quotient  <= {quotient[15:0], 1'b1};
        end else begin
          remainder <= trial[7:0];
          quotient  <= {quotient[15:0], 1'b0};
        end
        step <= step + 5'd1;
        if (step == 5'd16) mode_state <= MODE_MULTIPLY;
      end

      MODE_MULTIPLY: begin
        product    <= mode_sum * $signed({1'b0, quotient});
        mode_state <= MODE_ROUND;
      end

      MODE_ROUND: begin
        if (divisor == 8'd0) common_mode[mode_bank] <= 12'sd0;
        else                 common_mode[mode_bank] <= 12'((product + 36'sd32768) >>> 16);
        mode_state <= MODE_DONE;
      end

      default: mode_state <= MODE_IDLE;
    endcase
    if (reset) mode_state <= MODE_IDLE;
  end

  // -- requests: a row when its common mode is stored, a frame end after it
  logic frame_end_pending;
  logic row_in_flight;

  assign row_in_flight = pixel_valid || arrive0_valid || arrive1_valid || arrive2_valid
                         || mode_state != MODE_IDLE;

  always_ff @(posedge clk) begin
    request_valid     <= 1'b0;
    request_frame_end <= 1'b0;
    if (mode_state == MODE_DONE) begin
      request_valid <= 1'b1;
      request_row   <= mode_row;
      request_bank  <= mode_bank;
      request_frame <= current_frame;
    end else if (frame_end_pending && !row_in_flight) begin
      request_valid     <= 1'b1;
      request_frame_end <= 1'b1;
      request_frame     <= current_frame;
    end

    if (frame_end && in_frame) frame_end_pending <= 1'b1;
    else if (!row_in_flight && mode_state != MODE_DONE) frame_end_pending <= 1'b0;

    if (reset) begin
      request_valid     <= 1'b0;
      frame_end_pending <= 1'b0;
    end
  end

  // ===========================================================================
  // Stream
  // ===========================================================================

  logic        streaming;
  logic        stream_read_bank;
  logic [6:0]  words_read;
  logic [7:0]  stream_step;
  logic [21:0] word_buffer [4];
  logic        word_arrived;
  logic [1:0]  word_slot;
  logic        stream_read;
  logic [7:0]  output_index;
  logic        output_active;

  // Arrival reads offsets on even columns, so the stream reads in the free
  // cycles and stays at most four words ahead of its output.
  assign output_index  = stream_step - 8'(STREAM_LATENCY - 2);
  assign output_active = streaming && stream_step >= 8'(STREAM_LATENCY - 2)
                         && stream_step < 8'(STREAM_LATENCY + 126);
  assign stream_read   = streaming && !offset_read && words_read < 7'd64
                         && words_read < (output_active ? 7'(output_index[7:1]) : 7'd0) + 7'd4;

  always_comb begin
    ram_read_address = {3'b000, pixel_column[6:1]};
    if (!offset_read) ram_read_address = {2'b01, stream_read_bank, words_read[5:0]};
  end

  always_ff @(posedge clk) begin
    word_arrived <= stream_read;
    word_slot    <= words_read[1:0];
    if (word_arrived) word_buffer[word_slot] <= {ram_q[32:22], ram_q[10:0]};

    if (stream_start) begin
      streaming        <= 1'b1;
      stream_read_bank <= stream_bank;
      words_read       <= '0;
      stream_step      <= '0;
    end else if (streaming) begin
      stream_step <= stream_step + 8'd1;
      if (stream_read) words_read <= words_read + 7'd1;
      if (stream_step == 8'(STREAM_LATENCY + 125)) streaming <= 1'b0;
    end
    if (reset) begin
      streaming    <= 1'b0;
      word_arrived <= 1'b0;
    end
  end

  // -- correction and threshold
  logic [21:0]        output_word;
  logic signed [10:0] output_d;
  logic signed [11:0] corrected;
  logic [11:0]        threshold_floor;
  logic               corrected_valid;
  logic               output_bank;

  assign output_word = word_buffer[output_index[2:1]];
  assign output_d    = output_index[0] ? $signed(output_word[21:11]) : $signed(output_word[10:0]);

  always_ff @(posedge clk) begin
    threshold_floor <= threshold == 12'd0 ? 12'd1 : threshold;
    output_bank     <= stream_read_bank;

    corrected_valid <= output_active;
    corrected       <= 12'(output_d) - common_mode[stream_read_bank];

    stream_valid      <= corrected_valid;
    stream_foreground <= corrected_valid && $signed({corrected[11], corrected}) >= $signed({1'b0, threshold_floor});
    stream_intensity  <= corrected > 12'sd1023 ? 10'd1023 : corrected[9:0];

    if (reset) begin
      corrected_valid <= 1'b0;
      stream_valid    <= 1'b0;
    end
  end

  logic unused;
  assign unused = ^{output_bank, offset_word[35:28], offset_word[17:10]};

endmodule
