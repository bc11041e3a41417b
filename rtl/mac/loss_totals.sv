// =============================================================================
// loss_totals.sv : loss totals from outgoing frame markers
// =============================================================================

module loss_totals (
  input  logic        clk,
  input  logic        reset,
  output logic        busy,

  // data packet bytes as accepted
  input  logic        tap_valid,
  input  logic [7:0]  tap_data,
  input  logic        tap_last,

  // receive losses
  input  logic        frame_error,
  input  logic        frame_overflow,

  // register read, data one cycle later
  input  logic        read,
  input  logic [5:0]  read_index,
  output logic [31:0] read_data
);

  localparam logic [5:0] TOTAL_MARKERS  = 6'd0;
  localparam logic [5:0] TOTAL_LOSSES   = 6'd5;
  localparam logic [5:0] TOTAL_ELECTRON = 6'd15;
  localparam logic [5:0] TOTAL_ERROR    = 6'd16;
  localparam logic [5:0] TOTAL_OVERFLOW = 6'd17;

  // ---------------------------------------------------------------------------
  // marker words in the packet stream
  // ---------------------------------------------------------------------------
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_last;
  logic [3:0]  position;
  logic        in_words;
  logic [55:0] word_head;
  logic [63:0] word;
  logic        word_done;
  logic        word_last;
  logic        marker;

  always_ff @(posedge clk)
    if (reset) byte_valid <= 1'b0;
    else       byte_valid <= tap_valid;

  always_ff @(posedge clk) begin
    byte_data <= tap_data;
    byte_last <= tap_last;
  end

  // The packet type and the intensity field are known before the word ends,
  // so the marker test is registered ahead of the last byte.
  logic marker_packet;
  logic intensity_zero;

  assign word      = {word_head, byte_data};
  assign word_done = byte_valid && word_last;
  assign marker    = word_done && marker_packet && intensity_zero;

  always_ff @(posedge clk)
    if (byte_valid) begin
      if (!in_words && position == 4'd2)
        marker_packet <= byte_data == 8'd2 || byte_data == 8'd3;
      if (position[2:0] == 3'd4)
        intensity_zero <= word_head[7:0] == 8'd0 && byte_data[7:4] == 4'd0;
    end

  // The byte position wraps every 16 bytes, because the header is told apart
  // by in_words and words only need the low three bits. The last byte of a
  // word is flagged one byte ahead, to keep the marker test short.
  always_ff @(posedge clk)
    if (reset) begin
      position  <= '0;
      in_words  <= 1'b0;
      word_last <= 1'b0;
    end else if (byte_valid) begin
      position  <= byte_last ? '0 : position + 1'b1;
      in_words  <= byte_last ? 1'b0 : (in_words || position == 4'd15);
      word_last <= !byte_last && (in_words || position == 4'd15) && position[2:0] == 3'd6;
      word_head <= word[55:0];
    end

  // ---------------------------------------------------------------------------
  // update job per marker word
  // ---------------------------------------------------------------------------
  // Each marker word becomes up to five updates. Their index, amount and count
  // are loaded when the word arrives and shifted one step per issue.
  logic [35:0] payload;
  logic [3:0]  word_index;
  logic        job_active;
  logic [2:0]  job_left;
  logic [5:0]  job_index;
  logic [31:0] job_amount;
  logic [31:0] job_next;
  logic [3:0]  job_flags;
  logic        job_flag_mode;
  logic        issue;
  logic        event_issue;
  logic [5:0]  issue_index;
  logic [31:0] issue_amount;
  logic        error_pending;
  logic        overflow_pending;
  logic [2:0]  in_flight;
  logic [5:0]  clear_index;
  logic        clearing;

  assign payload    = {word[59:40], word[15:0]};
  assign word_index = word[63:60];

  // A register read takes the read port for its cycle and the job waits.
  assign issue       = job_active && !read;
  assign event_issue = !job_active && !read && in_flight == 3'd0 && !clearing &&
                       (error_pending || overflow_pending);
  assign busy        = job_active || clearing;

  assign issue_index  = job_active ? job_index
                      : error_pending ? TOTAL_ERROR : TOTAL_OVERFLOW;
  assign issue_amount = job_active ? job_amount : 32'd1;

  always_ff @(posedge clk)
    if (reset) begin
      job_active <= 1'b0;
    end else if (marker) begin
      job_flag_mode <= word_index == 4'd0;
      job_flags     <= payload[3:0];
      case (word_index)
        4'd0: begin
          job_active <= 1'b1;
          job_left   <= 3'd4;
          job_index  <= TOTAL_MARKERS;
          job_amount <= 32'd1;
        end
        4'd3: begin
          job_active <= 1'b1;
          job_left   <= 3'd0;
          job_index  <= TOTAL_ELECTRON;
          job_amount <= {6'd0, payload[25:0]};
        end
        4'd4, 4'd5, 4'd6, 4'd7, 4'd8: begin
          job_active <= 1'b1;
          job_left   <= 3'd1;
          job_index  <= TOTAL_LOSSES + {1'b0, word_index - 4'd4, 1'b0};
          job_amount <= {16'd0, payload[35:20]};
          job_next   <= {16'd0, payload[19:4]};
        end
        default: ;
      endcase
    end else if (issue) begin
      job_index  <= job_index + 1'b1;
      job_amount <= job_flag_mode ? {31'd0, job_flags[0]} : job_next;
      job_flags  <= job_flags >> 1;
      job_left   <= job_left - 1'b1;
      if (job_left == 3'd0) job_active <= 1'b0;
    end

  always_ff @(posedge clk)
    if (reset) begin
      error_pending    <= 1'b0;
      overflow_pending <= 1'b0;
    end else begin
      if (frame_error)                        error_pending    <= 1'b1;
      else if (event_issue && error_pending)  error_pending    <= 1'b0;
      if (frame_overflow)                     overflow_pending <= 1'b1;
      else if (event_issue && !error_pending) overflow_pending <= 1'b0;
    end

  // ---------------------------------------------------------------------------
  // read-modify-write, one update per cycle
  // ---------------------------------------------------------------------------
  // Updates in flight never share an address: a job touches distinct totals
  // and the receive events start only with the pipeline empty.
  (* ram_style = "block" *)
  logic [31:0] total_memory [64];
  logic [5:0]  read_address;
  logic [31:0] read_word;
  logic [5:0]  index_1;
  logic [5:0]  index_2;
  logic [5:0]  index_3;
  logic [31:0] amount_1;
  logic [31:0] amount_2;
  logic [31:0] value_2;
  logic [32:0] sum;
  logic [31:0] value_3;
  logic        write_3;

  assign read_address = read ? read_index : issue_index;
  assign read_data    = read_word;
  assign sum          = {1'b0, value_2} + {1'b0, amount_2};

  always_ff @(posedge clk) begin
    read_word <= total_memory[read_address];
    if (clearing)     total_memory[clear_index] <= '0;
    else if (write_3) total_memory[index_3]     <= value_3;
  end

  always_ff @(posedge clk)
    if (reset) begin
      in_flight   <= '0;
      write_3     <= 1'b0;
      clearing    <= 1'b1;
      clear_index <= '0;
    end else begin
      in_flight <= {in_flight[1:0], issue || event_issue};
      write_3   <= in_flight[1];
      if (clearing) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == '1) clearing <= 1'b0;
      end
    end

  always_ff @(posedge clk) begin
    index_1  <= issue_index;
    amount_1 <= issue_amount;
    index_2  <= index_1;
    amount_2 <= amount_1;
    value_2  <= read_word;
    index_3  <= index_2;
    value_3  <= sum[32] ? '1 : sum[31:0];
  end

endmodule
