// =============================================================================
// variant_core.sv : event variant, SRAM event ring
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

  // The ring takes the SRAM space of the counting image's two fraction banks,
  // so a testbench that reduces FRACTION_LINES also gets a ring it can fill.
  localparam int RING_ENTRIES  = FRACTION_LINES * 512;
  localparam int ENTRY_BITS    = $clog2(RING_ENTRIES);
  localparam int RESERVE       = 64;
  localparam int BUFFER_BITS   = 9;
  localparam int BUFFER_ROOM   = (1 << BUFFER_BITS) - 4;
  localparam int RUN_LIMIT     = 16;

  localparam logic [ENTRY_BITS:0] RESERVE_LEVEL = (ENTRY_BITS+1)'(RING_ENTRIES - RESERVE);
  localparam logic [ENTRY_BITS:0] MARKER_LEVEL  = (ENTRY_BITS+1)'(RING_ENTRIES - MARKER_WORDS);

  typedef enum logic [1:0] {
    MARKER_COLLECTING,
    MARKER_PENDING,
    MARKER_WRITING
  } marker_state_t;

  marker_state_t marker_state;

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
  // Intake and frame table lookup
  // ===========================================================================

  logic        word_valid;
  logic [63:0] word;
  logic        word_done;
  logic        take;

  assign record_ready = !sys_reset && !word_valid;
  assign take         = record_valid && record_ready;

  // word decode, registered with the word
  logic       incoming_marker;
  logic       incoming_malformed;
  logic       word_marker;
  logic       word_record;
  logic       word_malformed;
  logic       word_last;
  logic [3:0] word_index;
  logic [2:0] word_k;

  assign incoming_marker    = record_marker;
  assign incoming_malformed = incoming_marker ? record_data[63:60] >= 4'(MARKER_WORDS)
                                              : record_data[RECORD_K_MSB:RECORD_K_LSB] == '0;
  assign word_index         = word[63:60];
  assign word_k             = word[RECORD_K_MSB:RECORD_K_LSB];

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      word_valid <= 1'b0;
      word       <= '0;
    end else begin
      if (take)           word_valid <= 1'b1;
      else if (word_done) word_valid <= 1'b0;
      if (take)           word <= record_data;
    end
  end

  always_ff @(posedge sys_clk) begin
    if (take) begin
      word_marker    <= incoming_marker && !incoming_malformed;
      word_record    <= !incoming_marker && !incoming_malformed;
      word_malformed <= incoming_malformed;
      word_last      <= incoming_marker && record_data[63:60] == 4'(MARKER_WORDS - 1);
    end
  end

  // The table answers two cycles after the frame is asked and the answer is
  // registered once more, so a word waits until the frame asked three cycles
  // back is its own. Words of one frame follow each other without a wait.
  logic [11:0] asked_frame;
  logic [11:0] asked_earlier;
  logic [47:0] lookup_timestamp;
  logic [15:0] lookup_scan;
  logic        lookup_match;
  logic        lookup_ready;

  assign frame_table_frame = word[RECORD_FRAME_MSB:RECORD_FRAME_LSB];

  always_ff @(posedge sys_clk) begin
    asked_frame      <= frame_table_frame;
    asked_earlier    <= asked_frame;
    lookup_match     <= asked_earlier == (take ? record_data[RECORD_FRAME_MSB:RECORD_FRAME_LSB]
                                               : frame_table_frame);
    lookup_timestamp <= frame_table_timestamp;
    lookup_scan      <= frame_table_scan;
  end

  assign lookup_ready = word_valid && lookup_match;

  // ===========================================================================
  // Ring space
  // ===========================================================================

  logic                generator_active;
  logic                ring_at_reserve;
  logic                marker_fits;
  logic                marker_held;
  logic                accept_record;
  logic                marker_start;
  logic                spare_valid;
  logic [ENTRY_BITS:0] allocated;
  logic [ENTRY_BITS:0] allocated_record;
  logic [ENTRY_BITS:0] allocated_marker;
  logic [ENTRY_BITS:0] read_entry;
  logic [ENTRY_BITS:0] ring_used;

  // Both allocations are summed ahead, so the decision only picks one. The
  // space flags lag the count by a cycle. Every allocation starts the
  // generator for at least two cycles and the next one waits for it to be
  // idle, so an allocation always sees the flags of the one before.
  assign allocated_record = allocated + (ENTRY_BITS+1)'(word_k);
  assign allocated_marker = allocated + (ENTRY_BITS+1)'(MARKER_WORDS);
  assign ring_used        = allocated - read_entry;

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      allocated       <= '0;
      ring_at_reserve <= 1'b0;
      marker_fits     <= 1'b1;
    end else begin
      if (accept_record)     allocated <= allocated_record;
      else if (marker_start) allocated <= allocated_marker;
      ring_at_reserve <= ring_used >= RESERVE_LEVEL;
      marker_fits     <= ring_used <= MARKER_LEVEL;
    end
  end

  // ===========================================================================
  // Word handling
  // ===========================================================================

  logic take_malformed;
  logic take_marker_word;
  logic record_word;
  logic drop_record;

  assign marker_held = marker_state == MARKER_PENDING && !marker_fits;

  assign take_malformed   = lookup_ready && word_malformed;
  assign take_marker_word = lookup_ready && word_marker && marker_state == MARKER_COLLECTING;
  assign record_word      = lookup_ready && word_record;

  // Records behind a held marker are dropped. Behind a marker that fits they
  // wait until it is written, which keeps the ring in stream order.
  assign drop_record   = record_word && (marker_held
                                         || (marker_state == MARKER_COLLECTING && ring_at_reserve));
  assign accept_record = record_word && marker_state == MARKER_COLLECTING && !ring_at_reserve
                         && !generator_active;
  assign marker_start  = marker_state == MARKER_PENDING && marker_fits && !generator_active;
  assign word_done     = take_malformed || take_marker_word || drop_record || accept_record;

  // ===========================================================================
  // Marker buffer
  // ===========================================================================

  logic [35:0] marker_memory [16];
  logic [11:0] marker_frame;
  logic [47:0] marker_timestamp;
  logic [15:0] marker_scan;
  logic [15:0] marker_drops;
  logic [15:0] frame_drops;
  logic        marker_written;

  always_ff @(posedge sys_clk) begin
    if (take_marker_word) begin
      marker_memory[word_index] <= {word[59:40], word[15:0]};
      marker_frame              <= word[RECORD_FRAME_MSB:RECORD_FRAME_LSB];
    end
    if (take_marker_word && word_last) begin
      marker_timestamp <= lookup_timestamp;
      marker_scan      <= lookup_scan;
      marker_drops     <= frame_drops;
    end
  end

  // Word 8 closes the frame's drop count. A record dropped while the marker
  // is held belongs to a later frame and counts there.
  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      marker_state <= MARKER_COLLECTING;
      frame_drops  <= '0;
    end else begin
      if (take_marker_word && word_last) begin
        marker_state <= MARKER_PENDING;
        frame_drops  <= '0;
      end else if (drop_record) begin
        frame_drops <= add_saturating16(frame_drops, 16'(word_k));
      end
      if (marker_start)   marker_state <= MARKER_WRITING;
      if (marker_written) marker_state <= MARKER_COLLECTING;
    end
  end

  // ===========================================================================
  // Ring writes
  // ===========================================================================

  logic                generator_marker;
  logic                generator_half;
  logic [3:0]          generator_left;
  logic [63:0]         generator_word;
  logic [ENTRY_BITS:0] write_entry;
  logic                write_grant;
  logic                write_second;
  logic                generator_load;
  logic                generator_record;
  logic                marker_advance;
  logic [3:0]          marker_read_index;
  logic [35:0]         marker_payload;
  logic [63:0]         marker_next;

  // next marker word, words 1, 2 and 8 filled here
  assign marker_payload = marker_read_index == 4'd1 ? marker_timestamp[35:0]
                        : marker_read_index == 4'd2 ? {marker_timestamp[47:36], marker_scan, 8'd0}
                        : marker_read_index == 4'd8 ? {marker_drops, 16'd0, 4'd0}
                        :                             marker_memory[marker_read_index];

  always_ff @(posedge sys_clk) begin
    marker_next <= {marker_read_index, marker_payload[35:16], 12'd0, marker_frame,
                    marker_payload[15:0]};
  end

  // The second half of an entry is always granted once the slice is free
  // (see the request grants), so it is decoded from the spare flag alone and
  // the run state stays out of the generator's enables.
  assign write_second   = generator_half && !spare_valid;
  assign marker_advance = write_second && generator_marker;
  assign marker_written = marker_advance && generator_left == 4'd1;

  // While the generator is idle its word, count and kind follow the entry
  // that would start now, so a start only sets generator_active. This keeps
  // the accept decision off the enables of the 64-bit word.
  assign generator_load   = !generator_active || marker_advance;
  assign generator_record = !generator_active && marker_state == MARKER_COLLECTING;

  always_ff @(posedge sys_clk) begin
    if (generator_load)
      generator_word <= generator_record ? {word[63:16], lookup_scan} : marker_next;
  end

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      generator_active  <= 1'b0;
      generator_marker  <= 1'b0;
      generator_half    <= 1'b0;
      generator_left    <= '0;
      marker_read_index <= '0;
      write_entry       <= '0;
    end else begin
      if (!generator_active) begin
        generator_active  <= accept_record || marker_start;
        generator_marker  <= !generator_record;
        generator_left    <= generator_record ? {1'b0, word_k} : 4'(MARKER_WORDS);
        marker_read_index <= {3'd0, marker_start};
      end

      if (write_grant) generator_half <= !generator_half;

      if (write_second) begin
        write_entry    <= write_entry + 1'b1;
        generator_left <= generator_left - 1'b1;
        if (generator_left == 4'd1) generator_active <= 1'b0;
      end
      if (marker_advance)
        marker_read_index <= generator_left == 4'd1 ? 4'd0 : marker_read_index + 1'b1;
    end
  end

  // ===========================================================================
  // Ring reads
  // ===========================================================================

  logic [ENTRY_BITS:0] read_entry_after;
  logic                read_half;
  logic                read_grant;
  logic                read_offer;
  logic [9:0]          buffer_reserved;
  logic                lengths_room;
  logic                word_popped;

  // The buffer is reserved a word at a time when its first half is asked for,
  // and freed when the word leaves in a packet. The reservation is counted a
  // cycle late and first halves are two cycles apart, so entry_ready lets at
  // most two words past BUFFER_ROOM.
  logic reserved;
  logic entry_ready;
  logic release_entry;

  // Both counts are summed ahead, so the link's ready, through word_popped,
  // only selects one.
  logic [9:0] reserved_plus;
  logic [9:0] reserved_less;

  assign reserved_plus = buffer_reserved + 10'(reserved);
  assign reserved_less = reserved_plus - 10'd1;

  assign read_offer    = read_half || entry_ready;
  assign release_entry = read_half && !spare_valid;

  // Both outcomes of this cycle's read are compared ahead, so the ring test
  // is exact for reads. A write committed in this cycle is seen a cycle later.
  logic ring_differs;
  logic ring_differs_after;

  assign ring_differs       = write_entry != read_entry;
  assign ring_differs_after = write_entry != read_entry_after;

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      read_entry       <= '0;
      read_entry_after <= (ENTRY_BITS+1)'(1);
      read_half        <= 1'b0;
      reserved         <= 1'b0;
      entry_ready      <= 1'b0;
      buffer_reserved  <= '0;
    end else begin
      if (read_grant) read_half <= !read_half;
      if (release_entry) begin
        read_entry       <= read_entry_after;
        read_entry_after <= read_entry_after + 1'b1;
      end
      reserved        <= read_grant && !read_half;
      buffer_reserved <= word_popped ? reserved_less : reserved_plus;
      entry_ready     <= (release_entry ? ring_differs_after : ring_differs)
                         && buffer_reserved < 10'(BUFFER_ROOM) && lengths_room;
    end
  end

  // ===========================================================================
  // SRAM requests
  // ===========================================================================

  // Reads and writes go in runs to save the bus turnaround, and a run gives
  // way after RUN_LIMIT requests, never inside an entry.
  logic        last_write;
  logic [4:0]  run_count;
  logic        run_full;
  logic        run_open;
  logic        run_open_next;
  logic        write_preferred;
  logic        pick_write;
  logic        request_load;
  logic        request_new;
  logic [57:0] request_next;

  // A first half is always followed by its second half, so a set
  // generator_half implies last_write and a set read_half implies a read run.
  // The choice then needs only those two flags and write_preferred, the run
  // state (open write run or closed read run) registered with the run.
  assign pick_write   = generator_half
                        || (generator_active && !read_half && (!entry_ready || write_preferred));
  assign request_load = !spare_valid;
  assign request_new  = request_load && (generator_active || read_offer);
  assign write_grant  = request_load && pick_write;
  assign read_grant   = request_load && read_offer && !pick_write;

  // A read carries the generator's data too, which the controller ignores,
  // so the choice selects only the direction and the address.
  assign request_next = {pick_write,
                         pick_write ? 21'({write_entry[ENTRY_BITS-1:0], generator_half})
                                    : 21'({read_entry[ENTRY_BITS-1:0], read_half}),
                         4'd0, generator_half ? generator_word[31:0] : generator_word[63:32]};

  // run_full marks a run that reaches RUN_LIMIT with its next request
  assign run_open_next = pick_write != last_write || (run_open && !run_full);

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      last_write      <= 1'b0;
      run_count       <= '0;
      run_full        <= 1'b0;
      run_open        <= 1'b1;
      write_preferred <= 1'b0;
    end else if (request_new) begin
      last_write      <= pick_write;
      run_open        <= run_open_next;
      write_preferred <= pick_write == run_open_next;
      if (pick_write != last_write) begin
        run_count <= 5'd1;
        run_full  <= 5'd1 == 5'(RUN_LIMIT - 1);
      end else if (run_open) begin
        run_count <= run_count + 1'b1;
        run_full  <= run_count == 5'(RUN_LIMIT - 2);
      end
    end
  end

  // request slice
  // The controller's ready depends on the direction of the request it is
  // offered, so it only moves this two-entry slice. A request offered in a
  // stalled cycle waits in the spare register, and the grants above see only
  // whether the spare is free. The spare register takes every request while
  // it is free, so its enable does not wait for the grants.
  logic        request_advance;
  logic [57:0] spare_request;

  assign request_advance = !sram_request_valid || sram_request_ready;

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      sram_request_valid <= 1'b0;
      spare_valid        <= 1'b0;
    end else if (request_advance) begin
      sram_request_valid <= spare_valid || request_new;
      spare_valid        <= 1'b0;
    end else if (request_new) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      {sram_request_write, sram_request_address, sram_request_data} <= '0;
    end else if (request_advance) begin
      {sram_request_write, sram_request_address, sram_request_data}
        <= spare_valid ? spare_request : request_next;
    end
    if (!spare_valid) spare_request <= request_next;
  end

  // response check
  // A response in any other cycle than SRAM_READ_LATENCY after its read is
  // held as an error until reset.
  logic [SRAM_READ_LATENCY-1:0] reads_due;
  logic                         read_accepted;
  logic                         response_error;

  assign read_accepted = sram_request_valid && sram_request_ready && !sram_request_write;

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      reads_due      <= '0;
      response_error <= 1'b0;
    end else begin
      reads_due <= SRAM_READ_LATENCY'({reads_due, read_accepted});
      if (sram_response_valid != reads_due[SRAM_READ_LATENCY-1]) response_error <= 1'b1;
    end
  end

  // ===========================================================================
  // Packets
  // ===========================================================================

  logic marker_sent;

  event_packetizer #(
    .BUFFER_BITS (BUFFER_BITS)
  ) packetizer (
    .clk            (sys_clk),
    .reset          (sys_reset),
    .response_valid (sram_response_valid),
    .response_data  (sram_response_data),
    .word_popped    (word_popped),
    .lengths_room   (lengths_room),
    .marker_sent    (marker_sent),
    .packet_valid   (packet_valid),
    .packet_data    (packet_data),
    .packet_last    (packet_last),
    .packet_length  (packet_length),
    .packet_ready   (packet_ready)
  );

  // ===========================================================================
  // Counters
  // ===========================================================================

  logic [31:0] total_drops;
  logic [31:0] records_written;
  logic [31:0] events_written;
  logic [31:0] markers_sent;
  logic [31:0] malformed;

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      total_drops     <= '0;
      records_written <= '0;
      events_written  <= '0;
      markers_sent    <= '0;
      malformed       <= '0;
    end else begin
      if (drop_record) total_drops <= add_saturating32(total_drops, 32'(word_k));
      if (accept_record) begin
        records_written <= records_written + 1'b1;
        events_written  <= events_written + 32'(word_k);
      end
      if (marker_sent) markers_sent <= markers_sent + 1'b1;
      if (take_malformed && malformed != '1) malformed <= malformed + 1'b1;
    end
  end

  // ===========================================================================
  // Register window
  // ===========================================================================

  localparam logic [5:0] REGISTER_STATUS        = 6'h01;
  localparam logic [5:0] REGISTER_DROPS         = 6'h06;
  localparam logic [5:0] REGISTER_RECORDS       = 6'h08;
  localparam logic [5:0] REGISTER_ELECTRONS     = 6'h09;
  localparam logic [5:0] REGISTER_MARKERS       = 6'h0B;
  localparam logic [5:0] REGISTER_MALFORMED     = 6'h0C;
  localparam logic [5:0] REGISTER_CONFIGURATION = 6'h0D;

  // The ring-empty flag is registered: its compare of the two ring pointers
  // lay before the long net to the register read data by the MAC (the sys_clk
  // worst path of the routed event image of b6ac4f2, 8.79 ns). The status
  // word therefore shows the ring as it was one sys_clk cycle before the read.
  logic ring_empty;

  always_ff @(posedge sys_clk)
    if (sys_reset) ring_empty <= 1'b1;
    else           ring_empty <= read_entry == write_entry && !generator_active;

  assign variant_status = {16'd1, 10'd0, response_error, 2'd0,
                           marker_held, ring_at_reserve, !ring_empty};

  always_ff @(posedge sys_clk) begin
    if (sys_reset) begin
      variant_register_read_data <= '0;
    end else if (variant_register_read) begin
      case (variant_register_address)
        REGISTER_STATUS:        variant_register_read_data <= variant_status;
        REGISTER_DROPS:         variant_register_read_data <= total_drops;
        REGISTER_RECORDS:       variant_register_read_data <= records_written;
        REGISTER_ELECTRONS:     variant_register_read_data <= events_written;
        REGISTER_MARKERS:       variant_register_read_data <= markers_sent;
        REGISTER_MALFORMED:     variant_register_read_data <= malformed;
        REGISTER_CONFIGURATION: variant_register_read_data <= {8'd0, 8'(ENTRY_BITS),
                                                               4'(SRAM_READ_LATENCY),
                                                               12'(FRACTION_LINES)};
        default:                variant_register_read_data <= '0;
      endcase
    end
  end

  logic unused;
  assign unused = ^{variant_register_write, variant_register_write_data};

`ifndef SYNTHESIS
  always @(posedge sys_clk) begin
    if (!sys_reset && ring_used > (ENTRY_BITS+1)'(RING_ENTRIES))
      $fatal(1, "variant_core: ring filled past its %0d entries", RING_ENTRIES);
    if (!sys_reset && generator_half && !(last_write && generator_active))
      $fatal(1, "variant_core: second write half outside a write run");
    if (!sys_reset && read_half && last_write)
      $fatal(1, "variant_core: second read half outside a read run");
    if (!sys_reset && write_preferred != (last_write == run_open))
      $fatal(1, "variant_core: write_preferred out of step with the run");
    if (!sys_reset && run_full != (run_count == 5'(RUN_LIMIT - 1)))
      $fatal(1, "variant_core: run_full out of step with run_count");
  end
`endif

  // ring size check
  if (RING_ENTRIES != (1 << ENTRY_BITS) || ENTRY_BITS > 20) begin : ring_size_mismatch
    $error("FRACTION_LINES gives no power-of-two ring within the SRAM");
  end

endmodule
