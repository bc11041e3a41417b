// =============================================================================
// fraction_packetizer.sv : fraction and marker packets to the MAC
// =============================================================================

module fraction_packetizer
  import readout_pkg::*;
#(
  parameter int FRACTION_WORDS = 1 << 20
) (
  input  logic          clk,
  input  logic          reset,

  // sweep words
  input  logic          sweep_start,
  input  logic [31:0]   sweep_fraction,
  input  logic          sweep_word_valid,
  input  logic [35:0]   sweep_word,
  output logic          sweep_release,
  output logic          fraction_sent,

  // marker buffer, held while marker_pending; a marker is coming while the
  // buffer collects one or a marker word waits at the head of the FIFO
  input  logic          marker_pending,
  input  logic          marker_coming,
  input  logic [31:0]   marker_number,
  output logic [3:0]    marker_index,
  input  logic [35:0]   marker_word,
  input  logic [11:0]   marker_frame,
  output logic          marker_taken,
  output logic          marker_sent,

  // packet port
  output logic          packet_valid,
  output logic [7:0]    packet_data,
  output logic          packet_last,
  output logic [10:0]   packet_length,
  input  logic          packet_ready
);

  localparam int OFFSET_BITS = $clog2(FRACTION_WORDS + 1);
  localparam int FULL_WORDS  = FRACTION_PACKET_WORDS;
  localparam logic [OFFSET_BITS-1:0] END_OFFSET  = OFFSET_BITS'(FRACTION_WORDS);
  localparam logic [OFFSET_BITS-1:0] LAST_OFFSET = OFFSET_BITS'(FRACTION_WORDS > FULL_WORDS
                                                                ? FRACTION_WORDS - FULL_WORDS : 0);

  // ===========================================================================
  // Word pairs into the sweep buffer
  // ===========================================================================

  logic        even_valid;
  logic [35:0] even_word;
  logic        pair_push;
  logic        pair_pop;
  logic        head_valid;
  logic [71:0] head_pair;
  logic [10:0] pairs_stored;

  always_ff @(posedge clk) begin
    if (reset) begin
      even_valid <= 1'b0;
    end else if (sweep_word_valid) begin
      even_valid <= !even_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_word_valid && !even_valid) even_word <= sweep_word;
  end

  assign pair_push = sweep_word_valid && even_valid;

  sweep_buffer #(
    .WIDTH      (72),
    .DEPTH_BITS (9)
  ) buffer (
    .clk        (clk),
    .reset      (reset),
    .push       (pair_push),
    .push_data  ({even_word, sweep_word}),
    .pop        (pair_pop),
    .head_valid (head_valid),
    .head_data  (head_pair),
    .level      (pairs_stored)
  );

  // released a cycle late, which only holds the sweep back by one cycle
  always_ff @(posedge clk) begin
    sweep_release <= pair_pop && !reset;
  end

  // ===========================================================================
  // Fraction packet sequence
  // ===========================================================================

  logic                   fraction_active;
  logic [31:0]            fraction_number;
  logic [OFFSET_BITS-1:0] fraction_offset;
  logic [8:0]             packet_words;
  logic                   packet_is_last;
  logic [10:0]            fraction_length;
  logic                   fraction_ready;

  // Next packet's size and readiness, registered in up to three steps. Packet
  // starts are at least 16 cycles apart, so the lag never shows. A fraction
  // packet does not start while a marker is coming, so markers that wait go
  // one after the other and at most one fraction packet passes between them.
  // The coming flag is a cycle late: the cycle before the buffer turns
  // pending it still shows the marker being collected.
  always_ff @(posedge clk) begin
    packet_is_last  <= fraction_offset >= LAST_OFFSET;
    packet_words    <= fraction_offset >= LAST_OFFSET ? 9'(END_OFFSET - fraction_offset) : 9'(FULL_WORDS);
    fraction_length <= 11'd16 + {packet_words[8:1], 3'd0} + 11'(packet_words[8:1]);
    fraction_ready  <= fraction_active && fraction_offset != END_OFFSET && pairs_stored >= 11'(packet_words[8:1])
                       && !marker_coming;
  end

  // ===========================================================================
  // Byte serializer
  // ===========================================================================

  logic         busy;
  logic         sending_marker;
  logic         sending_last;
  logic [127:0] shift;
  logic [10:0]  bytes_left;
  logic [4:0]   unit_left;
  logic [31:0]  sequence_fraction;
  logic [31:0]  sequence_marker;
  logic [31:0]  sequence_number;
  logic         start_marker;
  logic         start_fraction;
  logic         byte_taken;
  logic         unit_end;
  logic         at_unit_end;
  logic         at_last_byte;
  logic [63:0]  next_marker_word;

  // The byte position flags and the next marker word are registered ahead of
  // use, so the link's ready only selects between prepared values.
  assign start_marker   = !busy && marker_pending;
  assign start_fraction = !busy && !marker_pending && fraction_ready;

  // A pending marker decides the type of the next packet, so it also selects
  // the sequence number that the header takes and one adder advances.
  assign sequence_number = marker_pending ? sequence_marker : sequence_fraction;
  assign byte_taken     = packet_valid && packet_ready;
  assign unit_end       = byte_taken && at_unit_end;
  assign pair_pop       = unit_end && !sending_marker;

  logic [10:0] bytes_left_next;
  logic [4:0]  unit_left_next;

  always_comb begin
    bytes_left_next = bytes_left;
    unit_left_next  = unit_left;
    if (start_marker) begin
      bytes_left_next = 11'd16 + 11'd8 * 11'(MARKER_WORDS);
      unit_left_next  = 5'd16;
    end else if (start_fraction) begin
      bytes_left_next = fraction_length;
      unit_left_next  = 5'd16;
    end else if (byte_taken) begin
      bytes_left_next = bytes_left - 1'b1;
      if (at_unit_end)         unit_left_next = sending_marker ? 5'd8 : 5'd9;
      else                     unit_left_next = unit_left - 1'b1;
    end
  end

  // The flags are worked out for each case from registers, and the link's
  // ready only picks one: a packet start loads a unit of 16 bytes and at
  // least 16 bytes, so neither flag; a byte taken makes the unit end next
  // when two bytes of a unit that is not the last are left (a reloaded unit
  // holds 8 or 9); otherwise the flags hold.
  always_ff @(posedge clk) begin
    bytes_left       <= reset ? 11'd0 : bytes_left_next;
    unit_left        <= reset ? 5'd0 : unit_left_next;
    if (reset || start_marker || start_fraction) begin
      at_unit_end  <= 1'b0;
      at_last_byte <= 1'b0;
    end else if (byte_taken) begin
      at_unit_end  <= !at_unit_end && unit_left == 5'd2 && bytes_left != 11'd2;
      at_last_byte <= bytes_left == 11'd2;
    end
    next_marker_word <= {marker_index, marker_word[35:16], 12'd0, marker_frame, marker_word[15:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy              <= 1'b0;
      sending_marker    <= 1'b0;
      sending_last      <= 1'b0;
      marker_index      <= '0;
      packet_length     <= '0;
      sequence_fraction <= '0;
      sequence_marker   <= '0;
      fraction_active   <= 1'b0;
      fraction_number   <= '0;
      fraction_offset   <= '0;
    end else begin
      if (sweep_start && !fraction_active) begin
        fraction_active <= 1'b1;
        fraction_number <= sweep_fraction;
        fraction_offset <= '0;
      end

      // packet start, header first
      if (start_marker) begin
        busy            <= 1'b1;
        sending_marker  <= 1'b1;
        sending_last    <= 1'b0;
        packet_length   <= 11'd16 + 11'd8 * 11'(MARKER_WORDS);
        marker_index    <= '0;
        sequence_marker <= sequence_number + 1'b1;
      end else if (start_fraction) begin
        busy              <= 1'b1;
        sending_marker    <= 1'b0;
        sending_last      <= packet_is_last;
        packet_length     <= fraction_length;
        sequence_fraction <= sequence_number + 1'b1;
        fraction_offset   <= fraction_offset + OFFSET_BITS'(packet_words);
      end

      // byte out, next unit loaded with the last byte of the previous one
      if (byte_taken) begin
        if (at_last_byte) begin
          busy <= 1'b0;
          if (!sending_marker && sending_last) fraction_active <= 1'b0;
        end
        if (unit_end && sending_marker) marker_index <= marker_index + 1'b1;
      end
    end
  end

  // The shift register takes its next value from a two-way select worked
  // out from registers (the next unit or the next byte while busy, the
  // header of the packet that starts otherwise). Its enable is one function
  // of four flip-flops (busy, the link's ready, marker_pending,
  // fraction_ready): while busy it is a byte taken, otherwise a packet start.
  // It is not gated by reset, which clears busy: whatever the register takes
  // in reset is replaced by the header of the next packet before a byte of
  // it is offered. Synthesis may still derive a synchronous reset for the
  // bits that load zeros, one LUT behind this enable.
  logic [127:0] shift_taken;
  logic [127:0] shift_header;
  logic         shift_load;

  assign shift_taken  = !at_unit_end    ? shift << 8
                      : sending_marker  ? {next_marker_word, 64'd0}
                      :                   {head_pair, 56'd0};
  assign shift_header = marker_pending  ? {DATA_MAGIC, PACKET_MARKER, 8'd0, sequence_number,
                                           marker_number, 32'd0}
                      :                   {DATA_MAGIC, PACKET_FRACTION, {7'd0, packet_is_last},
                                           sequence_number, fraction_number,
                                           24'(fraction_offset), 8'd0};
  assign shift_load   = busy ? packet_ready : marker_pending || fraction_ready;

  always_ff @(posedge clk)
    if (shift_load) shift <= busy ? shift_taken : shift_header;

  assign packet_valid  = busy && !reset;
  assign packet_data   = shift[127:120];
  assign packet_last   = at_last_byte;
  assign marker_taken  = start_marker;
  assign marker_sent   = byte_taken && at_last_byte && sending_marker;
  assign fraction_sent = byte_taken && at_last_byte && !sending_marker && sending_last;

  logic unused;
  assign unused = head_valid;

endmodule
