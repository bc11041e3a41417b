// =============================================================================
// merge_unit.sv : stripe-edge fragment merge for the seam estimator
// =============================================================================

module merge_unit
  import readout_pkg::*;
#(
  parameter int TIMEOUT_CYCLES = 8192
) (
  input  logic         clk,
  input  logic         reset,

  // stripe bus
  input  logic         frame_start,
  input  logic [11:0]  frame_number,

  // seam ports, stripe s in slice s
  input  logic [7:0]   fragment_valid,
  input  logic [575:0] fragment_data,
  input  logic [7:0]   seam_pixel_valid,
  input  logic [383:0] seam_pixel_data,

  // seam estimator
  output logic         estimator_start,
  output logic [251:0] estimator_moments,
  output logic [11:0]  estimator_frame,
  input  logic         estimator_start_ready,
  output logic         estimator_pixel_valid,
  output logic [9:0]   estimator_pixel_x,
  output logic [9:0]   estimator_pixel_y,
  output logic [9:0]   estimator_pixel_intensity,
  output logic         estimator_pixel_last,
  input  logic         estimator_pixel_ready,
  input  logic         estimator_record_valid,
  input  logic [63:0]  estimator_record_data,
  output logic         estimator_record_ready,

  // seam record port
  output logic         record_valid,
  output logic [63:0]  record_data,
  output logic [15:0]  record_fragment_overflows
);

  localparam int SLOTS      = 64;
  localparam int SLOT_BITS  = 6;
  localparam int STORE_BITS = 10;

  typedef logic [SLOT_BITS-1:0]  slot_index_t;
  typedef logic [STORE_BITS-1:0] store_index_t;

  // slot word 0, identity and set structure
  // The parent is always the root. The shadow is an older slot of the same
  // label that still waits for its END.
  typedef struct packed {
    logic         shadow_valid;
    slot_index_t  shadow;
    slot_index_t  next;
    slot_index_t  parent;
    logic [2:0]   stripe;
    logic [12:0]  id;
  } identity_t;

  // slot word 1, written by COMPLETE
  typedef struct packed {
    logic         lost;
    logic         oversized;
    logic [9:0]   y_max;
  } close_t;

  // slot word 2, written by END
  typedef struct packed {
    logic         lost;
    logic         has_pixels;
    store_index_t head;
    store_index_t tail;
  } list_t;

  typedef struct packed {
    logic [2:0]   stripe;
    logic [12:0]  id;
    logic         has_pixels;
    logic         lost;
    store_index_t head;
    store_index_t tail;
  } end_event_t;

  typedef struct packed {
    logic [2:0]   stripe;
    logic [9:0]   y_max;
    store_index_t head;
    store_index_t tail;
  } member_t;

  typedef struct packed {
    store_index_t head;
    store_index_t tail;
  } free_request_t;

  logic       flush;
  logic [1:0] spare_more;

  assign flush = reset;

  // ===========================================================================
  // Input FIFOs
  // ===========================================================================

  // fragment entry {type, message[67:30]}, MOMENT beats 1 and 2 not kept
  logic [7:0]  fragment_head_valid;
  logic [7:0]  fragment_pop;
  logic [40:0] fragment_head [8];
  logic [7:0]  fragment_drop;

  // pixel entry {end, column, y, intensity}, or {end, lost, id} for END
  logic [7:0]  pixel_head_valid;
  logic [7:0]  pixel_head_more;
  logic [7:0]  pixel_pop;
  logic [27:0] pixel_head [8];
  logic [7:0]  pixel_drop;

  for (genvar s = 0; s < 8; s++) begin : g_input
    logic [71:0] message;
    logic        message_known;
    logic        message_keep;
    logic        message_end;
    logic [5:0]  ends_owed;
    logic        owed_write;
    logic [1:0]  beat;
    logic        fragment_full;
    logic        fragment_more;
    logic [47:0] pixel_message;
    logic        pixel_known;
    logic        pixel_is_end;
    logic        pixel_full;

    assign message       = fragment_data[72*s +: 72];
    assign message_known = message[71:68] >= FRAGMENT_EDGE && message[71:68] <= FRAGMENT_FRAME_END;
    assign message_keep  = message_known
                           && !(message[71:68] == FRAGMENT_MOMENT && (beat == 2'd1 || beat == 2'd2));
    assign message_end   = message[71:68] == FRAGMENT_FRAME_END;

    always_ff @(posedge clk)
      if (reset)
        beat <= '0;
      else if (fragment_valid[s])
        beat <= message[71:68] == FRAGMENT_MOMENT ? beat + 2'd1 : 2'd0;

    assign pixel_message = seam_pixel_data[48*s +: 48];
    assign pixel_is_end  = pixel_message[47:45] == PIXEL_END;
    assign pixel_known   = pixel_message[47:45] == PIXEL_ENTRY || pixel_is_end;

    assign fragment_drop[s] = !reset && fragment_valid[s]
                              && (message_end ? ends_owed == 6'd63
                                              : !message_known || (message_keep && (fragment_full || ends_owed != 0)));
    // An END that finds the FIFO full is owed, and every message is dropped
    // until it is written. A dropped END would leave its pixels in the stage's
    // run, and the next END of the stripe would take them into another blob.
    logic        end_owed;
    logic        end_owed_lost;
    logic [12:0] end_owed_id;
    logic        end_owed_write;

    assign end_owed_write = end_owed && !pixel_full;

    assign pixel_drop[s]    = !reset && seam_pixel_valid[s]
                              && (!pixel_known || end_owed || (pixel_full && !pixel_is_end));

    // a dropped pixel message marks the END of its list
    logic pixel_lost;
    always_ff @(posedge clk)
      if (reset)
        pixel_lost <= 1'b0;
      else if (seam_pixel_valid[s] && pixel_is_end)
        pixel_lost <= 1'b0;
      else if (pixel_drop[s])
        pixel_lost <= 1'b1;

    always_ff @(posedge clk)
      if (reset) begin
        end_owed      <= 1'b0;
        end_owed_lost <= 1'b0;
        end_owed_id   <= '0;
      end else if (end_owed_write) begin
        end_owed <= 1'b0;
      end else if (seam_pixel_valid[s] && pixel_is_end && pixel_full && !end_owed) begin
        end_owed      <= 1'b1;
        end_owed_lost <= pixel_lost;
        end_owed_id   <= pixel_message[44:32];
      end

    // A FRAME_END that finds the FIFO full is owed and written as soon as there
    // is room, and every other message is dropped until then. The frame steps
    // then see every frame end of every stripe, in order, so the messages the
    // engine takes always belong to the frame after the last step. The frame
    // number field of a FRAME_END is not used. A 64th owed FRAME_END is dropped
    // and counted.
    logic owed_add;

    assign owed_write = ends_owed != 0 && !fragment_full;
    assign owed_add   = fragment_valid[s] && message_end && (fragment_full || ends_owed != 0) && ends_owed != 6'd63;

    // one adder, minus one as all ones
    always_ff @(posedge clk)
      if (reset)
        ends_owed <= '0;
      else if (owed_add != owed_write)
        ends_owed <= ends_owed + {{5{owed_write}}, 1'b1};

    merge_fifo #(.WIDTH(41), .DEPTH_BITS(4)) fragment_fifo (
      .clk         (clk),
      .reset       (reset),
      .write_valid (owed_write || (fragment_valid[s] && message_keep && ends_owed == 0)),
      .write_data  ({owed_write ? FRAGMENT_FRAME_END[2:0] : message[70:68], message[67:30]}),
      .full        (fragment_full),
      .read_valid  (fragment_head_valid[s]),
      .read_more   (fragment_more),
      .read_data   (fragment_head[s]),
      .read_pop    (fragment_pop[s])
    );

    merge_fifo #(.WIDTH(28), .DEPTH_BITS(5)) pixel_fifo (
      .clk         (clk),
      .reset       (reset),
      .write_valid (end_owed_write || (seam_pixel_valid[s] && pixel_known && !end_owed)),
      .write_data  ({end_owed || pixel_is_end,
                     end_owed ? end_owed_lost : pixel_is_end ? pixel_lost : pixel_message[26],
                     pixel_message[25:13],
                     end_owed ? end_owed_id : pixel_is_end ? pixel_message[44:32] : pixel_message[12:0]}),
      .full        (pixel_full),
      .read_valid  (pixel_head_valid[s]),
      .read_more   (pixel_head_more[s]),
      .read_data   (pixel_head[s]),
      .read_pop    (pixel_pop[s])
    );

    logic unused_bits;
    assign unused_bits = ^{message[29:0], pixel_message[31:27], fragment_more};
  end

  // ===========================================================================
  // Memories
  // ===========================================================================

  // fragment map, {stripe, label} to slot
  logic [5:0]  map_memory [4096];
  logic [11:0] map_read_address;
  logic [5:0]  map_read_data;
  logic        map_write;
  logic [11:0] map_write_address;
  logic [5:0]  map_write_data;

  // Every block RAM output is registered once more before logic, because the
  // RAM's own clock-to-output leaves too little of the cycle.
  logic [5:0]  map_q;

  always_ff @(posedge clk)
    if (map_write) map_memory[map_write_address] <= map_write_data;

  always_ff @(posedge clk) begin
    map_read_data <= map_memory[map_read_address];
    map_q         <= map_read_data;
  end

  // slot table, words 0 to 2 of each slot
  logic [34:0] slot_memory [256];
  logic [7:0]  slot_read_address;
  logic [34:0] slot_read_data;
  logic        slot_write;
  logic [7:0]  slot_write_address;
  logic [34:0] slot_write_data;
  logic [34:0] slot_q;
  identity_t   slot_identity;
  close_t      slot_close;
  list_t       slot_list;

  always_ff @(posedge clk)
    if (slot_write) slot_memory[slot_write_address] <= slot_write_data;

  always_ff @(posedge clk) begin
    slot_read_data <= slot_memory[slot_read_address];
    slot_q         <= slot_read_data;
  end

  assign slot_identity = identity_t'(slot_q);
  assign slot_close    = close_t'(slot_q[11:0]);
  assign slot_list     = list_t'(slot_q[21:0]);

  // slot state, one-cycle read-modify-write
  typedef struct packed {
    logic       parity;
    logic       framed;
    logic       completed;
    logic       ended;
    logic [6:0] count;
  } pending_t;

  pending_t    pending_memory [SLOTS];
  slot_index_t pending_address;
  slot_index_t pending_slot;
  pending_t    pending_read;
  logic        pending_write;
  pending_t    pending_write_data;

  // the address is a register loaded in the cycle before each access
  assign pending_address = pending_slot;
  assign pending_read    = pending_memory[pending_address];

  always_ff @(posedge clk)
    if (pending_write) pending_memory[pending_address] <= pending_write_data;

  // pixel store, {link, column, y[8:0], intensity}
  logic [35:0]  store_memory [1 << STORE_BITS];
  logic         store_read;
  store_index_t store_read_address;
  logic [35:0]  store_read_data;
  logic         store_write;
  store_index_t store_write_address;
  logic [35:0]  store_write_data;

  logic [35:0]  store_q;

  always_ff @(posedge clk)
    if (store_write) store_memory[store_write_address] <= store_write_data;

  always_ff @(posedge clk) begin
    if (store_read) store_read_data <= store_memory[store_read_address];
    store_q <= store_read_data;
  end

  // ===========================================================================
  // Frame numbers
  // ===========================================================================

  // Every frame on the stripe bus gets exactly one token, in order, so the
  // frame being measured is counted on from the first frame after reset,
  // however many frames start before its token.
  logic        frame_known;
  logic        token_sent;
  logic [11:0] measure_frame;

  always_ff @(posedge clk)
    if (reset) begin
      frame_known   <= 1'b0;
      measure_frame <= '0;
    end else if (frame_start && !frame_known) begin
      frame_known   <= 1'b1;
      measure_frame <= frame_number;
    end else if (token_sent) begin
      measure_frame <= measure_frame + 12'd1;
    end

  // ===========================================================================
  // Queues between the blocks
  // ===========================================================================

  logic       end_push;
  end_event_t end_push_data;
  logic       end_full;
  logic       end_valid;
  end_event_t end_head;
  logic       end_pop;

  merge_fifo #(.WIDTH($bits(end_event_t)), .DEPTH_BITS(4)) end_fifo (
    .clk         (clk),
    .reset       (flush),
    .write_valid (end_push),
    .write_data  (end_push_data),
    .full        (end_full),
    .read_valid  (end_valid),
    .read_more   (spare_more[0]),
    .read_data   (end_head),
    .read_pop    (end_pop)
  );

  logic          free_push_engine;
  free_request_t free_data_engine;
  logic          free_push_stream;
  free_request_t free_data_stream;
  logic          free_full;
  logic          free_valid;
  free_request_t free_head;
  logic          free_pop;

  merge_fifo #(.WIDTH($bits(free_request_t)), .DEPTH_BITS(4)) free_fifo (
    .clk         (clk),
    .reset       (flush),
    .write_valid (free_push_engine || free_push_stream),
    .write_data  (free_push_engine ? free_data_engine : free_data_stream),
    .full        (free_full),
    .read_valid  (free_valid),
    .read_more   (spare_more[1]),
    .read_data   (free_head),
    .read_pop    (free_pop)
  );

  // members of the blob being measured
  member_t     member_memory [16];
  logic [4:0]  member_count;

  // counted events
  logic        pixel_overflow;
  logic        engine_fragment_loss;
  logic        stream_fragment_loss;
  logic        stream_oversized;

  // ===========================================================================
  // Pixel store allocation
  // ===========================================================================

  // Fresh entries are handed out first, then entries from a queue of free
  // indices in block RAM. Returned lists are walked into that queue, one entry
  // every three cycles, and the queue's head is read ahead into a spare buffer,
  // so an allocation never waits while any entry is free.
  localparam int SPARE_DEPTH = 4;

  logic [STORE_BITS:0] fresh;
  logic                allocate;
  logic                allocate_ready;
  logic                store_exhausted;
  store_index_t        allocate_index;
  logic                pixel_write;

  // free index queue
  store_index_t        index_memory [1 << STORE_BITS];
  logic [STORE_BITS:0] index_write_pointer;
  logic [STORE_BITS:0] index_read_pointer;
  logic                index_push;
  store_index_t        index_push_data;
  logic                index_read;
  store_index_t        index_read_data;
  store_index_t        index_q;
  logic [1:0]          index_pending;

  // spare buffer of indices read ahead
  store_index_t        spare [SPARE_DEPTH];
  logic [2:0]          spare_level;
  logic                spare_take;

  // return walk
  typedef enum logic [1:0] {
    RETURN_IDLE,
    RETURN_READ,
    RETURN_WAIT,
    RETURN_LINK
  } return_state_t;

  return_state_t       return_state;
  store_index_t        return_entry;
  store_index_t        return_tail;
  logic                return_read;

  always_ff @(posedge clk)
    if (index_push) index_memory[index_write_pointer[STORE_BITS-1:0]] <= index_push_data;

  always_ff @(posedge clk) begin
    if (index_read) index_read_data <= index_memory[index_read_pointer[STORE_BITS-1:0]];
    index_q <= index_read_data;
  end

  // A read is issued only when the buffer has room for it and the reads in
  // flight.
  assign index_read = index_write_pointer != index_read_pointer
                      && spare_level + 3'(index_pending[0]) + 3'(index_pending[1]) < 3'(SPARE_DEPTH);
  assign spare_take = allocate && fresh[STORE_BITS];

  assign allocate_ready  = !fresh[STORE_BITS] || spare_level != 0;
  assign allocate_index  = !fresh[STORE_BITS] ? fresh[STORE_BITS-1:0] : spare[0];

  // Exhaustion is registered, so a pixel that meets the last entry returned in
  // the cycle before it can be refused. It keeps the pointer compare out of the
  // pixel stage and the loss counters.
  always_ff @(posedge clk)
    if (flush)
      store_exhausted <= 1'b0;
    else
      store_exhausted <= fresh[STORE_BITS] && spare_level == 0 && index_pending == '0
                         && index_write_pointer == index_read_pointer
                         && return_state == RETURN_IDLE && !free_valid;

  always_ff @(posedge clk)
    if (flush) begin
      fresh               <= '0;
      index_write_pointer <= '0;
      index_read_pointer  <= '0;
      index_pending       <= '0;
      spare_level         <= '0;
    end else begin
      if (allocate && !fresh[STORE_BITS]) fresh <= fresh + 1'b1;
      if (index_push) index_write_pointer <= index_write_pointer + 1'b1;
      if (index_read) index_read_pointer <= index_read_pointer + 1'b1;
      index_pending <= {index_pending[0], index_read};
      spare_level   <= spare_level + 3'(index_pending[1]) - 3'(spare_take);
    end

  // the buffer shifts on a take, and the arriving index goes behind the rest
  always_ff @(posedge clk)
    for (int i = 0; i < SPARE_DEPTH; i++) begin
      logic [2:0] slot_level;
      slot_level = spare_take ? spare_level - 3'd1 : spare_level;
      if (index_pending[1] && 3'(i) == slot_level)
        spare[i] <= index_q;
      else if (spare_take && i < SPARE_DEPTH - 1)
        spare[i] <= spare[i + 1];
    end

  // return walk, the tail's link is not read
  assign free_pop        = return_state == RETURN_IDLE && free_valid;
  assign return_read     = return_state == RETURN_READ;
  assign index_push      = return_read;
  assign index_push_data = return_entry;

  always_ff @(posedge clk)
    if (flush) begin
      return_state <= RETURN_IDLE;
      return_entry <= '0;
      return_tail  <= '0;
    end else begin
      case (return_state)
        RETURN_IDLE:
          if (free_valid) begin
            return_entry <= free_head.head;
            return_tail  <= free_head.tail;
            return_state <= RETURN_READ;
          end
        RETURN_READ:
          return_state <= return_state_t'(return_entry == return_tail ? RETURN_IDLE : RETURN_WAIT);
        RETURN_WAIT:
          return_state <= RETURN_LINK;
        default: begin
          return_entry <= store_q[35:26];
          return_state <= RETURN_READ;
        end
      endcase
    end

  // ===========================================================================
  // Pixel path
  // ===========================================================================

  // per-stripe run of the list being received {has, lost, head, tail}
  logic [7:0]   run_has;
  logic [7:0]   run_lost;
  logic [19:0]  run_memory [8];

  // stage 1: round robin pick, loaded on the next cycle
  // A stripe being loaded is picked again only if a second entry waits.
  logic [7:0]   eligible;
  logic         pick_valid;
  logic [2:0]   pick_stripe;
  logic [2:0]   pick_turn;
  logic         load;

  // stage 2: one message a cycle
  logic         stage_valid;
  logic [2:0]   stage_stripe;
  logic [27:0]  stage_entry;
  logic         stage_done;
  logic [21:0]  stage_run;
  logic [21:0]  stage_run_next;
  logic         stage_run_write;

  assign load = pick_valid && pixel_head_valid[pick_stripe] && (!stage_valid || stage_done);

  // {found, stripe} of the first request at or after the turn
  function automatic logic [3:0] round_robin(input logic [7:0] request, input logic [2:0] turn);
    logic [3:0] result;
    result = '0;
    for (int step = 7; step >= 0; step--)
      if (request[3'(turn + 3'(step))]) result = {1'b1, 3'(turn + 3'(step))};
    return result;
  endfunction

  // The next pick is formed both with and without a load of the picked
  // stripe, and the load only selects one, because it settles late.
  logic [7:0] eligible_load;
  logic [3:0] pick_stay;
  logic [3:0] pick_load;

  always_comb
    for (int s = 0; s < 8; s++) begin
      pixel_pop[s]     = load && pick_stripe == 3'(s);
      eligible[s]      = pixel_head_valid[s];
      eligible_load[s] = pixel_head_valid[s] && (pick_stripe != 3'(s) || pixel_head_more[s]);
    end

  assign pick_stay = round_robin(eligible, pick_turn);
  assign pick_load = round_robin(eligible_load, pick_turn);

  always_ff @(posedge clk)
    if (flush) begin
      pick_valid  <= 1'b0;
      pick_turn   <= '0;
      pick_stripe <= '0;
    end else begin
      pick_valid <= load ? pick_load[3] : pick_stay[3];
      if (load ? pick_load[3] : pick_stay[3]) begin
        pick_stripe <= load ? pick_load[2:0] : pick_stay[2:0];
        pick_turn   <= pick_turn + 3'd1;
      end
    end

  always_ff @(posedge clk)
    if (flush) begin
      stage_valid  <= 1'b0;
      stage_stripe <= '0;
      stage_entry  <= '0;
    end else begin
      if (load) begin
        stage_valid  <= 1'b1;
        stage_stripe <= pick_stripe;
        stage_entry  <= pixel_head[pick_stripe];
      end else if (stage_done) begin
        stage_valid <= 1'b0;
      end
    end

  // stage 2 actions
  assign stage_run = {run_has[stage_stripe], run_lost[stage_stripe], run_memory[stage_stripe]};

  always_comb begin
    stage_done      = 1'b0;
    allocate        = 1'b0;
    pixel_write     = 1'b0;
    pixel_overflow  = 1'b0;
    end_push        = 1'b0;
    stage_run_write = 1'b0;
    stage_run_next  = stage_run;
    if (stage_valid) begin
      if (stage_entry[27]) begin
        if (!end_full) begin
          stage_done      = 1'b1;
          end_push        = 1'b1;
          stage_run_write = 1'b1;
          stage_run_next  = '0;
        end
      end else if (store_exhausted) begin
        stage_done         = 1'b1;
        pixel_overflow     = 1'b1;
        stage_run_write    = 1'b1;
        stage_run_next[20] = 1'b1;
      end else if (allocate_ready) begin
        stage_done      = 1'b1;
        allocate        = 1'b1;
        pixel_write     = 1'b1;
        stage_run_write = 1'b1;
        stage_run_next  = {1'b1, stage_run[20], allocate_index,
                           stage_run[21] ? stage_run[9:0] : allocate_index};
      end
    end
  end

  assign end_push_data = {stage_stripe, stage_entry[12:0], stage_run[21], stage_run[20] | stage_entry[26],
                          stage_run[19:10], stage_run[9:0]};

  always_ff @(posedge clk)
    if (stage_run_write) run_memory[stage_stripe] <= stage_run_next[19:0];

  always_ff @(posedge clk)
    if (flush) begin
      run_has  <= '0;
      run_lost <= '0;
    end else if (stage_run_write) begin
      run_has[stage_stripe]  <= stage_run_next[21];
      run_lost[stage_stripe] <= stage_run_next[20];
    end

  assign store_write         = pixel_write;
  assign store_write_address = allocate_index;
  assign store_write_data    = {stage_run[21] ? stage_run[19:10] : allocate_index,
                                stage_entry[26:20], stage_entry[18:0]};

  // ===========================================================================
  // Streamer
  // ===========================================================================

  typedef enum logic [3:0] {
    STREAM_IDLE,
    STREAM_MEMBER,
    STREAM_READ,
    STREAM_WAIT,
    STREAM_DATA,
    STREAM_PIXEL,
    STREAM_DRAIN,
    STREAM_DECIDE,
    STREAM_START,
    STREAM_FREE
  } stream_state_t;

  stream_state_t stream_state;
  logic          stream_go;
  logic          stream_bad;
  logic          stream_oversized_flag;
  logic          stream_second;
  logic [4:0]    stream_index;
  member_t       stream_member;
  store_index_t  stream_entry;
  store_index_t  stream_link;
  logic [11:0]   stream_frame;
  logic          stream_idle;
  logic          stream_read;
  logic [5:0]    in_flight;
  logic          moments_clear;
  logic          moments_valid;
  logic          moments_busy;
  logic [10:0]   moments_count;
  logic          moments_over;
  logic [250:0]  moments_sums;
  logic [9:0]    pixel_y;

  assign stream_idle = stream_state == STREAM_IDLE && !stream_go;
  assign stream_read = stream_state == STREAM_READ && !return_read;

  assign store_read         = return_read || stream_read;
  assign store_read_address = return_read ? return_entry : stream_entry;

  member_t free_member;
  assign free_member      = member_memory[stream_index[3:0]];
  assign free_push_stream = stream_state == STREAM_FREE && stream_index != member_count && !free_push_engine;
  assign free_data_stream = {free_member.head, free_member.tail};

  // y is kept modulo 512 and restored below the fragment's last row
  assign pixel_y = stream_member.y_max
                   - 10'((stream_member.y_max[8:0] - store_q[18:10]) & 9'h1FF);

  assign moments_valid = stream_state == STREAM_DATA && !stream_second;

  merge_moments moments (
    .clk             (clk),
    .clear           (moments_clear),
    .pixel_valid     (moments_valid),
    .pixel_x         ({stream_member.stripe, store_q[25:19]}),
    .pixel_y         (pixel_y),
    .pixel_intensity (store_q[9:0]),
    .busy            (moments_busy),
    .count           (moments_count),
    .count_over      (moments_over),
    .sums            (moments_sums)
  );

  assign moments_clear         = stream_go;
  assign estimator_start       = stream_state == STREAM_START;
  assign estimator_moments     = {1'b0, moments_sums};
  assign estimator_frame       = stream_frame;
  assign estimator_pixel_valid = stream_state == STREAM_PIXEL;
  assign estimator_pixel_last  = stream_entry == stream_member.tail && stream_index + 5'd1 == member_count;

  always_ff @(posedge clk)
    if (flush) begin
      stream_state  <= STREAM_IDLE;
      stream_index  <= '0;
      stream_second <= 1'b0;
      stream_member <= '0;
      stream_entry  <= '0;
      stream_link   <= '0;
      stream_frame  <= '0;
      estimator_pixel_x         <= '0;
      estimator_pixel_y         <= '0;
      estimator_pixel_intensity <= '0;
    end else begin
      case (stream_state)
        // A blob already known lost or oversized is freed without a pass, so
        // the frame's token does not wait behind its pixels.
        STREAM_IDLE:
          if (stream_go) begin
            stream_index  <= '0;
            stream_second <= 1'b0;
            stream_frame  <= measure_frame;
            stream_state  <= stream_state_t'(stream_bad || stream_oversized_flag ? STREAM_DECIDE
                                                                                  : STREAM_MEMBER);
          end

        STREAM_MEMBER:
          if (stream_index == member_count) begin
            stream_state <= stream_state_t'(stream_second ? STREAM_FREE : STREAM_DRAIN);
            stream_index <= '0;
          end else begin
            stream_member <= free_member;
            stream_entry  <= free_member.head;
            stream_state  <= STREAM_READ;
          end

        STREAM_READ:
          if (stream_read) stream_state <= STREAM_WAIT;

        STREAM_WAIT:
          stream_state <= STREAM_DATA;

        STREAM_DATA: begin
          stream_link               <= store_q[35:26];
          estimator_pixel_x         <= {stream_member.stripe, store_q[25:19]};
          estimator_pixel_y         <= pixel_y;
          estimator_pixel_intensity <= store_q[9:0];
          stream_state              <= STREAM_PIXEL;
        end

        STREAM_PIXEL:
          if (!stream_second || estimator_pixel_ready) begin
            if (stream_entry == stream_member.tail) begin
              stream_index <= stream_index + 5'd1;
              stream_state <= STREAM_MEMBER;
            end else begin
              stream_entry <= stream_link;
              stream_state <= STREAM_READ;
            end
          end

        STREAM_DRAIN:
          if (!moments_busy) stream_state <= STREAM_DECIDE;

        STREAM_DECIDE:
          if (stream_bad || stream_oversized_flag || moments_over || moments_count == 0) begin
            stream_state <= STREAM_FREE;
          end else begin
            stream_state <= STREAM_START;
          end

        STREAM_START:
          if (estimator_start_ready) begin
            stream_second <= 1'b1;
            stream_state  <= STREAM_MEMBER;
          end

        STREAM_FREE:
          if (stream_index == member_count)
            stream_state <= STREAM_IDLE;
          else if (free_push_stream && !free_full)
            stream_index <= stream_index + 5'd1;

        default:
          stream_state <= STREAM_IDLE;
      endcase
    end

  assign stream_fragment_loss = stream_state == STREAM_DECIDE && !stream_oversized_flag
                                && (stream_bad || moments_count == 0);
  assign stream_oversized     = stream_state == STREAM_DECIDE
                                && (stream_oversized_flag || moments_over);

  always_ff @(posedge clk)
    if (reset)
      in_flight <= '0;
    else
      in_flight <= in_flight + 6'(estimator_start && estimator_start_ready)
                             - 6'(estimator_record_valid && in_flight != 0);

  // ===========================================================================
  // Engine
  // ===========================================================================

  typedef enum logic [5:0] {
    ENGINE_IDLE,
    ENGINE_WAIT,
    ENGINE_FIND_MAP,
    ENGINE_FIND_READ,
    ENGINE_FIND_CHECK,
    ENGINE_FIND_FRAME,
    ENGINE_SHADOW,
    ENGINE_SHADOW_CUT,
    ENGINE_UNION_KEEP,
    ENGINE_UNION_GONE,
    ENGINE_UNION_LINK,
    ENGINE_UNION_ROOT,
    ENGINE_RELABEL_READ,
    ENGINE_RELABEL,
    ENGINE_DECREMENT_READ,
    ENGINE_DECREMENT,
    ENGINE_MERGE_AWAY,
    ENGINE_MERGE_SURVIVOR,
    ENGINE_MERGE_JOIN,
    ENGINE_COMPLETE_FOUND,
    ENGINE_BEAT_FIRST,
    ENGINE_BEAT_LAST,
    ENGINE_COMPLETE_CLOSE,
    ENGINE_END_FOUND,
    ENGINE_END_DROP,
    ENGINE_END_LIST,
    ENGINE_ROW_SCAN,
    ENGINE_ROW_LOAD,
    ENGINE_SEAM_NEXT,
    ENGINE_SEAM_CURRENT,
    ENGINE_SEAM_PREVIOUS,
    ENGINE_SEAM,
    ENGINE_SEAM_FIRST,
    ENGINE_SEAM_SECOND,
    ENGINE_PAIR_NEXT,
    ENGINE_ROW_DONE,
    ENGINE_FRAME,
    ENGINE_ABANDON_STEP,
    ENGINE_ABANDON,
    ENGINE_ABANDON_LIST,
    ENGINE_ABANDON_FREE,
    ENGINE_MEASURE_IDENTITY,
    ENGINE_MEASURE_CLOSE,
    ENGINE_MEASURE_LIST,
    ENGINE_MEASURE_FLAGS,
    ENGINE_MEASURE_MEMBER,
    ENGINE_MEASURE_DONE,
    ENGINE_TOKEN
  } engine_state_t;

  engine_state_t engine_state;
  engine_state_t find_return;
  engine_state_t union_return;
  engine_state_t wait_return;
  identity_t     new_identity;
  logic [2:0]    seam_pick;
  logic [6:0]    seam_candidates;
  logic          member_write_enable;
  logic [9:0]    member_y_max;

  // registered views of the fragment FIFO heads
  logic [2:0]    engine_stripe;
  logic [2:0]    head_stripe;
  logic [40:0]   head;
  logic          head_valid;
  logic          head_fresh;
  logic [2:0]    work_pick;
  logic          any_work;
  logic          barrier_ready;
  logic [9:0]    row_first;
  logic          row_any;

  // find
  logic [2:0]    find_stripe;
  logic [12:0]   find_id;
  slot_index_t   find_slot;
  slot_index_t   find_root;
  identity_t     find_identity;
  slot_index_t   link_slot;
  identity_t     link_identity;
  logic          find_ok;
  slot_index_t   map_slot;
  slot_index_t   map_head;
  logic          label_match;
  logic          find_same_label;
  logic [6:0]    free_pick;
  logic          find_hit;
  logic          find_allocate;

  // union, relabel and decrement
  slot_index_t   union_keep;
  slot_index_t   union_gone;
  identity_t     keep_identity;
  identity_t     gone_identity;
  logic [6:0]    gone_pending;
  slot_index_t   relabel;
  slot_index_t   decrement_root;
  logic [1:0]    decrement_amount;

  // work messages
  logic [2:0]    work_stripe;
  logic [40:0]   work_entry;
  slot_index_t   first_root;
  logic          was_closed;
  logic          member_completed;
  logic          member_ended;
  logic          beat_lost;
  logic [9:0]    beat_y_max;
  logic          beat_tall;
  logic          beat_oversized;
  end_event_t    end_entry;

  // rows
  logic [9:0]    row_current;
  logic [9:0]    row_last;
  logic          row_last_valid;
  logic          previous_adjacent;
  logic [3:0]    scan_step;
  logic          row_parity;
  logic [7:0]    left_mask;
  logic [7:0]    right_mask;
  logic [7:0]    previous_left_mask;
  logic [7:0]    previous_right_mask;
  logic [6:0]    seams_left;
  logic [13:0]   edge_left_memory [16];
  logic [13:0]   edge_right_memory [16];
  logic [13:0]   seam_current_right;
  logic [13:0]   seam_current_left;
  logic [13:0]   seam_previous_right;
  logic [13:0]   seam_previous_left;
  logic [2:0]    seam;
  logic [1:0]    pair;
  logic          pair_valid;
  logic [12:0]   pair_first;
  logic [12:0]   pair_second;
  logic          head_participant;

  // frames
  logic          measure_parity;
  logic          engine_parity;
  logic          frame_ahead;
  logic [13:0]   timer;
  logic          timer_expired;
  logic          abandon_done;
  logic          frame_done;
  logic          abandon;
  logic [6:0]    used_count [2];
  logic          measure_ready;

  // measurement
  slot_index_t   measure_root;
  slot_index_t   walk;
  identity_t     measure_identity;
  logic          measure_bad;
  logic          measure_oversized;

  // idle choices
  logic          choose_token;
  logic          choose_abandon;
  logic          choose_end;
  logic          choose_work;
  logic          choose_measure;
  logic          choose_row;
  logic          work_ready;

  // counts for the frame-end token
  logic [15:0]   fragment_overflows;
  logic [11:0]   pixel_overflows;
  logic [7:0]    oversized_blobs;

  // ---------------------------------------------------------------------------
  // FIFO heads, the lowest row among them and the barrier

  logic [7:0] head_work;
  logic [7:0] head_edge;
  logic [7:0] head_end;
  logic       barrier;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      head_edge[s] = fragment_head_valid[s] && fragment_head[s][40:38] == FRAGMENT_EDGE[2:0];
      head_end[s]  = fragment_head_valid[s] && fragment_head[s][40:38] == FRAGMENT_FRAME_END[2:0];
      head_work[s] = fragment_head_valid[s] && !head_edge[s] && !head_end[s];
    end
    barrier = &(head_edge | head_end);
  end

  // The barrier must hold for three cycles with no pop and no row step ending
  // before a row step starts.
  logic [2:0] quiet;

  assign barrier_ready = &quiet;

  // The frame step pops the registered FRAME_END heads. Every head was valid
  // and no pop was made for three cycles before it, so they are current.
  logic [7:0] head_end_q;

  always_ff @(posedge clk) head_end_q <= head_end;

  // lowest row of the running frame, one head view a cycle in the row scan
  // row_match flags the stripes whose head shows the lowest row so far.
  logic [7:0] row_match;
  logic       scan_candidate;
  logic       scan_lower;
  logic       scan_equal;

  assign scan_candidate = head_valid && head[40:38] == FRAGMENT_EDGE[2:0]
                          && (!row_last_valid || head[37:28] > row_last);
  assign scan_lower     = scan_candidate && (!row_any || head[37:28] < row_first);
  assign scan_equal     = scan_candidate && row_any && head[37:28] == row_first;

  // The head views are registered, and a decision waits one cycle after a pop.
  // work_ready_q is the head view's work test registered with the view. A
  // picked head of work is valid and neither EDGE nor FRAME_END, so the view
  // holds work exactly when it shows the pick and no pop was made.
  logic [2:0] work_first;
  logic       work_ready_q;

  always_comb begin
    work_first = '0;
    for (int s = 7; s >= 0; s--)
      if (head_work[s]) work_first = 3'(s);
  end

  always_ff @(posedge clk)
    if (reset)
      work_ready_q <= 1'b0;
    else
      work_ready_q <= fragment_pop == '0 && |head_work && engine_stripe == work_first;

  // The head view is one AND-OR of the eight heads, selected by registers
  // alone. The source of the engine's stripe is registered from the engine's
  // next state, so no state decode comes before the long nets of the fragment
  // FIFOs, which lie across the die (the stripe_clk worst path of the routed
  // event image of b6ac4f2, 12.19 ns, ran through such a decode).
  logic [40:0] head_next;
  logic        head_valid_next;
  logic [1:0]  stripe_source;

  localparam logic [1:0] SOURCE_PICK = 2'd0;
  localparam logic [1:0] SOURCE_SCAN = 2'd1;
  localparam logic [1:0] SOURCE_WORK = 2'd2;

  function automatic logic [1:0] source_of(input engine_state_t state);
    case (state)
      ENGINE_IDLE:     source_of = SOURCE_PICK;
      ENGINE_ROW_SCAN,
      ENGINE_ROW_LOAD: source_of = SOURCE_SCAN;
      default:         source_of = SOURCE_WORK;
    endcase
  endfunction

  always_comb begin
    case (stripe_source)
      SOURCE_PICK: engine_stripe = work_pick;
      SOURCE_SCAN: engine_stripe = scan_step[2:0];
      default:     engine_stripe = work_stripe;
    endcase
  end

  always_comb begin
    {head_valid_next, head_next} = '0;
    for (int s = 0; s < 8; s++)
      {head_valid_next, head_next} |= engine_stripe == 3'(s) ? {fragment_head_valid[s], fragment_head[s]} : '0;
  end

  always_ff @(posedge clk)
    if (reset) begin
      any_work      <= 1'b0;
      work_pick     <= '0;
      head_valid    <= 1'b0;
      head_fresh    <= 1'b0;
      quiet         <= '0;
      head_stripe   <= '0;
      head          <= '0;
    end else begin
      any_work  <= |head_work;
      work_pick <= work_first;
      head          <= head_next;
      head_valid    <= head_valid_next;
      head_stripe   <= engine_stripe;
      head_fresh    <= fragment_pop == '0;
      quiet         <= {quiet[1:0], barrier && fragment_pop == '0 && engine_state != ENGINE_ROW_DONE};
    end

  logic beat_head_ready;
  assign beat_head_ready  = head_fresh && head_valid && head_stripe == work_stripe;
  // Only the row load uses the participant, and the heads hold still from the
  // scan until the load pops them.
  assign head_participant = row_match[head_stripe];

  // ---------------------------------------------------------------------------
  // seam pairs: right of stripe k against left of stripe k+1, rows r and r-1

  always_ff @(posedge clk)
    if (engine_state == ENGINE_ROW_LOAD && scan_step != 0) begin
      edge_left_memory[{row_parity, head_stripe}]  <= head_participant ? head[27:14] : 14'd0;
      edge_right_memory[{row_parity, head_stripe}] <= head_participant ? head[13:0] : 14'd0;
    end

  // one read port per side, the current row's pair and then the previous one
  logic [3:0]  edge_read_address;
  logic [13:0] edge_right_read;
  logic [13:0] edge_left_read;

  assign edge_read_address = engine_state == ENGINE_SEAM_CURRENT ? {row_parity, seam_pick} : {!row_parity, seam};
  assign edge_right_read   = edge_right_memory[edge_read_address];
  assign edge_left_read    = edge_left_memory[{edge_read_address[3], edge_read_address[2:0] + 3'd1}];

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_SEAM_CURRENT) begin
      seam_current_right <= edge_right_read;
      seam_current_left  <= edge_left_read;
    end
    if (engine_state == ENGINE_SEAM_PREVIOUS) begin
      seam_previous_right <= previous_adjacent ? edge_right_read : 14'd0;
      seam_previous_left  <= previous_adjacent ? edge_left_read : 14'd0;
    end
  end

  always_comb begin
    logic [13:0] a;
    logic [13:0] b;
    case (pair)
      2'd0: begin
        a = seam_current_right;
        b = seam_current_left;
      end
      2'd1: begin
        a = seam_current_right;
        b = seam_current_left[13] && seam_current_left[12:0] == seam_previous_left[12:0]
            ? 14'd0 : seam_previous_left;
      end
      default: begin
        a = seam_current_right[13] && seam_current_right[12:0] == seam_previous_right[12:0]
            ? 14'd0 : seam_previous_right;
        b = seam_current_left;
      end
    endcase
    pair_valid  = a[13] && b[13];
    pair_first  = a[12:0];
    pair_second = b[12:0];
  end

  // seams with an edge pixel on both sides, in this row or the one before
  always_comb begin
    logic [7:0] left_any;
    logic [7:0] right_any;
    left_any  = left_mask | (previous_adjacent ? previous_left_mask : 8'd0);
    right_any = right_mask | (previous_adjacent ? previous_right_mask : 8'd0);
    for (int k = 0; k < 7; k++) seam_candidates[k] = right_any[k] && left_any[k+1];
    seam_pick = '0;
    for (int k = 6; k >= 0; k--) if (seams_left[k]) seam_pick = 3'(k);
  end

  // ---------------------------------------------------------------------------
  // slots: used bitmap, pending counts and ready queues

  logic        bitmap_free;
  logic        ready_push;
  logic        ready_push_parity;
  slot_index_t ready_push_slot;
  pending_t    pending_q;
  logic ready_pop;

  assign find_allocate = engine_state == ENGINE_FIND_CHECK && !find_hit && free_pick[6]
                         && !(label_match && slot_identity.shadow_valid);
  assign bitmap_free   = engine_state == ENGINE_MEASURE_LIST || engine_state == ENGINE_ABANDON_FREE;

  // Free slots come from a counter until every slot has been taken once, then
  // from a queue of freed slots, oldest first. The used bits live in
  // distributed RAM, and a slot above the counter reads as free, so no memory
  // is cleared at reset.
  slot_index_t free_queue [SLOTS];
  slot_index_t free_queue_head;
  slot_index_t free_queue_tail;
  logic        free_queue_valid;
  logic [6:0]  slot_fresh;
  logic        used_memory [SLOTS];
  logic        used_write;
  slot_index_t used_write_address;
  slot_index_t used_read_address;

  assign used_write         = find_allocate || bitmap_free;
  assign used_write_address = find_allocate ? free_pick[5:0] : walk;

  always_ff @(posedge clk)
    if (used_write) used_memory[used_write_address] <= find_allocate;

  always_ff @(posedge clk)
    if (bitmap_free) free_queue[free_queue_tail] <= walk;

  // A slot is freed only while in use, so the queue never holds more than the
  // slots taken from it and needs no full flag.
  always_ff @(posedge clk)
    if (flush) begin
      slot_fresh       <= '0;
      free_queue_head  <= '0;
      free_queue_tail  <= '0;
      free_queue_valid <= 1'b0;
    end else begin
      if (find_allocate && !slot_fresh[6]) slot_fresh <= slot_fresh + 7'd1;
      if (find_allocate && slot_fresh[6]) begin
        free_queue_head  <= free_queue_head + 6'd1;
        free_queue_valid <= free_queue_head + 6'd1 != free_queue_tail;
      end
      if (bitmap_free) begin
        free_queue_tail  <= free_queue_tail + 6'd1;
        free_queue_valid <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (!slot_fresh[6])
      free_pick <= {1'b1, slot_fresh[5:0]};
    else
      free_pick <= {free_queue_valid, free_queue[free_queue_head]};

  // A slot is counted in the frame of its pending word, taken at allocation,
  // moved when a slot taken by an END is framed, and freed with it.
  logic frame_move;

  assign engine_parity = measure_parity ^ frame_ahead;
  assign frame_move    = engine_state == ENGINE_FIND_FRAME && !pending_read.framed
                         && pending_read.parity != engine_parity;

  always_ff @(posedge clk)
    if (flush) begin
      used_count[0] <= '0;
      used_count[1] <= '0;
    end else begin
      for (int p = 0; p < 2; p++)
        used_count[p] <= used_count[p]
                         + 7'((find_allocate || frame_move) && engine_parity == 1'(p))
                         - 7'((bitmap_free || frame_move) && pending_read.parity == 1'(p));
    end

  // a root whose pending count reaches zero is queued by its frame parity
  always_ff @(posedge clk)
    if (flush) begin
      ready_push        <= 1'b0;
      ready_push_parity <= 1'b0;
      ready_push_slot   <= '0;
    end else begin
      ready_push        <= engine_state == ENGINE_DECREMENT && pending_q.count != 0
                           && pending_q.count <= 7'(decrement_amount);
      ready_push_parity <= pending_q.parity;
      ready_push_slot   <= decrement_root;
    end
  assign ready_pop  = engine_state == ENGINE_IDLE && choose_measure;

  // ready queues of both parities in one block RAM, 64 entries each
  // The head of the measured parity is read ahead into the RAM's output
  // registers. A pop, a parity change, a reset or a push into an empty queue
  // changes the word read, so the head is held invalid for two cycles.
  (* ram_style = "block" *)
  slot_index_t ready_memory [2 * SLOTS];
  logic [6:0]  ready_write_pointer [2];
  logic [6:0]  ready_read_pointer [2];
  logic [1:0]  ready_reset;
  logic [1:0]  ready_full;
  logic [1:0]  ready_write;
  logic [6:0]  ready_read_address;
  slot_index_t ready_read_data;
  slot_index_t ready_q;
  logic        ready_nonempty;
  logic        ready_change;
  logic        ready_settle;
  logic        ready_head_valid;
  logic        ready_parity_q;

  always_comb
    for (int p = 0; p < 2; p++) begin
      ready_reset[p] = flush || (abandon_done && measure_parity == 1'(p));
      ready_full[p]  = ready_write_pointer[p] == {!ready_read_pointer[p][6], ready_read_pointer[p][5:0]};
      ready_write[p] = ready_push && ready_push_parity == 1'(p) && !ready_full[p] && !ready_reset[p];
    end

  always_ff @(posedge clk)
    if (|ready_write) ready_memory[{ready_push_parity, ready_write_pointer[ready_push_parity][5:0]}] <= ready_push_slot;

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (ready_reset[p]) begin
        ready_write_pointer[p] <= '0;
        ready_read_pointer[p]  <= '0;
      end else begin
        if (ready_write[p]) ready_write_pointer[p] <= ready_write_pointer[p] + 7'd1;
        if (ready_pop && measure_parity == 1'(p)) ready_read_pointer[p] <= ready_read_pointer[p] + 7'd1;
      end

  assign ready_read_address = {measure_parity, ready_read_pointer[measure_parity][5:0]};
  assign ready_nonempty     = ready_write_pointer[measure_parity] != ready_read_pointer[measure_parity];
  assign ready_change       = ready_pop || ready_reset[measure_parity] || measure_parity != ready_parity_q
                              || (ready_write[measure_parity] && !ready_nonempty);

  always_ff @(posedge clk) begin
    ready_read_data <= ready_memory[ready_read_address];
    ready_q         <= ready_read_data;
  end

  always_ff @(posedge clk)
    if (flush) begin
      ready_settle     <= 1'b1;
      ready_head_valid <= 1'b0;
      ready_parity_q   <= 1'b0;
    end else begin
      ready_parity_q   <= measure_parity;
      ready_settle     <= ready_change;
      ready_head_valid <= ready_nonempty && !ready_settle && !ready_change;
    end

  assign measure_ready = ready_head_valid;
  // map_slot settles a cycle before the check, so its used bit is registered
  logic map_slot_used;
  logic walk_used;

  // one read port, the walk's in the abandon step and the map slot's otherwise
  logic used_read;

  assign used_read_address = engine_state == ENGINE_ABANDON_STEP ? walk : map_slot;
  assign used_read         = used_memory[used_read_address]
                             && (slot_fresh[6] || used_read_address < slot_fresh[5:0]);

  always_ff @(posedge clk) begin
    map_slot_used <= used_read;
    walk_used     <= used_read;
  end

  // The owner compares are made on the RAM's own output register, a cycle
  // before the check. find_stripe and find_id never change in the cycle
  // before FIND_CHECK, which alone uses them.
  identity_t owner_next;
  logic      owner_label;
  logic      owner_generation;

  assign owner_next = identity_t'(slot_read_data);

  always_ff @(posedge clk) begin
    owner_label      <= owner_next.stripe == find_stripe && owner_next.id[8:0] == find_id[8:0];
    owner_generation <= owner_next.id[12:9] == find_id[12:9];
  end

  assign label_match   = map_slot_used && owner_label;
  assign find_hit      = label_match && owner_generation;

  // ---------------------------------------------------------------------------
  // idle choices in priority order


  // a work head is taken from the registered view once it belongs to work_pick
  assign work_ready     = work_ready_q;
  // Frame-end conditions are registered, and a stale one is masked by frame_ahead.
  logic frame_done_q;
  logic timer_expired_q;

  always_ff @(posedge clk)
    if (reset) begin
      frame_done_q    <= 1'b0;
      timer_expired_q <= 1'b0;
    end else begin
      frame_done_q    <= used_count[measure_parity] == 0 && stream_idle && in_flight == 0
                         && engine_state == ENGINE_IDLE && !choose_token;
      timer_expired_q <= timer >= 14'(TIMEOUT_CYCLES);
    end

  assign timer_expired  = timer_expired_q;
  assign frame_done     = frame_ahead && frame_done_q;
  assign abandon        = frame_ahead && timer_expired;
  assign choose_token   = frame_done;
  assign choose_abandon = !choose_token && abandon && stream_idle && !abandon_done;
  assign choose_end     = !choose_token && !abandon && end_valid;
  assign choose_work    = !choose_token && !abandon && !end_valid && work_ready;
  assign choose_measure = !choose_token && !abandon && !end_valid && !any_work
                          && measure_ready && stream_idle;
  assign choose_row     = !choose_token && !abandon && !end_valid && !any_work
                          && !(measure_ready && stream_idle) && barrier_ready;

  // ---------------------------------------------------------------------------
  // engine sequence

  always_ff @(posedge clk)
    if (reset) begin
      engine_state        <= ENGINE_IDLE;
      stripe_source       <= SOURCE_PICK;
      find_return         <= ENGINE_IDLE;
      union_return        <= ENGINE_IDLE;
      wait_return         <= ENGINE_IDLE;
      measure_parity      <= 1'b0;
      abandon_done        <= 1'b0;
      frame_ahead         <= 1'b0;
      timer               <= '0;
      row_last_valid      <= 1'b0;
      row_last            <= '0;
      row_current         <= '0;
      row_parity          <= 1'b0;
      left_mask           <= '0;
      right_mask          <= '0;
      previous_left_mask  <= '0;
      previous_right_mask <= '0;
      stream_go           <= 1'b0;
      record_valid        <= 1'b0;
      record_data         <= '0;
      record_fragment_overflows <= '0;
      work_stripe         <= '0;
      scan_step           <= '0;
    end else begin
      engine_state_t engine_next;

      engine_next = engine_state;
      stream_go <= 1'b0;

      // seam records pass through, the token is placed when none is in flight
      record_valid <= estimator_record_valid;
      record_data  <= estimator_record_data;

      if (frame_ahead && !timer_expired) timer <= timer + 14'd1;

      case (engine_state)

        ENGINE_IDLE:
          if (choose_token) begin
            engine_next  = ENGINE_TOKEN;
          end else if (choose_abandon) begin
            walk         <= '0;
            pending_slot <= '0;
            engine_next  = ENGINE_ABANDON_STEP;
          end else if (choose_end) begin
            end_entry    <= end_head;
            find_stripe  <= end_head.stripe;
            find_id      <= end_head.id;
            find_return  <= ENGINE_END_FOUND;
            engine_next  = ENGINE_FIND_MAP;
          end else if (choose_work) begin
            work_stripe  <= head_stripe;
            work_entry   <= head;
            find_stripe  <= head_stripe;
            find_id      <= head[37:25];
            if (head[40:38] == FRAGMENT_MERGE[2:0]) begin
              find_return  <= ENGINE_MERGE_AWAY;
              engine_next  = ENGINE_FIND_MAP;
            end else if (head[40:38] == FRAGMENT_COMPLETE[2:0]) begin
              find_return  <= ENGINE_COMPLETE_FOUND;
              engine_next  = ENGINE_FIND_MAP;
            end
          end else if (choose_measure) begin
            measure_root      <= ready_q;
            walk              <= ready_q;
            pending_slot      <= ready_q;
            measure_bad       <= 1'b0;
            measure_oversized <= 1'b0;
            engine_next       = ENGINE_MEASURE_IDENTITY;
          end else if (choose_row) begin
            scan_step    <= '0;
            row_any      <= 1'b0;
            row_match    <= '0;
            engine_next  = ENGINE_ROW_SCAN;
          end

        ENGINE_WAIT:
          engine_next  = wait_return;

        // find: fragment id to slot and root, allocating on a miss
        ENGINE_FIND_MAP: begin
          wait_return  <= ENGINE_FIND_READ;
          engine_next  = ENGINE_WAIT;
        end

        ENGINE_FIND_READ: begin
          pending_slot    <= free_pick[5:0];
          map_slot        <= map_q;
          map_head        <= map_q;
          find_same_label <= 1'b0;
          wait_return     <= ENGINE_FIND_CHECK;
          engine_next     = ENGINE_WAIT;
        end

        ENGINE_FIND_CHECK: begin
          pending_slot <= find_hit ? map_slot : free_pick[5:0];
          if (map_slot == map_head && label_match) find_same_label <= 1'b1;
          if (!find_hit && label_match && slot_identity.shadow_valid) begin
            map_slot      <= slot_identity.shadow;
            link_slot     <= map_slot;
            link_identity <= slot_identity;
            engine_next   = ENGINE_SHADOW;
          end else if (find_hit) begin
            find_slot     <= map_slot;
            find_root     <= slot_identity.parent;
            find_identity <= slot_identity;
            find_ok       <= 1'b1;
          end else if (free_pick[6]) begin
            find_slot     <= free_pick[5:0];
            find_root     <= free_pick[5:0];
            find_identity <= new_identity;
            find_ok       <= 1'b1;
          end else begin
            find_ok       <= 1'b0;
          end
          if (!(!find_hit && label_match && slot_identity.shadow_valid))
            engine_next  = engine_state_t'(find_hit && find_return != ENGINE_END_FOUND ? ENGINE_FIND_FRAME
                                                                                         : find_return);
        end

        // A slot taken by an END takes the frame of the first fragment message
        // that finds it, because an END carries no frame and can arrive before
        // the step of the frame ahead of its own. A framed slot of the other
        // frame is never joined.
        ENGINE_FIND_FRAME: begin
          if (pending_read.framed && pending_read.parity != engine_parity) find_ok <= 1'b0;
          engine_next  = find_return;
        end

        ENGINE_SHADOW: begin
          pending_slot <= free_pick[5:0];
          engine_next  = ENGINE_SHADOW_CUT;
        end

        ENGINE_SHADOW_CUT:
          engine_next  = ENGINE_FIND_CHECK;

        // union: every member of the gone set is relabelled to the kept root
        ENGINE_UNION_KEEP: begin
          wait_return  <= ENGINE_UNION_GONE;
          engine_next  = ENGINE_WAIT;
        end

        ENGINE_UNION_GONE: begin
          pending_slot  <= union_gone;
          keep_identity <= slot_identity;
          wait_return   <= ENGINE_UNION_LINK;
          engine_next   = ENGINE_WAIT;
        end

        ENGINE_UNION_LINK: begin
          pending_slot  <= union_keep;
          gone_identity <= slot_identity;
          gone_pending  <= pending_read.count;
          engine_next   = ENGINE_UNION_ROOT;
        end

        ENGINE_UNION_ROOT: begin
          relabel      <= gone_identity.next;
          engine_next  = engine_state_t'(gone_identity.next == union_gone ? union_return
                                                                           : ENGINE_RELABEL_READ);
        end

        ENGINE_RELABEL_READ: begin
          wait_return  <= ENGINE_RELABEL;
          engine_next  = ENGINE_WAIT;
        end

        ENGINE_RELABEL: begin
          relabel      <= slot_identity.next;
          engine_next  = engine_state_t'(slot_identity.next == union_gone ? union_return
                                                                           : ENGINE_RELABEL_READ);
        end

        ENGINE_DECREMENT_READ: begin
          pending_q    <= pending_read;
          engine_next  = ENGINE_DECREMENT;
        end

        ENGINE_DECREMENT:
          engine_next  = ENGINE_IDLE;

        // MERGE: the merged-away label leaves its stripe's pending count
        ENGINE_MERGE_AWAY: begin
          first_root   <= find_root;
          find_id      <= work_entry[24:12];
          find_return  <= ENGINE_MERGE_SURVIVOR;
          engine_next  = engine_state_t'(find_ok ? ENGINE_FIND_MAP : ENGINE_IDLE);
        end

        ENGINE_MERGE_SURVIVOR:
          if (!find_ok) begin
            engine_next  = ENGINE_IDLE;
          end else if (find_root != first_root) begin
            union_keep   <= first_root;
            union_gone   <= find_root;
            union_return <= ENGINE_MERGE_JOIN;
            engine_next  = ENGINE_UNION_KEEP;
          end else begin
            engine_next  = ENGINE_MERGE_JOIN;
          end

        ENGINE_MERGE_JOIN: begin
          decrement_root   <= first_root;
          pending_slot     <= first_root;
          decrement_amount <= 2'd2;
          engine_next      = ENGINE_DECREMENT_READ;
        end

        // COMPLETE, then MOMENT beat 0 (rows) and beat 3 (oversized)
        ENGINE_COMPLETE_FOUND: begin
          first_root     <= find_root;
          was_closed     <= pending_read.completed;
          beat_lost      <= !find_ok;
          beat_y_max     <= '0;
          beat_tall      <= 1'b0;
          beat_oversized <= 1'b0;
          engine_next    = ENGINE_BEAT_FIRST;
        end

        ENGINE_BEAT_FIRST:
          if (beat_head_ready) begin
            if (head[40:38] == FRAGMENT_MOMENT[2:0]) begin
              beat_y_max   <= head[20:11];
              beat_tall    <= head[20:11] - head[10:1] >= 10'd512;
              engine_next  = ENGINE_BEAT_LAST;
            end else begin
              beat_lost    <= 1'b1;
              engine_next  = engine_state_t'(find_ok ? ENGINE_COMPLETE_CLOSE : ENGINE_IDLE);
            end
          end

        ENGINE_BEAT_LAST:
          if (beat_head_ready) begin
            if (head[40:38] == FRAGMENT_MOMENT[2:0]) beat_oversized <= head[29];
            else beat_lost <= 1'b1;
            engine_next  = engine_state_t'(find_ok ? ENGINE_COMPLETE_CLOSE : ENGINE_IDLE);
          end

        ENGINE_COMPLETE_CLOSE: begin
          decrement_root   <= first_root;
          pending_slot     <= first_root;
          decrement_amount <= 2'd1;
          engine_next      = ENGINE_DECREMENT_READ;
        end

        // END: the pixel list joins its slot
        ENGINE_END_FOUND: begin
          first_root   <= find_root;
          was_closed   <= pending_read.ended;
          engine_next  = engine_state_t'(find_ok ? ENGINE_END_LIST : ENGINE_END_DROP);
        end

        ENGINE_END_DROP:
          if (!end_entry.has_pixels || !free_full) engine_next = ENGINE_IDLE;

        ENGINE_END_LIST: begin
          decrement_root   <= first_root;
          pending_slot     <= first_root;
          decrement_amount <= 2'd1;
          engine_next      = ENGINE_DECREMENT_READ;
        end

        // rows: stripes 0 to 7 scanned for the lowest row, then loaded, then
        // the seams with candidates
        ENGINE_ROW_SCAN: begin
          scan_step <= scan_step + 4'd1;
          if (scan_step != 0) begin
            if (scan_lower) begin
              row_first              <= head[37:28];
              row_any                <= 1'b1;
              row_match              <= '0;
              row_match[head_stripe] <= 1'b1;
            end else if (scan_equal) begin
              row_match[head_stripe] <= 1'b1;
            end
          end
          if (scan_step == 4'd8) begin
            scan_step  <= '0;
            left_mask  <= '0;
            right_mask <= '0;
            if (row_any || scan_lower) begin
              row_current  <= scan_lower ? head[37:28] : row_first;
              engine_next  = ENGINE_ROW_LOAD;
            end else begin
              engine_next  = ENGINE_FRAME;
            end
          end
        end

        ENGINE_ROW_LOAD: begin
          scan_step <= scan_step + 4'd1;
          if (scan_step != 0 && head_participant) begin
            left_mask[head_stripe]  <= head[27];
            right_mask[head_stripe] <= head[13];
          end
          if (scan_step == 4'd8) begin
            previous_adjacent <= row_last_valid && row_current == row_last + 10'd1;
            engine_next       = ENGINE_SEAM_NEXT;
            seams_left        <= 7'h7F;
          end
        end

        ENGINE_SEAM_NEXT:
          if ((seams_left & seam_candidates) == '0) begin
            engine_next  = ENGINE_ROW_DONE;
          end else begin
            seams_left   <= seams_left & seam_candidates;
            engine_next  = ENGINE_SEAM_CURRENT;
          end

        ENGINE_SEAM_CURRENT: begin
          seam         <= seam_pick;
          seams_left[seam_pick] <= 1'b0;
          pair         <= '0;
          engine_next  = ENGINE_SEAM_PREVIOUS;
        end

        ENGINE_SEAM_PREVIOUS:
          engine_next  = ENGINE_SEAM;

        ENGINE_SEAM:
          if (pair_valid) begin
            find_stripe  <= seam;
            find_id      <= pair_first;
            find_return  <= ENGINE_SEAM_FIRST;
            engine_next  = ENGINE_FIND_MAP;
          end else begin
            engine_next  = ENGINE_PAIR_NEXT;
          end

        ENGINE_SEAM_FIRST: begin
          first_root   <= find_root;
          find_stripe  <= seam + 3'd1;
          find_id      <= pair_second;
          find_return  <= ENGINE_SEAM_SECOND;
          engine_next  = engine_state_t'(find_ok ? ENGINE_FIND_MAP : ENGINE_PAIR_NEXT);
        end

        ENGINE_SEAM_SECOND:
          if (find_ok && find_root != first_root) begin
            union_keep   <= first_root;
            union_gone   <= find_root;
            union_return <= ENGINE_PAIR_NEXT;
            engine_next  = ENGINE_UNION_KEEP;
          end else begin
            engine_next  = ENGINE_PAIR_NEXT;
          end

        ENGINE_PAIR_NEXT:
          if (pair == 2'd2) begin
            engine_next  = ENGINE_SEAM_NEXT;
          end else begin
            pair         <= pair + 2'd1;
            engine_next  = ENGINE_SEAM;
          end

        ENGINE_ROW_DONE: begin
          row_parity          <= !row_parity;
          row_last            <= row_current;
          row_last_valid      <= 1'b1;
          previous_left_mask  <= left_mask;
          previous_right_mask <= right_mask;
          engine_next         = ENGINE_IDLE;
        end

        // frame end: a third frame is never opened, the oldest is abandoned
        ENGINE_FRAME: begin
          if (frame_ahead) begin
            timer <= 14'(TIMEOUT_CYCLES);
          end else begin
            row_last_valid <= 1'b0;
            frame_ahead    <= 1'b1;
            timer          <= '0;
          end
          engine_next  = ENGINE_IDLE;
        end

        // abandon: every slot of the oldest frame is freed and counted
        // Each slot takes a step cycle, in which the used bit of the walk is
        // registered, to keep the 64-way select out of the decision.
        ENGINE_ABANDON_STEP:
          engine_next  = ENGINE_ABANDON;

        ENGINE_ABANDON:
          if (walk_used && pending_read.parity == measure_parity) begin
            wait_return  <= engine_state_t'(pending_read.ended ? ENGINE_ABANDON_LIST : ENGINE_ABANDON_FREE);
            engine_next  = engine_state_t'(pending_read.ended ? ENGINE_WAIT : ENGINE_ABANDON_FREE);
          end else begin
            if (walk == 6'd63) abandon_done <= 1'b1;
            walk         <= walk + 6'd1;
            pending_slot <= walk + 6'd1;
            engine_next  = engine_state_t'(walk == 6'd63 ? ENGINE_IDLE : ENGINE_ABANDON_STEP);
          end

        ENGINE_ABANDON_LIST:
          if (!slot_list.has_pixels || !free_full) engine_next = ENGINE_ABANDON_FREE;

        ENGINE_ABANDON_FREE: begin
          if (walk == 6'd63) abandon_done <= 1'b1;
          walk         <= walk + 6'd1;
          pending_slot <= walk + 6'd1;
          engine_next  = engine_state_t'(walk == 6'd63 ? ENGINE_IDLE : ENGINE_ABANDON_STEP);
        end

        // measurement: each member's three words, then the next member
        ENGINE_MEASURE_IDENTITY: begin
          member_completed <= pending_read.completed;
          member_ended     <= pending_read.ended;
          engine_next      = ENGINE_MEASURE_CLOSE;
        end

        ENGINE_MEASURE_CLOSE:
          engine_next  = ENGINE_MEASURE_LIST;

        ENGINE_MEASURE_LIST: begin
          measure_identity <= slot_identity;
          engine_next      = ENGINE_MEASURE_FLAGS;
        end

        ENGINE_MEASURE_FLAGS: begin
          if (member_completed) begin
            if (slot_close.lost) measure_bad <= 1'b1;
            if (slot_close.oversized) measure_oversized <= 1'b1;
          end
          member_y_max <= slot_close.y_max;
          engine_next  = ENGINE_MEASURE_MEMBER;
        end

        ENGINE_MEASURE_MEMBER: begin
          if (member_ended && (slot_list.lost || (slot_list.has_pixels && member_count[4])))
            measure_bad <= 1'b1;
          walk         <= measure_identity.next;
          pending_slot <= measure_identity.next;
          engine_next  = engine_state_t'(measure_identity.next == measure_root ? ENGINE_MEASURE_DONE
                                                                                : ENGINE_MEASURE_IDENTITY);
        end

        ENGINE_MEASURE_DONE: begin
          stream_go    <= 1'b1;
          engine_next  = ENGINE_IDLE;
        end

        ENGINE_TOKEN: begin
          abandon_done <= 1'b0;
          record_valid <= 1'b1;
          record_data  <= {12'd0, pixel_overflows, 12'd0, measure_frame, 8'd0, oversized_blobs};
          record_fragment_overflows <= fragment_overflows;
          measure_parity <= !measure_parity;
          frame_ahead    <= 1'b0;
          timer          <= '0;
          engine_next    = ENGINE_IDLE;
        end

        default:
          engine_next  = ENGINE_IDLE;
      endcase


      engine_state  <= engine_next;
      stripe_source <= source_of(engine_next);
    end

  // ---------------------------------------------------------------------------
  // engine memory accesses


  assign new_identity = {find_same_label || (map_slot == map_head && label_match), map_head,
                         free_pick[5:0], free_pick[5:0], find_stripe, find_id};

  always_comb begin
    identity_t identity_next;

    map_read_address   = {find_stripe, find_id[8:0]};
    map_write          = find_allocate;
    map_write_address  = {find_stripe, find_id[8:0]};
    map_write_data     = free_pick[5:0];
    slot_read_address  = {walk, 2'd0};
    slot_write         = 1'b0;
    slot_write_address = {find_slot, 2'd0};
    slot_write_data    = '0;
    identity_next      = find_identity;
    pending_write      = 1'b0;
    pending_write_data = pending_read;
    fragment_pop       = '0;
    free_push_engine   = 1'b0;
    free_data_engine   = {end_entry.head, end_entry.tail};
    engine_fragment_loss = 1'b0;
    end_pop            = 1'b0;
    token_sent         = 1'b0;

    case (engine_state)
      ENGINE_IDLE: begin
        if (choose_work) fragment_pop[head_stripe] = 1'b1;
        if (choose_work && head[40:38] == FRAGMENT_MOMENT[2:0]) engine_fragment_loss = 1'b1;
        end_pop = choose_end;
      end

      ENGINE_FIND_READ:
        slot_read_address = {map_q, 2'd0};

      ENGINE_SHADOW:
        slot_read_address = {map_slot, 2'd0};

      // A shadow that names a free slot is cleared before the walk goes on.
      // Left in place, it turns into a loop once that slot is taken again by
      // the same label, and the engine then walks it for good.
      ENGINE_SHADOW_CUT: begin
        slot_write                 = !map_slot_used;
        slot_write_address         = {link_slot, 2'd0};
        identity_next              = link_identity;
        identity_next.shadow_valid = 1'b0;
        identity_next.shadow       = '0;
        slot_write_data            = identity_next;
      end

      // addresses come from registers, the hit decision only enables the writes
      ENGINE_FIND_CHECK: begin
        slot_write_address = {free_pick[5:0], 2'd0};
        slot_write_data    = new_identity;
        if (find_allocate) begin
          slot_write         = 1'b1;
          pending_write      = 1'b1;
          pending_write_data = {engine_parity, find_return != ENGINE_END_FOUND, 2'b00, 7'd2};
        end else if (!find_hit && !(label_match && slot_identity.shadow_valid)) begin
          engine_fragment_loss = 1'b1;
        end
      end

      // the write is unconditional, so the enable does not wait for the read
      ENGINE_FIND_FRAME: begin
        pending_write             = 1'b1;
        pending_write_data.parity = pending_read.framed ? pending_read.parity : engine_parity;
        pending_write_data.framed = 1'b1;
        engine_fragment_loss      = pending_read.framed && pending_read.parity != engine_parity;
      end

      ENGINE_UNION_KEEP:
        slot_read_address = {union_keep, 2'd0};

      ENGINE_UNION_GONE:
        slot_read_address = {union_gone, 2'd0};

      ENGINE_UNION_LINK: begin
        slot_write           = 1'b1;
        slot_write_address   = {union_gone, 2'd0};
        identity_next        = slot_identity;
        identity_next.parent = union_keep;
        identity_next.next   = keep_identity.next;
        slot_write_data      = identity_next;
      end

      ENGINE_UNION_ROOT: begin
        pending_write        = 1'b1;
        pending_write_data       = pending_read;
        pending_write_data.count = pending_read.count + gone_pending;
        slot_write           = 1'b1;
        slot_write_address   = {union_keep, 2'd0};
        identity_next        = keep_identity;
        identity_next.next   = gone_identity.next;
        slot_write_data      = identity_next;
      end

      ENGINE_RELABEL_READ:
        slot_read_address = {relabel, 2'd0};

      ENGINE_RELABEL: begin
        slot_write           = 1'b1;
        slot_write_address   = {relabel, 2'd0};
        identity_next        = slot_identity;
        identity_next.parent = union_keep;
        slot_write_data      = identity_next;
      end

      ENGINE_DECREMENT: begin
        pending_write            = 1'b1;
        pending_write_data       = pending_q;
        pending_write_data.count = pending_q.count <= 7'(decrement_amount)
                                   ? 7'd0 : pending_q.count - 7'(decrement_amount);
      end

      ENGINE_BEAT_FIRST,
      ENGINE_BEAT_LAST:
        fragment_pop[work_stripe] = beat_head_ready && head[40:38] == FRAGMENT_MOMENT[2:0];

      // a repeated COMPLETE or END marks the fragment lost
      ENGINE_COMPLETE_CLOSE: begin
        slot_write              = 1'b1;
        slot_write_address      = {find_slot, 2'd1};
        slot_write_data         = {23'd0, was_closed | beat_lost | beat_tall, beat_oversized, beat_y_max};
        engine_fragment_loss    = was_closed | beat_lost;
      end

      ENGINE_COMPLETE_FOUND: begin
        pending_write                = find_ok;
        pending_write_data.completed = 1'b1;
      end

      ENGINE_END_FOUND: begin
        pending_write            = find_ok;
        pending_write_data.ended = 1'b1;
      end

      ENGINE_MEASURE_IDENTITY: begin
        slot_read_address = {walk, 2'd0};
      end

      ENGINE_MEASURE_CLOSE:
        slot_read_address = {walk, 2'd1};

      ENGINE_MEASURE_LIST:
        slot_read_address = {walk, 2'd2};

      ENGINE_END_LIST: begin
        slot_write           = 1'b1;
        slot_write_address   = {find_slot, 2'd2};
        slot_write_data      = {13'd0, end_entry.lost | was_closed, end_entry.has_pixels,
                                end_entry.head, end_entry.tail};
        engine_fragment_loss = was_closed;
      end

      ENGINE_END_DROP: begin
        free_push_engine     = end_entry.has_pixels && !free_full;
        engine_fragment_loss = !end_entry.has_pixels || !free_full;
      end

      ENGINE_ROW_LOAD:
        fragment_pop[head_stripe] = scan_step != 0 && head_participant;

      ENGINE_FRAME:
        if (!frame_ahead) fragment_pop = head_end_q;

      ENGINE_ABANDON: begin
        slot_read_address = {walk, 2'd2};
      end

      ENGINE_ABANDON_LIST: begin
        free_push_engine     = slot_list.has_pixels && !free_full;
        free_data_engine     = {slot_list.head, slot_list.tail};
      end

      ENGINE_ABANDON_FREE:
        engine_fragment_loss = 1'b1;


      ENGINE_TOKEN:
        token_sent = 1'b1;

      default: ;
    endcase
  end

  // members with pixels, written when their list word arrives

  assign member_write_enable = engine_state == ENGINE_MEASURE_MEMBER && member_ended
                               && slot_list.has_pixels && !member_count[4];

  always_ff @(posedge clk) begin
    if (member_write_enable)
      member_memory[member_count[3:0]] <= {measure_identity.stripe, member_y_max, slot_list.head,
                                           slot_list.tail};
    if (flush || (engine_state == ENGINE_IDLE && choose_measure))
      member_count <= '0;
    else if (member_write_enable)
      member_count <= member_count + 5'd1;
  end

  always_ff @(posedge clk)
    if (engine_state == ENGINE_MEASURE_DONE) begin
      stream_bad            <= measure_bad;
      stream_oversized_flag <= measure_oversized;
    end

  // ---------------------------------------------------------------------------
  // counters, saturating, cleared by the token

  // Loss events are registered and summed before they are counted, so a loss
  // in the last two cycles before a token is counted with the next frame.
  logic [17:0] loss_q;
  logic [4:0]  loss_sum;

  always_ff @(posedge clk) begin
    loss_q <= {engine_fragment_loss, stream_fragment_loss, fragment_drop, pixel_drop};
    begin
      logic [4:0] total;
      total = '0;
      for (int i = 0; i < 18; i++) total = total + 5'(loss_q[i]);
      loss_sum <= total;
    end
  end

  always_ff @(posedge clk)
    if (reset || engine_state == ENGINE_TOKEN) begin
      fragment_overflows <= '0;
      pixel_overflows    <= '0;
      oversized_blobs    <= '0;
    end else begin
      logic [16:0] fragment_sum;
      logic [12:0] pixel_sum;
      logic [8:0]  oversized_sum;
      fragment_sum  = {1'b0, fragment_overflows} + 17'(loss_sum);
      pixel_sum     = {1'b0, pixel_overflows} + 13'(pixel_overflow);
      oversized_sum = {1'b0, oversized_blobs} + 9'(stream_oversized);
      fragment_overflows <= fragment_sum[16] ? 16'hFFFF : fragment_sum[15:0];
      pixel_overflows    <= pixel_sum[12] ? 12'hFFF : pixel_sum[11:0];
      oversized_blobs    <= oversized_sum[8] ? 8'hFF : oversized_sum[7:0];
    end

  assign estimator_record_ready = 1'b1;

  logic unused;
  assign unused = ^{spare_more, stage_entry[19], stream_member.head, free_member.stripe,
                    free_member.y_max, gone_identity, work_entry[40:25], work_entry[11:0],
                    end_entry.stripe, end_entry.id, measure_identity, owner_next.shadow_valid,
                    owner_next.shadow, owner_next.next, owner_next.parent};

endmodule
