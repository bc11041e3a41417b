// =============================================================================
// variant_core.sv : counting variant, fraction accumulator
// =============================================================================

module variant_core
  import readout_pkg::*;
#(
  parameter int SRAM_READ_LATENCY = 5,
  parameter int FRACTION_LINES    = 2048
) (
  input  logic         sys_clk,
  input  logic         sys_reset,

  // records and marker words
  input  logic         record_valid,
  input  logic [63:0]  record_data,
  input  logic         record_marker,
  output logic         record_ready,

  // SRAM controller
  output logic         sram_request_valid,
  input  logic         sram_request_ready,
  output logic         sram_request_write,
  output logic [20:0]  sram_request_address,
  output logic [35:0]  sram_request_data,
  input  logic         sram_response_valid,
  input  logic [35:0]  sram_response_data,

  // packets to the MAC
  output logic         packet_valid,
  output logic [7:0]   packet_data,
  output logic         packet_last,
  output logic [10:0]  packet_length,
  input  logic         packet_ready,

  // frame table
  output logic [11:0]  frame_table_frame,
  input  logic [47:0]  frame_table_timestamp,
  input  logic [15:0]  frame_table_scan,

  // register window
  input  logic         variant_register_write,
  input  logic         variant_register_read,
  input  logic [5:0]   variant_register_address,
  input  logic [31:0]  variant_register_write_data,
  output logic [31:0]  variant_register_read_data,
  output logic [31:0]  variant_status
);

  localparam int FRACTION_WORDS = FRACTION_LINES * 512;
  localparam int TABLE_DEPTH    = 8;

  typedef enum logic [1:0] {
    MODE_CLEAR,
    MODE_WAIT,
    MODE_ACCUMULATE
  } mode_t;

  typedef enum logic [1:0] {
    MARKER_FREE,
    MARKER_COLLECTING,
    MARKER_PENDING,
    MARKER_SENDING
  } marker_state_t;

  mode_t         mode;
  marker_state_t marker_state;

  // ===========================================================================
  // Record intake
  // ===========================================================================

  logic        word_is_marker;
  logic [3:0]  word_index;
  logic [10:0] word_x;
  logic [10:0] word_y;
  logic [2:0]  word_k;
  logic        marker_accepting;
  logic        draining;
  logic        intake_busy;
  logic        marker_hold;
  logic        take;
  logic        take_record;
  logic        take_marker;
  logic        record_in_range;
  logic        record_added;
  logic        record_dropped;
  logic        word_malformed;

  assign word_is_marker = record_marker;
  assign word_index     = record_data[63:60];
  assign word_x         = record_data[RECORD_X_MSB:RECORD_X_LSB+1];
  assign word_y         = record_data[RECORD_Y_MSB:RECORD_Y_LSB+1];
  assign word_k         = record_data[RECORD_K_MSB:RECORD_K_LSB];

  assign marker_accepting = marker_state == MARKER_FREE || marker_state == MARKER_COLLECTING;

  // Ready depends on the word only to hold a marker. A marker waits for a busy
  // buffer and for the lookup register to empty, so a frame end never waits
  // for a record that is itself waiting for a free table entry.
  assign record_ready = !sys_reset && !intake_busy && !draining
                        && (!word_is_marker || (marker_accepting && !marker_hold));

  assign take            = record_valid && record_ready;
  assign take_record     = take && !word_is_marker;
  assign take_marker     = take && word_is_marker;
  assign record_in_range = 32'(word_y) < 32'(FRACTION_LINES);
  assign record_added    = take_record && word_k != '0 && mode == MODE_ACCUMULATE && record_in_range;
  assign record_dropped  = take_record && word_k != '0 && !(mode == MODE_ACCUMULATE && record_in_range);

  // ===========================================================================
  // Accumulator
  // ===========================================================================

  logic        bank;
  logic        accumulator_idle;
  logic [11:0] lost;
  logic        coalesced;
  logic        clear_busy;
  logic        sweep_start;
  logic        sweep_go;
  logic        sweep_go_bank;
  logic        sweep_reading;
  logic        sweep_word_valid;
  logic [35:0] sweep_word;
  logic        sweep_release;
  logic        response_error;

  fraction_accumulator #(
    .SRAM_READ_LATENCY (SRAM_READ_LATENCY),
    .FRACTION_WORDS    (FRACTION_WORDS),
    .TABLE_DEPTH       (TABLE_DEPTH),
    .SWEEP_CAPACITY    (1024)
  ) accumulator (
    .clk                  (sys_clk),
    .reset                (sys_reset),
    .record_load          (record_added),
    .record_address       ({word_y, word_x[10:2]}),
    .record_lane          (word_x[1:0]),
    .record_k             (word_k),
    .intake_busy          (intake_busy),
    .marker_hold          (marker_hold),
    .bank                 (bank),
    .idle                 (accumulator_idle),
    .lost                 (lost),
    .coalesced            (coalesced),
    .clear_busy           (clear_busy),
    .sweep_start          (sweep_go),
    .sweep_bank           (sweep_go_bank),
    .sweep_busy           (sweep_reading),
    .sweep_word_valid     (sweep_word_valid),
    .sweep_word           (sweep_word),
    .sweep_release        (sweep_release),
    .sram_request_valid   (sram_request_valid),
    .sram_request_ready   (sram_request_ready),
    .sram_request_write   (sram_request_write),
    .sram_request_address (sram_request_address),
    .sram_request_data    (sram_request_data),
    .sram_response_valid  (sram_response_valid),
    .sram_response_data   (sram_response_data),
    .response_error       (response_error)
  );

  // saturating counter adds
  function automatic logic [15:0] add_saturating16(input logic [15:0] value,
                                                   input logic [15:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + {1'b0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [31:0] add_saturating32(input logic [31:0] value,
                                                   input logic [31:0] increment);
    logic [32:0] sum;
    sum = {1'b0, value} + {1'b0, increment};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // ===========================================================================
  // Marker buffer and frame end
  // ===========================================================================

  logic [35:0] marker_memory [16];
  logic [31:0] marker_number;
  logic [47:0] marker_timestamp;
  logic [15:0] marker_scan;
  logic [31:0] marker_counts;
  logic [3:0]  marker_index;
  logic [35:0] marker_word;
  logic [11:0] marker_frame;
  logic        frame_end;
  logic        marker_taken;
  logic        marker_sent;
  logic [15:0] frame_drops;
  logic [15:0] frame_saturations;

  // Word 8 starts the drain and the frame end follows one cycle after the
  // accumulator is idle. The frame table answers two cycles after the frame
  // is asked, and the marker's frame is set nine words before the frame end.

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      marker_state  <= MARKER_FREE;
      draining      <= 1'b0;
      frame_end     <= 1'b0;
      marker_frame  <= '0;
    end else begin
      frame_end <= draining && accumulator_idle && !frame_end;

      if (take_marker && word_index < 4'(MARKER_WORDS)) begin
        marker_frame <= record_data[RECORD_FRAME_MSB:RECORD_FRAME_LSB];
        marker_state <= MARKER_COLLECTING;
        if (word_index == 4'(MARKER_WORDS - 1)) draining <= 1'b1;
      end

      if (frame_end) begin
        draining     <= 1'b0;
        marker_state <= MARKER_PENDING;
      end

      if (marker_taken) marker_state <= MARKER_SENDING;
      if (marker_sent)  marker_state <= MARKER_FREE;
    end
  end

  // marker words in distributed RAM
  // Words 1, 2 and 8 are replaced at the frame end, so they are read from
  // their own registers and their RAM copies are never sent.
  always_ff @(posedge sys_clk) begin
    if (take_marker && word_index < 4'(MARKER_WORDS)) begin
      marker_memory[word_index] <= {record_data[59:40], record_data[15:0]};
    end
    if (take_marker && word_index == 4'd0) marker_number <= {record_data[59:40], record_data[15:4]};
    if (frame_end) begin
      marker_timestamp <= frame_table_timestamp;
      marker_scan      <= frame_table_scan;
      marker_counts    <= {frame_drops, add_saturating16(frame_saturations, 16'(lost))};
    end
  end

  assign marker_word = marker_index == 4'd1 ? marker_timestamp[35:0]
                     : marker_index == 4'd2 ? {marker_timestamp[47:36], marker_scan, 8'd0}
                     : marker_index == 4'd8 ? {marker_counts, 4'd0}
                     :                        marker_memory[marker_index];

  assign frame_table_frame = marker_frame;

  // ===========================================================================
  // Per-frame counts
  // ===========================================================================

  // intake events are counted a cycle after the word is taken
  logic [2:0] dropped_now;
  logic [2:0] added_now;
  logic       malformed_now;

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      dropped_now   <= '0;
      added_now     <= '0;
      malformed_now <= 1'b0;
    end else begin
      dropped_now   <= record_dropped ? word_k : 3'd0;
      added_now     <= record_added ? word_k : 3'd0;
      malformed_now <= word_malformed;
    end
  end

  always_ff @(posedge sys_clk) begin
    if (sys_reset || frame_end) begin
      frame_drops       <= '0;
      frame_saturations <= '0;
    end else begin
      frame_drops       <= add_saturating16(frame_drops, 16'(dropped_now));
      frame_saturations <= add_saturating16(frame_saturations, 16'(lost));
    end
  end

  // ===========================================================================
  // Fraction control
  // ===========================================================================

  logic [15:0] frames_per_fraction;
  logic [15:0] frames_in_fraction;
  logic [31:0] fraction_number;
  logic [31:0] sweep_fraction;
  logic        sweep_busy;
  logic        swap_held;
  logic        swap_due;
  logic        fraction_sent;
  logic [31:0] ended_frame;
  logic [31:0] swaps_held;
  logic        sweep_packets_done;

  assign ended_frame = marker_number;

  // Accumulation may start at the end of the clear only while no word of the
  // frame in progress has been taken, because such a word was dropped.
  logic frame_begun;

  always_ff @(posedge sys_clk) begin
    if (sys_reset || frame_end) begin
      frame_begun <= 1'b0;
    end else if (take) begin
      frame_begun <= 1'b1;
    end
  end

  // Frame ends are at least nine words apart, so the swap condition and the
  // saturating counts' next values are registered without ever being stale
  // at a frame end.
  logic [15:0] frames_in_fraction_next;
  logic        swaps_held_full;

  always_ff @(posedge sys_clk) begin
    swap_due <= mode == MODE_ACCUMULATE
                && 17'(frames_in_fraction) + 17'd1 >= 17'(frames_per_fraction);
    frames_in_fraction_next <= add_saturating16(frames_in_fraction, 16'd1);
    swaps_held_full <= swaps_held == '1;
  end

`ifndef SYNTHESIS
  always_ff @(posedge sys_clk) begin
    if (!sys_reset && frame_end && frames_in_fraction_next != add_saturating16(frames_in_fraction, 16'd1))
      $error("frames_in_fraction_next is stale at a frame end");
    if (!sys_reset && frame_end && swaps_held_full != (swaps_held == '1))
      $error("swaps_held_full is stale at a frame end");
  end
`endif

  assign sweep_start = frame_end && swap_due && !sweep_busy;

  // A fraction is numbered by its first frame, which is known only at that
  // frame's end because a stripe reset can restart the frame counter.
  logic [31:0] sweep_number;
  assign sweep_number = frames_in_fraction == '0 ? ended_frame : fraction_number;

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      mode               <= MODE_CLEAR;
      bank               <= 1'b0;
      frames_in_fraction <= '0;
      fraction_number    <= '0;
      sweep_fraction     <= '0;
      sweep_busy         <= 1'b0;
      swap_held          <= 1'b0;
      swaps_held         <= '0;
    end else begin
      // A word taken in the last cycle of the clear counts as taken during it.
      if (mode == MODE_CLEAR && !clear_busy) begin
        if ((frame_begun && !frame_end) || take) mode <= MODE_WAIT;
        else                                      mode <= MODE_ACCUMULATE;
      end

      if (frame_end && mode != MODE_ACCUMULATE) fraction_number <= ended_frame + 1'b1;

      if (frame_end && mode == MODE_WAIT) begin
        mode               <= MODE_ACCUMULATE;
        bank               <= 1'b0;
        frames_in_fraction <= '0;
      end

      if (frame_end && mode == MODE_ACCUMULATE) begin
        if (sweep_start) begin
          sweep_busy         <= 1'b1;
          sweep_fraction     <= sweep_number;
          bank               <= !bank;
          fraction_number    <= ended_frame + 1'b1;
          frames_in_fraction <= '0;
          swap_held          <= 1'b0;
        end else begin
          if (swap_due && !swap_held && !swaps_held_full) swaps_held <= swaps_held + 1'b1;
          swap_held          <= swap_due;
          fraction_number    <= sweep_number;
          frames_in_fraction <= frames_in_fraction_next;
        end
      end

      if (sweep_busy && sweep_packets_done && !sweep_reading) sweep_busy <= 1'b0;
    end
  end

  // The sweep starts in the accumulator and the packetizer a cycle after the
  // frame end that decides it, from registers, because both sit far from the
  // fraction control. The bank to sweep is the one before the swap.
  always_ff @(posedge sys_clk) begin
    if (sys_reset) sweep_go <= 1'b0;
    else           sweep_go <= sweep_start;
    if (sweep_start) sweep_go_bank <= bank;
  end

  // The last packet can leave before the last clear write is accepted, so the
  // two are tracked apart and the sweep ends when both are done.
  always_ff @(posedge sys_clk) begin
    if (sys_reset || sweep_start) begin
      sweep_packets_done <= 1'b0;
    end else if (fraction_sent) begin
      sweep_packets_done <= 1'b1;
    end
  end

  // ===========================================================================
  // Packets
  // ===========================================================================

  fraction_packetizer #(
    .FRACTION_WORDS (FRACTION_WORDS)
  ) packetizer (
    .clk              (sys_clk),
    .reset            (sys_reset),
    .sweep_start      (sweep_go),
    .sweep_fraction   (sweep_fraction),
    .sweep_word_valid (sweep_word_valid),
    .sweep_word       (sweep_word),
    .sweep_release    (sweep_release),
    .fraction_sent    (fraction_sent),
    .marker_pending   (marker_state == MARKER_PENDING),
    .marker_coming    (marker_state == MARKER_COLLECTING || (record_valid && record_marker)),
    .marker_number    (marker_number),
    .marker_index     (marker_index),
    .marker_word      (marker_word),
    .marker_frame     (marker_frame),
    .marker_taken     (marker_taken),
    .marker_sent      (marker_sent),
    .packet_valid     (packet_valid),
    .packet_data      (packet_data),
    .packet_last      (packet_last),
    .packet_length    (packet_length),
    .packet_ready     (packet_ready)
  );

  // ===========================================================================
  // Counters
  // ===========================================================================

  logic [31:0] total_drops;
  logic [31:0] total_saturations;
  logic [31:0] records_added;
  logic [31:0] electrons_added;
  logic [31:0] coalesced_count;
  logic [31:0] markers_sent;
  logic [31:0] fractions_sent;
  logic [31:0] malformed;
  assign word_malformed = take && ((word_is_marker && word_index >= 4'(MARKER_WORDS))
                                   || (!word_is_marker && word_k == '0));

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      total_drops       <= '0;
      total_saturations <= '0;
      records_added     <= '0;
      electrons_added   <= '0;
      coalesced_count   <= '0;
      markers_sent      <= '0;
      fractions_sent    <= '0;
      malformed         <= '0;
    end else begin
      total_drops       <= add_saturating32(total_drops, 32'(dropped_now));
      total_saturations <= add_saturating32(total_saturations, 32'(lost));
      if (added_now != '0) begin
        records_added   <= records_added + 1'b1;
        electrons_added <= electrons_added + 32'(added_now);
      end
      if (coalesced)      coalesced_count <= coalesced_count + 1'b1;
      if (marker_sent)    markers_sent    <= markers_sent + 1'b1;
      if (fraction_sent)  fractions_sent  <= fractions_sent + 1'b1;
      if (malformed_now && malformed != '1) malformed <= malformed + 1'b1;
    end
  end

  // ===========================================================================
  // Register window
  // ===========================================================================

  localparam logic [5:0] REGISTER_FRAMES_PER_FRACTION = 6'h00;
  localparam logic [5:0] REGISTER_STATUS              = 6'h01;
  localparam logic [5:0] REGISTER_FRACTION            = 6'h02;
  localparam logic [5:0] REGISTER_SWEEP_FRACTION      = 6'h03;
  localparam logic [5:0] REGISTER_FRACTIONS_SENT      = 6'h04;
  localparam logic [5:0] REGISTER_SWAPS_HELD          = 6'h05;
  localparam logic [5:0] REGISTER_DROPS               = 6'h06;
  localparam logic [5:0] REGISTER_SATURATIONS         = 6'h07;
  localparam logic [5:0] REGISTER_RECORDS             = 6'h08;
  localparam logic [5:0] REGISTER_ELECTRONS           = 6'h09;
  localparam logic [5:0] REGISTER_COALESCED           = 6'h0A;
  localparam logic [5:0] REGISTER_MARKERS             = 6'h0B;
  localparam logic [5:0] REGISTER_MALFORMED           = 6'h0C;
  localparam logic [5:0] REGISTER_CONFIGURATION       = 6'h0D;

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      frames_per_fraction <= 16'd25;
    end else if (variant_register_write && variant_register_address == REGISTER_FRAMES_PER_FRACTION) begin
      frames_per_fraction <= variant_register_write_data[15:0];
    end
  end

  assign variant_status = {26'd0, response_error,
                           marker_state == MARKER_PENDING || marker_state == MARKER_SENDING,
                           swap_held, sweep_busy, mode == MODE_ACCUMULATE, mode == MODE_CLEAR};

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      variant_register_read_data <= '0;
    end else if (variant_register_read) begin
      case (variant_register_address)
        REGISTER_FRAMES_PER_FRACTION: variant_register_read_data <= {16'd0, frames_per_fraction};
        REGISTER_STATUS:              variant_register_read_data <= variant_status;
        REGISTER_FRACTION:            variant_register_read_data <= fraction_number;
        REGISTER_SWEEP_FRACTION:      variant_register_read_data <= sweep_fraction;
        REGISTER_FRACTIONS_SENT:      variant_register_read_data <= fractions_sent;
        REGISTER_SWAPS_HELD:          variant_register_read_data <= swaps_held;
        REGISTER_DROPS:               variant_register_read_data <= total_drops;
        REGISTER_SATURATIONS:         variant_register_read_data <= total_saturations;
        REGISTER_RECORDS:             variant_register_read_data <= records_added;
        REGISTER_ELECTRONS:           variant_register_read_data <= electrons_added;
        REGISTER_COALESCED:           variant_register_read_data <= coalesced_count;
        REGISTER_MARKERS:             variant_register_read_data <= markers_sent;
        REGISTER_MALFORMED:           variant_register_read_data <= malformed;
        REGISTER_CONFIGURATION:       variant_register_read_data <= {8'd0, 8'(TABLE_DEPTH),
                                                                     4'(SRAM_READ_LATENCY),
                                                                     12'(FRACTION_LINES)};
        default:                      variant_register_read_data <= '0;
      endcase
    end
  end

  logic unused;
  // the intensity field of a record is read only through record_marker
  assign unused = ^{variant_register_write_data[31:16],
                    record_data[RECORD_INTENSITY_MSB:RECORD_INTENSITY_LSB]};

endmodule
