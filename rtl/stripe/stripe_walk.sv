// =============================================================================
// stripe_walk.sv : pixel list walk, frame-end token, loss counts
// =============================================================================

module stripe_walk #(
  parameter int STRIPE = 0
) (
  input  logic         clk,
  input  logic         reset,

  // closed blobs, fragment ends and frame ends from the labeler
  input  logic         walk_push,
  input  logic [25:0]  walk_entry,
  output logic         walk_full,
  input  logic         end_push,
  input  logic [12:0]  end_id,
  output logic         end_full,
  input  logic         marker_push,
  input  logic [11:0]  marker_frame,
  input  logic [39:0]  marker_losses,
  output logic         marker_full,

  // labeler memories
  output logic         record_request,
  output logic [8:0]   record_label,
  input  logic         record_grant,
  input  logic [287:0] record_q,
  output logic         release_valid,
  output logic [8:0]   release_label,
  input  logic         release_ready,
  output logic [9:0]   ring_read_address,
  input  logic [35:0]  ring_read_data,
  input  logic [15:0]  ring_write_count,

  // estimator
  output logic         estimator_start,
  input  logic         estimator_start_ready,
  output logic [251:0] estimator_moments,
  output logic [11:0]  estimator_frame,
  output logic         estimator_pixel_valid,
  output logic [9:0]   estimator_pixel_x,
  output logic [9:0]   estimator_pixel_y,
  output logic [9:0]   estimator_pixel_intensity,
  output logic         estimator_pixel_last,
  input  logic         estimator_pixel_ready,
  input  logic         estimator_record_valid,
  input  logic [63:0]  estimator_record_data,
  output logic         estimator_record_ready,

  // record port
  output logic         record_valid,
  output logic [63:0]  record_data,

  // pixel port
  output logic         seam_pixel_valid,
  output logic [47:0]  seam_pixel_data
);

  import readout_pkg::PIXEL_ENTRY;
  import readout_pkg::PIXEL_END;

  localparam logic [2:0] STRIPE_BITS = 3'(STRIPE);

  typedef enum logic [3:0] {
    WALK_IDLE, WALK_RECORD, WALK_RECORD_DATA, WALK_FIRST, WALK_FIRST_DATA, WALK_START,
    WALK_NEXT, WALK_NEXT_DATA, WALK_WAIT, WALK_LAST, WALK_END, WALK_TOKEN
  } walk_state_t;

  walk_state_t walk_state;

  // ===========================================================================
  // Walk queue and frame ends
  // ===========================================================================

  // Closed blobs and frame-end frame numbers share one block memory, so the
  // labeler must never push both in one cycle (its executor sends one per
  // entry). The walk reads it only while idle, and the held output is the
  // entry of the blob being walked or the frame of the token. The label stays
  // in distributed memory, because it addresses the labeler's record memory
  // in the cycle after the pop and a block-memory output is too late there.
  (* ram_style = "block", no_rw_check *)
  logic [16:0] queue_memory [32];
  logic [16:0] queue_q;
  logic [8:0]  label_fifo [16];
  logic [4:0]  queue_write_address, queue_read_address;
  logic [11:0] queue_write_frame;

  logic [4:0]  walk_read, walk_write;
  logic [4:0]  walk_count;
  logic        walk_pop;

  assign walk_full = walk_count == 5'd16;

  always_ff @(posedge clk) begin
    if (walk_push) begin
      label_fifo[walk_write[3:0]] <= walk_entry[24:16];
      walk_write <= walk_write + 5'd1;
    end
    if (walk_pop) walk_read <= walk_read + 5'd1;
    walk_count <= walk_count + 5'(walk_push) - 5'(walk_pop);
    if (reset) begin
      walk_read  <= '0;
      walk_write <= '0;
      walk_count <= '0;
    end
  end

  // -- frame ends, each tagged with the number of blobs queued before it
  logic [4:0]  marker_tags [4];
  logic [39:0] marker_loss_fifo [4];
  logic [1:0]  marker_read, marker_write;
  logic [2:0]  marker_count;
  logic        marker_pop;
  logic [11:0] marker_head;
  logic [4:0]  marker_tag, marker_push_tag;
  logic        marker_due;

  assign marker_full     = marker_count == 3'd4;
  assign marker_head     = queue_q[11:0];
  assign marker_push_tag = walk_write;
  assign marker_due      = marker_count != 0 && marker_tag == walk_read;

  // The head's tag is held in a register, so the walk's pop decision does not
  // wait on a distributed-memory read.
  always_ff @(posedge clk) begin
    if (marker_push) begin
      marker_tags[marker_write] <= marker_push_tag;
      marker_loss_fifo[marker_write] <= marker_losses;
      marker_write <= marker_write + 2'd1;
    end
    if (marker_push && marker_write == marker_read + 2'(marker_pop)) marker_tag <= marker_push_tag;
    else if (marker_pop)                                             marker_tag <= marker_tags[marker_read + 2'd1];
    if (marker_pop) marker_read <= marker_read + 2'd1;
    marker_count <= marker_count + 3'(marker_push) - 3'(marker_pop);
    if (reset) begin
      marker_read  <= '0;
      marker_write <= '0;
      marker_count <= '0;
    end
  end

  // -- shared memory
  assign queue_write_address = marker_push ? {3'b100, marker_write} : {1'b0, walk_write[3:0]};
  assign queue_write_frame   = marker_push ? marker_frame : walk_entry[11:0];
  assign queue_read_address  = marker_due ? {3'b100, marker_read} : {1'b0, walk_read[3:0]};

  always_ff @(posedge clk) begin
    if (walk_push || marker_push) queue_memory[queue_write_address] <= {walk_entry[25], walk_entry[15:12], queue_write_frame};
    if (walk_state == WALK_IDLE) queue_q <= queue_memory[queue_read_address];
  end

`ifndef SYNTHESIS
  // The write port above takes one of the two pushes and drops the other, so
  // a simulation stops at once if the labeler ever sends both together.
  always @(posedge clk)
    if (!reset && walk_push && marker_push)
      $fatal(1, "stripe_walk: closed blob and frame end pushed in one cycle");
`endif

  // -- ends of fragments that are not walked, sent in free cycles
  logic [12:0] end_fifo [8];
  logic [2:0]  end_read, end_write;
  logic [3:0]  end_count, end_next;
  logic        end_pop;

  // full is registered from the next count, to keep the labeler's pop
  // decision off the walk's own logic
  assign end_next = end_count + 4'(end_push) - 4'(end_pop);

  always_ff @(posedge clk) begin
    if (end_push) begin
      end_fifo[end_write] <= end_id;
      end_write <= end_write + 3'd1;
    end
    if (end_pop) end_read <= end_read + 3'd1;
    end_count <= end_next;
    end_full  <= end_next >= 4'd7;
    if (reset) begin
      end_read  <= '0;
      end_write <= '0;
      end_count <= '0;
      end_full  <= 1'b0;
    end
  end

  // -- releases, so the walk never waits on the executor
  logic [8:0] release_fifo [4];
  logic [1:0] release_read, release_write;
  logic [2:0] release_count;
  logic       release_push;

  assign release_valid = release_count != 0;
  assign release_label = release_fifo[release_read];

  always_ff @(posedge clk) begin
    if (release_push) begin
      release_fifo[release_write] <= record_label;
      release_write <= release_write + 2'd1;
    end
    if (release_valid && release_ready) release_read <= release_read + 2'd1;
    release_count <= release_count + 3'(release_push) - 3'(release_valid && release_ready);
    if (reset) begin
      release_read  <= '0;
      release_write <= '0;
      release_count <= '0;
    end
  end

  // ===========================================================================
  // Walk
  // ===========================================================================

  logic        fragment;
  logic [12:0] fragment_id;
  logic [9:0]  head_index, held_index, next_index;
  logic [15:0] oldest;
  logic [9:0]  y_max;
  logic [35:0] held, fetched;
  logic [15:0] ring_age;
  logic        overwritten;
  logic [10:0] pixels_read;
  logic        list_spent;
  logic        ring_overflow_walk;
  logic [11:0] walk_frame;
  logic        token_send;
  logic [7:0]  outstanding;
  logic        records_settled;

  // one pixel of the ring in global coordinates
  logic [9:0]  held_x, held_y;
  logic [8:0]  held_lag;

  assign ring_age    = ring_write_count - oldest;
  assign overwritten = |ring_age[15:10];
  assign held_lag    = y_max[8:0] - held[18:10];
  assign held_x      = {STRIPE_BITS, held[25:19]};
  assign held_y      = y_max - 10'(held_lag);

  // A list holds exactly N pixels, so a walk that has read N without its end
  // has met a broken link and stops as an overwritten one does.
  assign list_spent  = pixels_read == estimator_moments[10:0];

  logic pixel_accept;
  logic held_end;

  assign held_end     = held[35:26] == held_index;
  assign pixel_accept = fragment || estimator_pixel_ready;

  always_comb begin
    estimator_pixel_valid     = 1'b0;
    estimator_pixel_last      = 1'b0;
    estimator_pixel_x         = held_x;
    estimator_pixel_y         = held_y;
    estimator_pixel_intensity = held[9:0];
    if (!fragment && (walk_state == WALK_NEXT_DATA || walk_state == WALK_WAIT || walk_state == WALK_LAST)) begin
      estimator_pixel_valid = 1'b1;
      estimator_pixel_last  = walk_state == WALK_LAST;
    end
  end

  assign record_request    = walk_state == WALK_RECORD;
  assign release_push      = walk_state == WALK_RECORD_DATA;
  assign walk_pop          = walk_state == WALK_IDLE && walk_count != 0 && !marker_due
                             && release_count != 3'd4;
  assign marker_pop        = token_send;
  assign estimator_start   = walk_state == WALK_START;
  assign estimator_frame   = walk_frame;
  assign fragment_id       = {queue_q[15:12], record_label};
  assign walk_frame        = queue_q[11:0];

  always_comb begin
    ring_read_address = next_index;
    if (walk_state == WALK_FIRST) ring_read_address = head_index;
  end

  // -- pixel port, the walk's own messages ahead of queued fragment ends
  logic own_entry, own_message;

  assign own_entry   = fragment && pixel_accept && (walk_state == WALK_NEXT_DATA || walk_state == WALK_LAST);
  assign own_message = own_entry || walk_state == WALK_END;
  assign end_pop     = end_count != 0 && !own_message;

  always_ff @(posedge clk) begin
    seam_pixel_valid <= own_message || end_pop;
    seam_pixel_data  <= {own_entry ? PIXEL_ENTRY : PIXEL_END, own_message ? fragment_id : end_fifo[end_read],
                         own_entry ? {2'b00, held_x, held_y, held[9:0]} : 32'd0};
    if (reset) seam_pixel_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    ring_overflow_walk <= 1'b0;

    case (walk_state)
      WALK_IDLE:
        if (marker_due) begin
          walk_state <= WALK_TOKEN;
        end else if (walk_pop) begin
          record_label <= label_fifo[walk_read[3:0]];
          walk_state   <= WALK_RECORD;
        end

      WALK_RECORD:
        if (record_grant) walk_state <= WALK_RECORD_DATA;

      // the labels are freed once the record has been read
      WALK_RECORD_DATA: begin
        fragment          <= queue_q[16];
        estimator_moments <= record_q[251:0];
        y_max             <= record_q[50:41];
        head_index        <= record_q[261:252];
        oldest            <= record_q[287:272];
        pixels_read       <= 11'd1;
        walk_state        <= WALK_FIRST;
      end

      WALK_FIRST:
        if (overwritten) begin
          ring_overflow_walk <= 1'b1;
          if (fragment) walk_state <= WALK_END;
          else          walk_state <= WALK_IDLE;
        end else begin
          held_index <= head_index;
          walk_state <= WALK_FIRST_DATA;
        end

      WALK_FIRST_DATA: begin
        held       <= ring_read_data;
        next_index <= ring_read_data[35:26];
        if (fragment) walk_state <= WALK_NEXT;
        else          walk_state <= WALK_START;
      end

      WALK_START:
        if (estimator_start_ready) walk_state <= WALK_NEXT;

      // read the next pixel before the held one leaves, so its last flag is
      // final when it is offered
      WALK_NEXT:
        if (held_end) begin
          walk_state <= WALK_LAST;
        end else if (overwritten || list_spent) begin
          ring_overflow_walk <= 1'b1;
          walk_state         <= WALK_LAST;
        end else begin
          pixels_read <= pixels_read + 11'd1;
          walk_state  <= WALK_NEXT_DATA;
        end

      // the fetched pixel is kept, because its slot can be rewritten while
      // the estimator holds the walk
      WALK_NEXT_DATA: begin
        fetched <= ring_read_data;
        if (pixel_accept) begin
          held       <= ring_read_data;
          held_index <= next_index;
          next_index <= ring_read_data[35:26];
          walk_state <= WALK_NEXT;
        end else begin
          walk_state <= WALK_WAIT;
        end
      end

      WALK_WAIT:
        if (pixel_accept) begin
          held       <= fetched;
          held_index <= next_index;
          next_index <= fetched[35:26];
          walk_state <= WALK_NEXT;
        end

      WALK_LAST:
        if (pixel_accept) begin
          if (fragment) begin
            walk_state <= WALK_END;
          end else begin
            walk_state <= WALK_IDLE;
          end
        end

      WALK_TOKEN:
        if (token_send) walk_state <= WALK_IDLE;

      WALK_END:
        walk_state <= WALK_IDLE;

      default: walk_state <= WALK_IDLE;
    endcase

    if (reset) walk_state <= WALK_IDLE;
  end

  // ===========================================================================
  // Records and the frame-end token
  // ===========================================================================

  logic [39:0] token_losses;
  logic [11:0] walk_ring_losses;
  logic        token_ready;

  // The token takes the record port for one cycle, so the estimator is held
  // for that cycle. Every started blob gives one record. The token's counts
  // are registered in its first cycle, so it leaves one cycle later.
  assign token_send             = token_ready && records_settled && !estimator_record_valid;
  assign estimator_record_ready = !token_send;

  // A token is never sent beside an estimator record, so the data takes the
  // token word in every cycle without one.
  always_ff @(posedge clk) begin
    record_valid <= token_send || estimator_record_valid;
    if (estimator_record_valid) record_data <= estimator_record_data;
    else record_data <= {token_losses[39:16], 12'd0, marker_head, token_losses[15:0]};

    outstanding <= outstanding + 8'(estimator_start && estimator_start_ready)
                   - 8'(estimator_record_valid && estimator_record_ready);
    records_settled <= outstanding == 8'(estimator_record_valid && estimator_record_ready)
                       && !(estimator_start && estimator_start_ready);

    token_ready <= walk_state == WALK_TOKEN && !token_send;

    if (reset) begin
      record_valid <= 1'b0;
      outstanding  <= '0;
      records_settled <= 1'b1;
      token_ready  <= 1'b0;
    end
  end

  // -- losses: the labeler's come with the frame end, the walk's own are
  // counted here and added to its ring overflows, saturating
  logic [12:0] ring_sum;
  logic [39:0] head_losses;

  assign head_losses = marker_loss_fifo[marker_read];
  assign ring_sum    = 13'(head_losses[27:16]) + 13'(walk_ring_losses);

  always_ff @(posedge clk) begin
    walk_ring_losses <= walk_ring_losses + 12'(ring_overflow_walk && !(&walk_ring_losses));
    if (reset || token_send) walk_ring_losses <= '0;

    token_losses <= {head_losses[39:28], ring_sum[12] ? 12'hFFF : ring_sum[11:0], head_losses[15:0]};
  end

  logic unused;
  assign unused = ^{record_q[271:262], record_q[40:0], ring_age[9:0]};

endmodule
