// =============================================================================
// event_packetizer.sv : ring words to event packets
// =============================================================================

module event_packetizer
  import readout_pkg::*;
#(
  parameter int BUFFER_BITS = 9
) (
  input  logic         clk,
  input  logic         reset,

  // ring read data, two SRAM words per ring word
  input  logic         response_valid,
  input  logic [35:0]  response_data,
  output logic         word_popped,
  output logic         lengths_room,

  output logic         marker_sent,

  // packet port
  output logic         packet_valid,
  output logic [7:0]   packet_data,
  output logic         packet_last,
  output logic [10:0]  packet_length,
  input  logic         packet_ready
);

  localparam int LENGTH_BITS = 5;
  localparam int LENGTH_ROOM = 16;

  // ===========================================================================
  // Word assembly
  // ===========================================================================

  logic        response_second;
  logic [31:0] response_high;
  logic        push;
  logic [63:0] push_word;
  logic        marker_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_second <= 1'b0;
      push            <= 1'b0;
    end else begin
      if (response_valid) response_second <= !response_second;
      push <= response_valid && response_second;
    end
  end

  // The last marker word is recognized as the word is assembled.
  always_ff @(posedge clk) begin
    if (response_valid && !response_second) response_high <= response_data[31:0];
    push_word  <= {response_high, response_data[31:0]};
    marker_end <= {response_high[7:0], response_data[31:28]} == '0
                  && response_high[31:28] == 4'(MARKER_WORDS - 1);
  end

  // ===========================================================================
  // Packet cuts
  // ===========================================================================

  // A packet closes at 180 words or at the last word of a frame marker. Each
  // cut is queued with its word count, so a packet starts only once all of
  // its words are in the buffer.
  logic [7:0]           packet_words;
  logic [7:0]           packet_words_next;
  logic                 cut;
  logic [8:0]           lengths [1 << LENGTH_BITS];
  logic [LENGTH_BITS:0] lengths_written;
  logic [LENGTH_BITS:0] lengths_read;
  logic [LENGTH_BITS:0] lengths_count;
  logic                 start;

  assign packet_words_next = packet_words + 1'b1;
  assign cut               = push && (marker_end || packet_words == 8'(EVENT_PACKET_WORDS - 1));

  always_ff @(posedge clk) begin
    if (cut) lengths[lengths_written[LENGTH_BITS-1:0]] <= {marker_end, packet_words_next};
  end

  assign lengths_count = lengths_written - lengths_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_words    <= '0;
      lengths_written <= '0;
      lengths_room    <= 1'b0;
    end else begin
      if (cut)       packet_words <= '0;
      else if (push) packet_words <= packet_words_next;
      if (cut) lengths_written <= lengths_written + 1'b1;
      lengths_room <= lengths_count < (LENGTH_BITS+1)'(LENGTH_ROOM);
    end
  end

  // ===========================================================================
  // Word buffer
  // ===========================================================================

  logic [63:0]          memory [1 << BUFFER_BITS];
  logic [BUFFER_BITS:0] write_pointer;
  logic [BUFFER_BITS:0] read_pointer;
  logic [63:0]          read_data;
  logic [63:0]          head_word;
  logic                 head_valid;
  logic                 fetch;
  logic                 fetch_pending;

  assign fetch = !head_valid && !fetch_pending && write_pointer != read_pointer;

  always_ff @(posedge clk) begin
    if (push) memory[write_pointer[BUFFER_BITS-1:0]] <= push_word;
  end

  // The block RAM output is copied into a fabric register before the byte
  // multiplexer, because its clock-to-output takes most of the cycle.
  always_ff @(posedge clk) begin
    if (fetch) read_data <= memory[read_pointer[BUFFER_BITS-1:0]];
    if (fetch_pending) head_word <= read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fetch_pending <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      if (push)  write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer  <= read_pointer + 1'b1;
      fetch_pending <= fetch;
      if (fetch_pending)    head_valid <= 1'b1;
      else if (word_popped) head_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Byte serializer
  // ===========================================================================

  logic         busy;
  logic         closing_marker;
  logic [127:0] shift;
  logic [10:0]  bytes_left;
  logic [4:0]   unit_left;
  logic [31:0]  sequence_number;
  logic [31:0]  words_sent;
  logic         length_ready;
  logic         length_marker;
  logic [7:0]   start_words;
  logic [10:0]  start_bytes;
  logic         byte_taken;
  logic         unit_end;
  logic         at_unit_end;
  logic         at_last_byte;
  logic         output_valid;
  logic         output_free;
  logic         spare_valid;
  logic [7:0]   spare_data;
  logic         spare_last;

  // The next packet starts once the output stage has handed on the last one,
  // because packet_length belongs to the bytes the port shows.
  assign start       = !busy && length_ready && !output_valid && !spare_valid;
  assign byte_taken  = busy && !spare_valid;
  assign unit_end    = byte_taken && at_unit_end;
  assign word_popped = unit_end;

  // Flags of the byte after the one taken, from the counts before the take.
  always_ff @(posedge clk) begin
    if (reset) begin
      bytes_left   <= '0;
      unit_left    <= '0;
      at_unit_end  <= 1'b0;
      at_last_byte <= 1'b0;
    end else if (start) begin
      bytes_left   <= start_bytes;
      unit_left    <= 5'd16;
      at_unit_end  <= 1'b0;
      at_last_byte <= 1'b0;
    end else if (byte_taken) begin
      bytes_left   <= bytes_left - 1'b1;
      unit_left    <= at_unit_end ? 5'd8 : unit_left - 1'b1;
      at_unit_end  <= !at_unit_end && unit_left == 5'd2 && bytes_left != 11'd2;
      at_last_byte <= bytes_left == 11'd2;
    end
  end

  // The next packet's size is taken from the queue ahead of its start.
  always_ff @(posedge clk) begin
    if (reset) begin
      length_ready <= 1'b0;
      lengths_read <= '0;
    end else if (!length_ready && lengths_count != '0) begin
      length_ready <= 1'b1;
      lengths_read <= lengths_read + 1'b1;
    end else if (start) begin
      length_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!length_ready) begin
      {length_marker, start_words} <= lengths[lengths_read[LENGTH_BITS-1:0]];
      start_bytes <= 11'd16 + {lengths[lengths_read[LENGTH_BITS-1:0]][7:0], 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy            <= 1'b0;
      closing_marker  <= 1'b0;
      packet_length   <= '0;
      sequence_number <= '0;
      words_sent      <= '0;
    end else begin
      if (start) begin
        busy            <= 1'b1;
        closing_marker  <= length_marker;
        packet_length   <= start_bytes;
        sequence_number <= sequence_number + 1'b1;
        words_sent      <= words_sent + 32'(start_words);
      end
      if (byte_taken && at_last_byte) busy <= 1'b0;
    end
  end

  // header first, next word loaded with the last byte of the previous unit
  always_ff @(posedge clk) begin
    if (start)
      shift <= {DATA_MAGIC, PACKET_EVENT, 8'd0, sequence_number, words_sent,
                8'd0, start_words, 16'd0};
    else if (byte_taken)
      shift <= at_unit_end ? {head_word, 64'd0} : shift << 8;
  end

  assign marker_sent = byte_taken && at_last_byte && closing_marker;

  // ===========================================================================
  // Output stage
  // ===========================================================================

  // packet_ready only moves this stage, and the serializer sees whether the
  // spare byte register is free, so the ready reaches a dozen flip-flops
  // through one LUT.
  assign output_free = packet_ready || !output_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end else if (output_free) begin
      output_valid <= spare_valid || busy;
      spare_valid  <= 1'b0;
    end else if (byte_taken) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      packet_data <= spare_valid ? spare_data : shift[127:120];
      packet_last <= spare_valid ? spare_last : at_last_byte;
    end
    if (!spare_valid) begin
      spare_data <= shift[127:120];
      spare_last <= at_last_byte;
    end
  end

  assign packet_valid = output_valid && !reset;

  logic unused;
  assign unused = ^response_data[35:32];

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!reset && unit_end && !head_valid)
      $fatal(1, "event_packetizer: word sent before it was fetched");
    if (!reset && push && write_pointer == read_pointer + (BUFFER_BITS+1)'(1 << BUFFER_BITS))
      $fatal(1, "event_packetizer: word buffer overrun");
    if (!reset && cut && lengths_count == (LENGTH_BITS+1)'(1 << LENGTH_BITS))
      $fatal(1, "event_packetizer: packet length queue overrun");
  end
`endif

endmodule
