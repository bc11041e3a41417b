// =============================================================================
// stripe_labeler.sv : streaming 8-connected blob labeler
// =============================================================================

module stripe_labeler #(
  parameter int STRIPE      = 0,
  parameter int QUEUE_DEPTH = 128
) (
  input  logic         clk,
  input  logic         reset,

  // pass requests
  input  logic         request_valid,
  input  logic         request_frame_end,
  input  logic [9:0]   request_row,
  input  logic         request_bank,
  input  logic [11:0]  request_frame,

  // corrected row
  output logic         stream_start,
  output logic         stream_bank,
  input  logic         stream_valid,
  input  logic         stream_foreground,
  input  logic [9:0]   stream_intensity,

  // fragment port
  output logic         fragment_valid,
  output logic [71:0]  fragment_data,

  // list walk
  output logic         walk_push,
  output logic [25:0]  walk_entry,
  input  logic         walk_full,
  output logic         end_push,
  output logic [12:0]  end_id,
  input  logic         end_full,
  output logic         marker_push,
  output logic [11:0]  marker_frame,
  output logic [39:0]  marker_losses,
  input  logic         marker_full,
  input  logic         walk_record_request,
  input  logic [8:0]   walk_record_label,
  output logic         walk_record_grant,
  output logic [287:0] record_q,
  input  logic         release_valid,
  input  logic [8:0]   release_label,
  output logic         release_ready,
  input  logic [9:0]   ring_read_address,
  output logic [35:0]  ring_read_data,
  output logic [15:0]  ring_write_count,

  // status
  output logic         pass_active,
  output logic [9:0]   queue_count
);

  import readout_pkg::MOMENT_OVERSIZED;
  import readout_pkg::FRAGMENT_EDGE;
  import readout_pkg::FRAGMENT_MERGE;
  import readout_pkg::FRAGMENT_COMPLETE;
  import readout_pkg::FRAGMENT_MOMENT;
  import readout_pkg::FRAGMENT_FRAME_END;

  localparam logic [2:0] STRIPE_BITS = 3'(STRIPE);

  // forward declarations
  logic [8:0] survivor;

  // ===========================================================================
  // Record layout
  // ===========================================================================

  // moments in 251:0 as the moment record, ring pointers above
  localparam int HEAD_LSB   = 252;
  localparam int TAIL_LSB   = 262;
  localparam int OLDEST_LSB = 272;

  // run description carried down the pipeline
  localparam int RUN_LABEL       = 0;
  localparam int RUN_NEW         = 9;
  localparam int RUN_LABELED     = 10;
  localparam int RUN_FIRST       = 11;
  localparam int RUN_LAST        = 18;
  localparam int RUN_FIRST_INDEX = 25;
  localparam int RUN_LAST_INDEX  = 35;
  localparam int RUN_FIRST_COUNT = 45;
  localparam int RUN_BITS        = 61;

  typedef enum logic [1:0] {ENTRY_MERGE, ENTRY_COMPLETION, ENTRY_EDGE, ENTRY_FRAME_END} entry_kind_t;

  // FRAME_START shares the FRAME_END kind and sets this bit
  localparam int FRAME_START_BIT = 17;

  // FRAME_END carries the losses of the frame's passes
  function automatic logic [35:0] frame_end_entry(input logic [11:0] frame, input logic leak,
                                                  input logic [11:0] label_losses,
                                                  input logic [7:0]  queue_losses);
    return {queue_losses[7:4], ENTRY_FRAME_END, frame, 1'b0, queue_losses[3:0], leak, label_losses};
  endfunction

  function automatic logic [7:0] add8(input logic [7:0] count, input logic [6:0] amount);
    logic [8:0] sum;
    sum = 9'(count) + 9'(amount);
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  // The constant is taken in signed digits, so 7 costs one subtraction.
  function automatic logic [39:0] times_constant(input logic [39:0] value, input int constant);
    logic [39:0] sum;
    int          rest;
    sum  = '0;
    rest = constant;
    for (int b = 0; b < 9; b++) begin
      if (rest % 4 == 1) begin
        sum  = sum + (value << b);
        rest = rest - 1;
      end else if (rest % 4 == 3) begin
        sum  = sum - (value << b);
        rest = rest + 1;
      end
      rest = rest / 2;
    end
    return sum;
  endfunction

  // Every x of a record lies in this stripe, so the stripe bits of the box are
  // constant and only the column bits are compared.
  function automatic logic [287:0] in_stripe(input logic [287:0] value);
    logic [287:0] result;
    result        = value;
    result[20:18] = STRIPE_BITS;
    result[30:28] = STRIPE_BITS;
    return result;
  endfunction

  // Queue counts add one signed step, so each takes a single carry chain.
  function automatic logic [9:0] count_step(input logic up, input logic down);
    return {{9{down && !up}}, up ^ down};
  endfunction

  function automatic logic [15:0] age(input logic [15:0] written, input logic [15:0] count);
    return count - written;
  endfunction

  // Sums of two records. The old record of a new label is all zeros, so the
  // sums need no gating and only the box and pointers look at is_new.
  // Oversized is sticky and found beside the adders, not in front of them,
  // because N and the sums of an oversized record are never used.
  function automatic logic [287:0] combine(input logic [287:0] old_record,
                                           input logic [287:0] addend,
                                           input logic         is_new,
                                           input logic         is_merge,
                                           input logic         addend_older);
    logic [287:0] result;
    logic [11:0]  total;
    logic         above;

    total  = 12'(old_record[10:0]) + 12'(addend[10:0]);
    above  = total[11] || total[10] && total[9:0] != 10'd0;
    result = old_record;

    // the box keeps growing past 1024 pixels, because completion needs y_max
    result[17:11] = is_new || addend[17:11] < old_record[17:11] ? addend[17:11] : old_record[17:11];
    result[27:21] = is_new || addend[27:21] > old_record[27:21] ? addend[27:21] : old_record[27:21];
    result[40:31] = is_new || addend[40:31] < old_record[40:31] ? addend[40:31] : old_record[40:31];
    result[50:41] = is_new || addend[50:41] > old_record[50:41] ? addend[50:41] : old_record[50:41];
    result[MOMENT_OVERSIZED] = old_record[MOMENT_OVERSIZED] || addend[MOMENT_OVERSIZED] || above;
    result[10:0]    = total[10:0];
    result[70:51]   = old_record[70:51]   + addend[70:51];
    result[100:71]  = old_record[100:71]  + addend[100:71];
    result[130:101] = old_record[130:101] + addend[130:101];
    result[170:131] = old_record[170:131] + addend[170:131];
    result[210:171] = old_record[210:171] + addend[210:171];
    result[250:211] = old_record[250:211] + addend[250:211];

    if (is_new || !is_merge) result[HEAD_LSB +: 10] = addend[HEAD_LSB +: 10];
    if (is_new || is_merge)  result[TAIL_LSB +: 10] = addend[TAIL_LSB +: 10];
    if (is_new || is_merge && addend_older) result[OLDEST_LSB +: 16] = addend[OLDEST_LSB +: 16];
    return result;
  endfunction

  // ===========================================================================
  // Memories
  // ===========================================================================

  // -- label table: byte 0 parent, byte 1 {parity, edge, generation, alive}
  logic        label_a_write, label_b_write;
  logic [1:0]  label_a_bytes, label_b_bytes;
  logic [8:0]  label_a_address, label_b_address;
  logic [17:0] label_a_data, label_b_data, label_a_q, label_b_q;

  stripe_tdp_ram #(.WIDTH(18), .DEPTH(512), .BYTES(2)) label_ram (
    .clk       (clk),
    .a_write   (label_a_write),
    .a_bytes   (label_a_bytes),
    .a_address (label_a_address),
    .a_data    (label_a_data),
    .a_q       (label_a_q),
    .b_write   (label_b_write),
    .b_bytes   (label_b_bytes),
    .b_address (label_b_address),
    .b_data    (label_b_data),
    .b_q       (label_b_q)
  );

  function automatic logic [17:0] label_word(input logic [8:0] parent, input logic [1:0] tag,
                                             input logic edge_bit, input logic [3:0] generation,
                                             input logic alive);
    return {1'b0, tag, edge_bit, generation, alive, parent};
  endfunction

  // -- member table: byte 0 next, byte 1 member tail
  logic        member_a_write, member_b_write;
  logic [1:0]  member_a_bytes, member_b_bytes;
  logic [8:0]  member_a_address, member_b_address;
  logic [17:0] member_a_data, member_b_data, member_a_q, member_b_q;

  stripe_tdp_ram #(.WIDTH(18), .DEPTH(512), .BYTES(2)) member_ram (
    .clk       (clk),
    .a_write   (member_a_write),
    .a_bytes   (member_a_bytes),
    .a_address (member_a_address),
    .a_data    (member_a_data),
    .a_q       (member_a_q),
    .b_write   (member_b_write),
    .b_bytes   (member_b_bytes),
    .b_address (member_b_address),
    .b_data    (member_b_data),
    .b_q       (member_b_q)
  );

  // -- record memory
  logic         record_write;
  logic [8:0]   record_write_address;
  logic [287:0] record_write_data;
  logic [8:0]   record_read_address;

  stripe_sdp_ram #(.WIDTH(288), .DEPTH(512)) record_ram (
    .clk           (clk),
    .write_enable  (record_write),
    .write_bytes   (1'b1),
    .write_address (record_write_address),
    .write_data    (record_write_data),
    .read_address  (record_read_address),
    .read_data     (record_q)
  );

  // -- pixel ring, written in 9-bit lanes
  logic        ring_write;
  logic [3:0]  ring_bytes;
  logic [9:0]  ring_address;
  logic [35:0] ring_data, ring_q;

  stripe_tdp_ram #(.WIDTH(36), .DEPTH(1024), .BYTES(4)) ring_ram (
    .clk       (clk),
    .a_write   (ring_write),
    .a_bytes   (ring_bytes),
    .a_address (ring_address),
    .a_data    (ring_data),
    .a_q       (ring_q),
    .b_write   (1'b0),
    .b_bytes   (4'b0000),
    .b_address (ring_read_address),
    .b_data    (36'd0),
    .b_q       (ring_read_data)
  );

  // -- work queue
  logic        queue_write;
  logic [8:0]  queue_write_address;
  logic [35:0] queue_write_data;
  logic [8:0]  queue_read_address;
  logic [35:0] queue_q;

  stripe_sdp_ram #(.WIDTH(36), .DEPTH(512)) queue_ram (
    .clk           (clk),
    .write_enable  (queue_write),
    .write_bytes   (1'b1),
    .write_address (queue_write_address),
    .write_data    (queue_write_data),
    .read_address  (queue_read_address),
    .read_data     (queue_q)
  );

  // -- run lists and completion candidates, two banks each
  logic        run_write, candidate_write;
  logic [6:0]  run_write_address, candidate_write_address;
  logic [22:0] run_write_data;
  logic [8:0]  candidate_write_data;
  logic [6:0]  run_read_address, candidate_read_address;
  logic [22:0] run_q;
  logic [8:0]  candidate_q;

  stripe_sdp_ram #(.WIDTH(23), .DEPTH(128)) run_ram (
    .clk           (clk),
    .write_enable  (run_write),
    .write_bytes   (1'b1),
    .write_address (run_write_address),
    .write_data    (run_write_data),
    .read_address  (run_read_address),
    .read_data     (run_q)
  );

  stripe_sdp_ram #(.WIDTH(9), .DEPTH(128)) candidate_ram (
    .clk           (clk),
    .write_enable  (candidate_write),
    .write_bytes   (1'b1),
    .write_address (candidate_write_address),
    .write_data    (candidate_write_data),
    .read_address  (candidate_read_address),
    .read_data     (candidate_q)
  );

  // ===========================================================================
  // Pass scheduling
  // ===========================================================================

  typedef enum logic [2:0] {PHASE_EXEC, PHASE_LEAD, PHASE_HOLD, PHASE_PRE, PHASE_PASS, PHASE_POST} phase_t;

  phase_t      phase;
  logic        exec_idle;

  // -- request queue
  logic [23:0] request_fifo [4];
  logic [1:0]  request_read, request_write;
  logic [2:0]  request_count;
  logic        request_take;
  logic [23:0] request_head;

  assign request_head = request_fifo[request_read];

  always_ff @(posedge clk) begin
    if (request_valid) begin
      request_fifo[request_write] <= {request_frame_end, request_row, request_bank, request_frame};
      request_write <= request_write + 2'd1;
    end
    if (request_take) request_read <= request_read + 2'd1;
    request_count <= request_count + 3'(count_step(request_valid, request_take));
    if (reset) begin
      request_read  <= '0;
      request_write <= '0;
      request_count <= '0;
    end
  end

  // -- pass parameters
  logic        pass_frame_end;
  logic [9:0]  pass_row;
  logic        pass_adjacent;
  logic [9:0]  last_row;
  logic        last_row_valid;
  logic [1:0]  frame_tag;
  logic [3:0]  tags_swept;
  logic        frame_unlabeled;
  logic        sweep_done;
  logic [1:0]  sweep_tag;
  logic        leak_pending, candidates_cut;
  logic [11:0] pass_frame;
  logic [1:0]  pre_count;
  logic        prefetch_ready;
  logic        pipeline_idle;
  logic [1:0]  post_count;
  logic        pass_finish;
  logic        label_column_done;

  assign request_take = phase == PHASE_EXEC && request_count != 0;
  assign pass_active  = phase != PHASE_EXEC;

  always_ff @(posedge clk) begin
    stream_start <= 1'b0;
    case (phase)
      // The row is streamed at once and the executor keeps working through
      // the stream latency; the column queue holds the row until the pass.
      PHASE_EXEC:
        if (request_take) begin
          pass_frame_end <= request_head[23];
          pass_row       <= request_head[22:13];
          pass_adjacent  <= !request_head[23] && last_row_valid && request_head[22:13] == last_row + 10'd1;
          pass_frame     <= request_head[11:0];
          stream_start   <= !request_head[23];
          stream_bank    <= request_head[12];
          pre_count      <= '0;
          phase          <= PHASE_LEAD;
        end

      PHASE_LEAD: begin
        pre_count <= pre_count + 2'd1;
        if (pre_count == 2'd2) phase <= PHASE_HOLD;
      end

      PHASE_HOLD:
        if (exec_idle) begin
          pre_count <= '0;
          phase     <= PHASE_PRE;
        end

      PHASE_PRE: begin
        pre_count <= pre_count + 2'd1;
        if (pre_count == 2'd2) phase <= PHASE_PASS;
      end

      PHASE_PASS:
        if (label_column_done) begin
          post_count <= '0;
          phase      <= PHASE_POST;
        end

      PHASE_POST: begin
        if (post_count != 2'd3) post_count <= post_count + 2'd1;
        if (pipeline_idle && post_count == 2'd3) phase <= PHASE_EXEC;
      end

      default: phase <= PHASE_EXEC;
    endcase

    if (pass_finish) begin
      last_row       <= pass_frame_end ? last_row : pass_row;
      last_row_valid <= !pass_frame_end;
    end

    if (reset) begin
      phase          <= PHASE_EXEC;
      stream_start   <= 1'b0;
      last_row_valid <= 1'b0;
    end
  end

  // -- frame tags
  // A frame whose completions were cut is swept for its tag once the executor
  // reaches its FRAME_END, which can be many frames later. Its tag is held
  // from its frame end until the sweep ends, so no later frame labels with
  // it. A frame that finds every tag held labels nothing, and its runs are
  // counted as label overflows.
  logic [3:0] tags_kept, tags_held;

  assign tags_kept = tags_swept & ~(sweep_done ? 4'(1) << sweep_tag : 4'd0);
  assign tags_held = tags_kept | (leak_pending || candidates_cut ? 4'(1) << frame_tag : 4'd0);

  always_ff @(posedge clk) begin
    tags_swept <= tags_kept;
    if (pass_finish && pass_frame_end) begin
      tags_swept      <= tags_held;
      frame_unlabeled <= &tags_held;
      if      (!tags_held[frame_tag + 2'd1]) frame_tag <= frame_tag + 2'd1;
      else if (!tags_held[frame_tag + 2'd2]) frame_tag <= frame_tag + 2'd2;
      else if (!tags_held[frame_tag + 2'd3]) frame_tag <= frame_tag + 2'd3;
    end

    if (reset) begin
      frame_tag       <= '0;
      tags_swept      <= '0;
      frame_unlabeled <= 1'b0;
    end
  end

  // ===========================================================================
  // Column stream
  // ===========================================================================

  // The stream can arrive before the previous runs are resolved, so it is
  // buffered and the label step starts once both are ready.
  logic [10:0] column_fifo [16];
  logic [3:0]  column_read, column_write;
  logic [4:0]  column_count;
  logic [7:0]  column_in;
  logic        column_take;
  logic        label_step;
  logic [7:0]  label_column, column_after_step, column_ahead_two;
  logic        label_running;
  logic        column_push;

  assign column_push = stream_valid
                       || pass_frame_end && (phase == PHASE_PRE || phase == PHASE_PASS) && !column_in[7];

  always_ff @(posedge clk) begin
    if (request_take) column_in <= '0;
    if (column_push) begin
      column_fifo[column_write] <= pass_frame_end ? 11'd0 : {stream_foreground, stream_intensity};
      column_write <= column_write + 4'd1;
      column_in    <= column_in + 8'd1;
    end
    column_count <= column_count + 5'(count_step(column_push, column_take));
    if (column_take) column_read <= column_read + 4'd1;
    if (reset) begin
      column_read  <= '0;
      column_write <= '0;
      column_count <= '0;
    end
  end

  // Column c is labeled with column c+1 known; the virtual column 128 only
  // retires the last previous run. Both come from registers that the queue
  // fills one step ahead.
  logic [10:0] column_head;
  logic [10:0] window_this, window_next;
  logic        pixel_on, pixel_next_on;
  logic [9:0]  pixel_intensity;
  logic [1:0]  window_filled;
  logic        window_fill;
  logic        label_start, label_done;
  logic        column_wanted;

  assign column_head   = column_fifo[column_read];
  assign column_wanted = label_column + 8'd2 <= 8'd127;
  assign window_fill   = (phase == PHASE_PRE || phase == PHASE_PASS) && window_filled != 2'd2 && column_count != 0;

  // Once started the steps run on every cycle: the stream delivers a column
  // per cycle ahead of the steps, and the previous runs are fetched at one per
  // cycle while a step retires at most one every two cycles.
  assign label_start       = !label_running && !label_done && prefetch_ready && window_filled == 2'd2
                             && column_count != 0;
  assign label_step        = label_running;
  assign column_take       = window_fill || label_step && column_wanted;
  assign label_column_done = label_step && label_column == 8'd128;

  always_ff @(posedge clk) begin
    if (phase == PHASE_PRE) begin
      label_running     <= 1'b0;
      label_done        <= 1'b0;
      label_column      <= 8'd0;
      column_after_step <= 8'd1;
      column_ahead_two  <= 8'd2;
    end else if (label_start) begin
      label_running <= 1'b1;
    end else if (label_step) begin
      label_column      <= label_column + 8'd1;
      column_after_step <= column_after_step + 8'd1;
      column_ahead_two  <= column_ahead_two + 8'd1;
      if (label_column == 8'd128) begin
        label_running <= 1'b0;
        label_done    <= 1'b1;
      end
    end

    // pixel_on is registered with window_this and is low at the virtual
    // column 128. The first step is always at column 0.
    if (window_fill) begin
      window_filled <= window_filled + 2'd1;
      if (window_filled == 2'd0) begin
        window_this <= column_head;
        pixel_on    <= column_head[10];
      end else begin
        window_next <= column_head;
      end
    end else if (label_step) begin
      window_this <= window_next;
      pixel_on    <= pixel_next_on;
      window_next <= column_wanted ? column_head : 11'd0;
    end
    if (request_take) window_filled <= '0;

    if (reset) begin
      label_running <= 1'b0;
      label_done    <= 1'b0;
      window_filled <= '0;
    end
  end

  // constant limits as bit tests, because yosys builds a carry chain for each
  // comparison with a constant
  assign pixel_intensity = window_this[9:0];
  assign pixel_next_on   = !label_column[7] && label_column[6:0] != 7'd127 && window_next[10];

`ifndef SYNTHESIS
  // pixel_on stands in for its column test in every label step
  always @(posedge clk)
    if (!reset && label_step && pixel_on != (!label_column[7] && window_this[10]))
      $fatal(1, "stripe_labeler: pixel_on differs from window_this at column %0d", label_column);
`endif

  // ===========================================================================
  // Previous runs
  // ===========================================================================

  logic        current_bank;
  logic [6:0]  previous_count;
  logic [6:0]  prefetch_index;
  logic        prefetch_stage0, prefetch_stage1;
  logic [22:0] prefetch_read_entry;
  logic [13:0] prefetch_span1;
  (* ram_style = "logic" *)
  logic [22:0] prefetch_fifo [4];
  logic [1:0]  prefetch_read, prefetch_write;
  logic [2:0]  prefetch_count;
  logic [2:0]  prefetch_flight;
  logic        prefetch_issue;
  logic        prefetch_pop;
  logic [22:0] fifo_head, fifo_head_next;
  logic [7:0]  fifo_last_plus_one;

  // slots A and B: the two earliest previous runs not yet retired
  logic        a_valid, b_valid;
  logic [6:0]  a_first, a_last, b_first, b_last;
  logic [8:0]  a_root, b_root;
  logic        a_same, b_same, a_seen, b_seen;
  logic        a_in, b_in, a_end, b_end;

  // The run list is read one cycle ahead, from the next index and bank, and
  // its output is registered, so label port A takes its address from a
  // register and not from the run list's block-memory output.
  logic [6:0] prefetch_index_next;
  logic       current_bank_next;

  assign prefetch_index_next = phase != PHASE_PRE && phase != PHASE_PASS ? 7'd0
                               : prefetch_issue ? prefetch_index + 7'd1 : prefetch_index;
  assign current_bank_next   = current_bank ^ pass_finish;
  assign run_read_address    = {!current_bank_next, prefetch_index_next[5:0]};
  assign prefetch_flight = 3'(prefetch_stage0) + 3'(prefetch_stage1);
  assign fifo_head_next  = prefetch_stage1 && prefetch_count == 3'(prefetch_pop)
                           ? {prefetch_span1, label_a_q[8:0]} : prefetch_fifo[prefetch_read + 2'd1];
  assign prefetch_issue  = (phase == PHASE_PRE || phase == PHASE_PASS) && prefetch_index < previous_count
                           && prefetch_count + prefetch_flight < 3'd4;
  assign prefetch_ready  = phase == PHASE_PASS
                           && (a_valid || prefetch_index == previous_count && prefetch_flight == 0 && prefetch_count == 0)
                           && (b_valid || prefetch_index == previous_count && prefetch_flight == 0 && prefetch_count == 0);

  always_ff @(posedge clk) begin
    prefetch_stage0     <= prefetch_issue;
    prefetch_stage1     <= prefetch_stage0;
    prefetch_read_entry <= run_q;
    prefetch_span1      <= prefetch_read_entry[22:9];
    prefetch_index      <= prefetch_index_next;

    if (prefetch_stage1) begin
      prefetch_fifo[prefetch_write] <= {prefetch_span1, label_a_q[8:0]};
      prefetch_write <= prefetch_write + 2'd1;
    end
    if (prefetch_stage1 && prefetch_count == 3'(prefetch_pop) || prefetch_pop) begin
      fifo_head          <= fifo_head_next;
      fifo_last_plus_one <= {1'b0, fifo_head_next[15:9]} + 8'd1;
    end
    if (prefetch_pop) prefetch_read <= prefetch_read + 2'd1;
    prefetch_count <= prefetch_count + 3'(count_step(prefetch_stage1, prefetch_pop));

    if (reset || phase != PHASE_PRE && phase != PHASE_PASS) begin
      prefetch_stage0 <= 1'b0;
      prefetch_stage1 <= 1'b0;
      prefetch_read   <= '0;
      prefetch_write  <= '0;
      prefetch_count  <= '0;
    end
  end

`ifndef SYNTHESIS
  // the registered head and its last column stand in for the queue's head
  // whenever the queue holds a run
  always @(posedge clk)
    if (!reset && prefetch_count != 0
        && (fifo_head != prefetch_fifo[prefetch_read] || fifo_last_plus_one != {1'b0, fifo_head[15:9]} + 8'd1))
      $fatal(1, "stripe_labeler: registered prefetch head differs from the queue");
`endif

  // ===========================================================================
  // Label step
  // ===========================================================================

  logic       pixel_previous_on;
  logic       label_valid_run;
  logic [8:0] label_run;
  logic [6:0] run_first;
  logic [9:0] run_first_index;
  logic [15:0] run_first_count;
  logic [15:0] write_count;

  logic       run_start, run_end;
  logic       touch_a, touch_b, do_a, do_b;
  logic       valid_0, valid_1, valid_2;
  logic [8:0] label_0, label_1, label_2;
  logic       same_a, same_b, merge_a, merge_b;
  logic       a_is_run, b_is_run, b_is_a, b_is_label_1;
  logic       seen_a, seen_b;
  logic       retire;
  logic       merge_found;
  logic [8:0] merge_victim, merge_survivor;

  // -- allocator
  logic        allocate;
  logic        allocate_ok;
  logic [8:0]  allocate_label;
  logic [3:0]  allocate_generation;
  logic [9:0]  fresh;
  (* ram_style = "logic" *)
  logic [12:0] ready_fifo [2];
  logic        ready_read, ready_write;
  logic [1:0]  ready_count;

  assign allocate_ok         = (!fresh[9] || ready_count != 0) && !frame_unlabeled;
  assign allocate_label      = !fresh[9] ? fresh[8:0] : ready_fifo[ready_read][12:4];
  assign allocate_generation = !fresh[9] ? 4'd0 : ready_fifo[ready_read][3:0];

  always_comb begin
    run_start = label_step && pixel_on && !pixel_previous_on;
    run_end   = label_step && pixel_on && !pixel_next_on;

    touch_a = pass_adjacent && a_valid && a_in;
    touch_b = pass_adjacent && b_valid && b_in;

    valid_0 = run_start ? 1'b0 : label_valid_run;
    label_0 = label_run;
    seen_a  = !run_start && a_seen;
    seen_b  = !run_start && b_seen;
    do_a    = label_step && pixel_on && touch_a && !seen_a;
    do_b    = label_step && pixel_on && touch_b && !seen_b;

    // The roots are compared with the run's label and with each other from
    // registers, and the comparison with label_1 is chosen afterwards, to
    // keep the equalities off the path through the run's label choice.
    a_is_run     = a_root == label_run;
    b_is_run     = b_root == label_run;
    b_is_a       = b_root == a_root;
    b_is_label_1 = do_a && !valid_0 ? b_is_a : b_is_run;

    // first touched previous run names the run, later ones are merged into it
    same_a  = 1'b0;
    merge_a = 1'b0;
    valid_1 = valid_0;
    label_1 = label_0;
    if (do_a) begin
      if (!valid_0) begin
        valid_1 = 1'b1;
        label_1 = a_root;
        same_a  = 1'b1;
      end else if (a_is_run) begin
        same_a = 1'b1;
      end else begin
        merge_a = 1'b1;
      end
    end

    same_b  = 1'b0;
    merge_b = 1'b0;
    valid_2 = valid_1;
    label_2 = label_1;
    if (do_b) begin
      if (!valid_1) begin
        valid_2 = 1'b1;
        label_2 = b_root;
        same_b  = 1'b1;
      end else if (b_is_label_1) begin
        same_b = 1'b1;
      end else begin
        merge_b = 1'b1;
      end
    end

    merge_found    = merge_a || merge_b;
    merge_victim   = merge_a ? a_root : b_root;
    merge_survivor = merge_a ? label_0 : label_1;

    retire   = label_step && a_valid && a_end;
    allocate = run_end && !valid_2;
  end

  // -- slots; each slot's window flags are found one column ahead
  logic a_same_next, b_same_next;

  // {column touches the run's widened span, column is one past the run}
  function automatic logic [1:0] window(input logic [7:0] column, input logic [7:0] column_plus_one,
                                        input logic [6:0] first, input logic [7:0] last_plus_one);
    return {column_plus_one >= {1'b0, first} && column <= last_plus_one,
            column == last_plus_one};
  endfunction

  // A loaded slot follows the column by equalities alone, because the column
  // only moves by one step while the slot holds its run.
  function automatic logic [1:0] window_advance(input logic [1:0] flags, input logic [7:0] column,
                                                input logic [7:0] column_plus_two, input logic [6:0] first,
                                                input logic [6:0] last);
    return {flags[1] ? !flags[0] : column_plus_two == {1'b0, first},
            column == {1'b0, last}};
  endfunction

  logic [1:0]  f_window, a_window_step, b_window_step, f_window_step;

  // The head of the prefetch queue and the column's neighbours are
  // registers, so a slot loaded from the queue compares registers only.
  assign f_window      = window(label_column, column_after_step, fifo_head[22:16], fifo_last_plus_one);
  assign a_window_step = window_advance({a_in, a_end}, label_column, column_ahead_two, a_first, a_last);
  assign b_window_step = window_advance({b_in, b_end}, label_column, column_ahead_two, b_first, b_last);
  assign f_window_step = window(column_after_step, column_ahead_two, fifo_head[22:16], fifo_last_plus_one);

  assign a_same_next  = a_same || same_a;
  assign b_same_next  = b_same || same_b;
  assign prefetch_pop = prefetch_count != 0
                        && (retire ? 1'b1 : (!a_valid || !b_valid));

  always_ff @(posedge clk) begin
    if (label_step) begin
      a_same <= a_same_next;
      b_same <= b_same_next;
      a_seen <= pixel_on && (seen_a || touch_a);
      b_seen <= pixel_on && (seen_b || touch_b);
    end

    if (label_step) begin
      {a_in, a_end} <= a_window_step;
      {b_in, b_end} <= b_window_step;
    end

    if (retire) begin
      a_valid <= b_valid;
      a_first <= b_first;
      a_last  <= b_last;
      a_root  <= b_root;
      a_same  <= b_same_next;
      a_seen  <= pixel_on && (seen_b || touch_b);
      {a_in, a_end} <= b_window_step;
      b_valid <= prefetch_count != 0;
      {b_first, b_last, b_root} <= fifo_head;
      {b_in, b_end} <= f_window_step;
      b_same  <= 1'b0;
      b_seen  <= 1'b0;
    end else if (!a_valid && prefetch_count != 0) begin
      a_valid <= 1'b1;
      {a_first, a_last, a_root} <= fifo_head;
      {a_in, a_end} <= label_step ? f_window_step : f_window;
      a_same  <= 1'b0;
      a_seen  <= 1'b0;
    end else if (a_valid && !b_valid && prefetch_count != 0) begin
      b_valid <= 1'b1;
      {b_first, b_last, b_root} <= fifo_head;
      {b_in, b_end} <= label_step ? f_window_step : f_window;
      b_same  <= 1'b0;
      b_seen  <= 1'b0;
    end

    if (reset || phase != PHASE_PRE && phase != PHASE_PASS) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end
  end

  // -- run state and ring writes
  always_ff @(posedge clk) begin
    if (label_step) begin
      pixel_previous_on <= pixel_on;
      label_valid_run   <= pixel_on && valid_2;
      label_run         <= label_2;
      if (run_start) begin
        run_first           <= label_column[6:0];
        run_first_index     <= write_count[9:0];
        run_first_count     <= write_count;
      end
    end
    if (phase == PHASE_PRE) pixel_previous_on <= 1'b0;
  end

  // ===========================================================================
  // Pass outputs
  // ===========================================================================

  logic        out_merge;
  logic [8:0]  out_victim, out_survivor;
  logic        out_candidate;
  logic [8:0]  out_candidate_root;
  logic        out_run_end;
  logic        out_run_labeled;
  logic [8:0]  out_run_label;
  logic [6:0]  out_run_last;
  logic        out_allocate;
  logic [3:0]  out_generation;
  logic        out_last_column;
  logic [6:0]  run_count;
  logic [6:0]  candidate_count;
  logic        edge_left_valid, edge_right_valid;
  logic [8:0]  edge_left_label, edge_right_label;

  always_ff @(posedge clk) begin
    out_merge          <= merge_found;
    out_victim         <= merge_victim;
    out_survivor       <= merge_survivor;
    out_candidate      <= retire && !a_same_next;
    out_candidate_root <= a_root;
    out_run_end        <= run_end;
    out_run_labeled    <= run_end && (valid_2 || allocate_ok);
    out_run_label      <= valid_2 ? label_2 : allocate_label;
    out_run_last       <= label_column[6:0];
    out_allocate       <= allocate && allocate_ok;
    out_generation     <= allocate_generation + 4'd1;
    out_last_column    <= label_column_done;

    if (out_run_end && out_run_labeled) begin
      run_count <= run_count + 7'd1;
      if (run_first == 7'd0) begin
        edge_left_valid <= 1'b1;
        edge_left_label <= out_run_label;
      end
      if (out_run_last == 7'd127) begin
        edge_right_valid <= 1'b1;
        edge_right_label <= out_run_label;
      end
    end
    if (out_candidate) candidate_count <= candidate_count + 7'd1;

    if (phase == PHASE_PRE) begin
      run_count        <= '0;
      candidate_count  <= '0;
      edge_left_valid  <= 1'b0;
      edge_right_valid <= 1'b0;
    end
    current_bank <= current_bank_next;
    if (pass_finish) previous_count <= pass_frame_end ? 7'd0 : run_count;

    if (reset) begin
      out_merge       <= 1'b0;
      out_candidate   <= 1'b0;
      out_run_end     <= 1'b0;
      out_allocate    <= 1'b0;
      out_last_column <= 1'b0;
      current_bank    <= 1'b0;
      previous_count  <= '0;
    end
  end

  assign run_write               = out_run_end && out_run_labeled;
  assign run_write_address       = {current_bank, run_count[5:0]};
  assign run_write_data          = {run_first, out_run_last, out_run_label};
  assign candidate_write         = out_candidate;
  assign candidate_write_address = {current_bank, candidate_count[5:0]};
  assign candidate_write_data    = out_candidate_root;

  logic label_overflow;

  assign label_overflow = out_run_end && !out_run_labeled;

  logic pass_counted;

  always_ff @(posedge clk) begin
    pass_counted <= out_last_column;
    pass_finish  <= pass_counted;
    if (reset) begin
      pass_counted <= 1'b0;
      pass_finish  <= 1'b0;
    end
  end

  // -- allocator: fresh labels first, then the free list through two ready slots
  logic       free_nonempty;
  logic [8:0] free_head, free_tail;
  logic       refill_issue, refill_flight;
  logic [8:0] refill_label;
  logic       allocator_active;
  logic       release_append;
  logic [8:0] release_first, release_last;

  assign allocator_active = phase == PHASE_PRE || phase == PHASE_PASS || phase == PHASE_POST;
  assign refill_issue     = allocator_active && free_nonempty && !refill_flight
                            && !ready_count[1] && !out_allocate;

  always_ff @(posedge clk) begin
    refill_flight <= refill_issue;
    if (refill_issue) refill_label <= free_head;

    if (refill_issue) begin
      free_nonempty <= free_head != free_tail;
    end
    if (refill_flight) free_head <= member_a_q[8:0];

    if (refill_flight) begin
      ready_fifo[ready_write] <= {refill_label, label_b_q[13:10]};
      ready_write <= !ready_write;
    end
    if (allocate && allocate_ok) begin
      if (!fresh[9]) fresh <= fresh + 10'd1;
      else                 ready_read <= !ready_read;
    end
    ready_count <= ready_count + 2'(count_step(refill_flight, allocate && allocate_ok && fresh[9]));

    if (release_append) begin
      if (!free_nonempty) free_head <= release_first;
      free_tail     <= release_last;
      free_nonempty <= 1'b1;
    end

    if (reset) begin
      fresh         <= '0;
      ready_read    <= 1'b0;
      ready_write   <= 1'b0;
      ready_count   <= '0;
      refill_flight <= 1'b0;
      free_nonempty <= 1'b0;
    end
  end

  // ===========================================================================
  // Run sums
  // ===========================================================================

  logic        s2_on, s2_end, s2_labeled, s2_new;
  logic [6:0]  s2_column;
  logic [9:0]  s2_intensity;
  logic [8:0]  s2_label;
  logic [9:0]  s2_last_index;

  always_ff @(posedge clk) begin
    s2_on              <= label_step && pixel_on;
    s2_end             <= run_end;
    s2_column          <= label_column[6:0];
    s2_intensity       <= pixel_intensity;
    s2_labeled         <= valid_2 || allocate_ok;
    s2_new             <= !valid_2;
    s2_label           <= valid_2 ? label_2 : allocate_label;
    s2_last_index      <= write_count[9:0];
    if (reset) s2_on <= 1'b0;
  end

  logic        s3_on, s3_end, s4_on, s4_end, s5_end;
  logic [6:0]  s3_column, s4_column;
  logic [7:0]  sum_n, s4_n, s5_n;
  logic [16:0] sum_i, s4_i, s5_i;
  logic [19:0] s4_si;
  logic [16:0] s3_ic;
  logic [23:0] sum_ic;
  logic [26:0] s5_ix;
  logic [26:0] s4_icx;
  logic [34:0] sum_icx;
  logic [RUN_BITS-1:0] s3_run, s4_run, s5_run;

  always_ff @(posedge clk) begin
    // Runs are always apart by a pixel that is off, where the sums are
    // cleared, so a run's first pixel adds to zero and needs no multiplexer.
    sum_n <= s2_on ? sum_n + 8'd1 : 8'd0;
    sum_i <= s2_on ? sum_i + 17'(s2_intensity) : 17'd0;
    s3_on     <= s2_on;
    s3_end    <= s2_end;
    s3_column <= s2_column;
    s3_ic     <= 17'(s2_intensity * s2_column);
    s3_run    <= {run_first_count, s2_last_index, run_first_index,
                  s2_column, run_first, s2_labeled, s2_new, s2_label};
    if (!s2_end) s3_run[RUN_LABELED] <= 1'b0;

    sum_ic    <= s3_on ? sum_ic + 24'(s3_ic) : 24'd0;
    s4_on     <= s3_on;
    s4_end    <= s3_end;
    s4_column <= s3_column;
    s4_n      <= sum_n;
    s4_i      <= sum_i;
    s4_si     <= 20'(times_constant(40'(sum_i), STRIPE));
    s4_icx    <= 27'(s3_ic * {STRIPE_BITS, s3_column});
    s4_run    <= s3_run;

    // sums in global x, from I·c·x per pixel and x = 128·STRIPE + c
    sum_icx <= s4_on ? sum_icx + 35'(s4_icx) : 35'd0;
    s5_end <= s4_end;
    s5_n   <= s4_n;
    s5_i   <= s4_i;
    s5_ix  <= 27'(sum_ic) + {s4_si, 7'd0};
    s5_run <= s4_run;

    if (reset) begin
      s3_on  <= 1'b0;
      s4_on  <= 1'b0;
      s5_end <= 1'b0;
    end
  end

  // -- run products: y·ΣI, then y·ΣIx and y·(y·ΣI) on one shared multiplier
  // pair, fed with ΣIx at T0 and with y·ΣI at T1; runs are two cycles apart,
  // so the uses never meet. The two partial products are registered and
  // added in the next cycle, to keep the adder off the multiplier output.
  logic        t1_end, t2_end, t3_end;
  logic [9:0]  product_row;
  logic        operand_p1;
  logic [26:0] shared_operand;
  logic [26:0] p1_product;
  logic [27:0] product_low;
  logic [18:0] product_high;
  logic [36:0] shared_product;
  logic [26:0] t2_p1;
  logic [36:0] t2_p2;
  logic [7:0]  t1_n, t2_n, t3_n;
  logic [16:0] t1_i, t2_i;
  logic [26:0] t1_ix, t2_ix;
  logic [34:0] t1_icx, t2_icx;
  logic [RUN_BITS-1:0] t1_run, t2_run, t3_run;
  logic [19:0] t3_i;
  logic [29:0] t3_ix, t3_iy;
  logic [39:0] t3_ixx, t3_iyy, t3_ixy;
  logic        t0_read;

  assign t0_read        = s5_end && s5_run[RUN_LABELED];
  assign shared_operand = operand_p1 ? p1_product : s5_ix;
  assign shared_product = 37'(product_low) + {product_high, 18'd0};

  // The row and the operand select are copied beside the multipliers,
  // because the pass row and T1 registers drive most of the labeler. The
  // row's reset keeps synthesis from merging the copy with the equal row
  // field of the ring's pixel register, and the select has no reset for the
  // same reason.
  always_ff @(posedge clk) begin
    product_row  <= pass_row;
    operand_p1   <= t0_read;
    p1_product   <= 27'(product_row * s5_i);
    product_low  <= product_row * shared_operand[17:0];
    product_high <= product_row * shared_operand[26:18];

    t1_end <= t0_read;
    t1_n   <= s5_n;
    t1_i   <= s5_i;
    t1_ix  <= s5_ix;
    t1_icx <= sum_icx;
    t1_run <= s5_run;

    t2_end <= t1_end;
    t2_p1  <= p1_product;
    t2_p2  <= 37'(shared_product);
    t2_n   <= t1_n;
    t2_i   <= t1_i;
    t2_ix  <= t1_ix;
    t2_icx <= t1_icx;
    t2_run <= t1_run;

    // ΣIx² = ΣIcx + 128·STRIPE·ΣIx
    t3_end <= t2_end;
    t3_run <= t2_run;
    t3_n   <= t2_n;
    t3_i   <= 20'(t2_i);
    t3_ix  <= 30'(t2_ix);
    t3_iy  <= 30'(t2_p1);
    t3_iyy <= 40'(shared_product);
    t3_ixx <= 40'(t2_icx) + (times_constant(40'(t2_ix), STRIPE) << 7);
    t3_ixy <= 40'(t2_p2);

    if (reset) begin
      product_row <= '0;
      t1_end      <= 1'b0;
      t2_end      <= 1'b0;
      t3_end      <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // The products take the row copy one cycle earlier than the record takes
  // the row, so a simulation stops if the row changes under a run end.
  always @(posedge clk)
    if (!reset && t0_read && product_row != pass_row)
      $fatal(1, "stripe_labeler: pass row changed before a run's products");
`endif

  logic [287:0] run_record;

  always_comb begin
    run_record = '0;
    run_record[10:0]    = 11'(t3_n);
    run_record[20:11]   = {STRIPE_BITS, t3_run[RUN_FIRST +: 7]};
    run_record[30:21]   = {STRIPE_BITS, t3_run[RUN_LAST +: 7]};
    run_record[40:31]   = pass_row;
    run_record[50:41]   = pass_row;
    run_record[70:51]   = t3_i;
    run_record[100:71]  = t3_ix;
    run_record[130:101] = t3_iy;
    run_record[170:131] = t3_ixx;
    run_record[210:171] = t3_iyy;
    run_record[250:211] = t3_ixy;
    run_record[HEAD_LSB +: 10]   = t3_run[RUN_LAST_INDEX +: 10];
    run_record[TAIL_LSB +: 10]   = t3_run[RUN_FIRST_INDEX +: 10];
    run_record[OLDEST_LSB +: 16] = t3_run[RUN_FIRST_COUNT +: 16];
  end

  // ===========================================================================
  // Record read-modify-write
  // ===========================================================================

  // Read at T1, data loaded into the accumulator at T2, sum at T3, write at
  // T4. Operations are at least two cycles apart, so only the previous result
  // can be newer than the memory. It is still in the accumulator, which then
  // skips its load instead of passing a forwarding multiplexer.
  // The executor's records (a merge's victim, a completed blob) also pass
  // through the accumulator on their way to the addend register, so the
  // record memory output feeds the accumulator and the walk only.
  logic         exec_rmw;
  logic         executor_load;
  logic [287:0] exec_addend;
  logic         rmw0_valid, rmw1_valid, rmw2_valid;
  logic         rmw1_new, rmw2_new, rmw1_merge, rmw2_merge;
  logic [8:0]   rmw0_label, rmw1_label, rmw2_label;
  logic         rmw1_hold;
  logic [8:0]   newest_label;
  logic         newest_recent;
  logic [8:0]   written_label;
  logic         written_valid;
  logic [287:0] accumulator;
  logic         written_pending;
  logic [RUN_BITS-1:0] rmw1_run, rmw2_run;
  logic         join_request;
  logic [9:0]   join_index, join_link;

  assign rmw0_valid    = t1_end || exec_rmw;
  assign newest_recent = rmw2_valid || written_valid;
  assign rmw0_label = exec_rmw ? survivor : t1_run[RUN_LABEL +: 9];

  always_ff @(posedge clk) begin
    rmw1_valid   <= rmw0_valid;
    rmw1_label   <= rmw0_label;
    rmw1_new     <= t1_end && t1_run[RUN_NEW];
    rmw1_merge   <= exec_rmw;
    rmw1_run     <= t1_run;
    rmw2_valid   <= rmw1_valid;
    rmw2_label   <= rmw1_label;
    rmw2_new     <= rmw1_new;
    rmw2_merge   <= rmw1_merge;
    rmw2_run     <= rmw1_run;
    // the newest label is rmw2_label while rmw2 is valid and written_label
    // in the cycle after, so one register and one comparison serve both
    if (rmw1_valid) newest_label <= rmw1_label;
    rmw1_hold    <= newest_recent && newest_label == rmw0_label;

    if (reset) begin
      rmw1_valid <= 1'b0;
      rmw2_valid <= 1'b0;
    end
  end

  // -- older first pixel of a merge
  // The age order is found from comparisons side by side instead of two
  // subtractions and a comparison in series, because this decision gates the
  // load of the accumulator's oldest field. A count above the write count has
  // wrapped, so it is the older one. The victim passes the accumulator one
  // cycle before the survivor, and the write count holds while the executor
  // runs, so one comparison with the write count serves both.
  logic addend_wrapped, accumulator_wrapped, addend_older;
  logic [16:0] accumulator_age;

  // one subtraction gives the age of the accumulator's oldest pixel and, in
  // its borrow, the wrap
  assign accumulator_age     = {1'b0, write_count} - {1'b0, accumulator[OLDEST_LSB +: 16]};
  assign accumulator_wrapped = accumulator_age[16];
  assign addend_older        = addend_wrapped != accumulator_wrapped ? addend_wrapped
                               : exec_addend[OLDEST_LSB +: 16] < accumulator[OLDEST_LSB +: 16];

  always_ff @(posedge clk)
    if (rmw1_merge) addend_wrapped <= accumulator_wrapped;

`ifndef SYNTHESIS
  // the registered flag stands in for the addend's own comparison in a merge
  always @(posedge clk)
    if (!reset && rmw2_valid && rmw2_merge && addend_wrapped != (exec_addend[OLDEST_LSB +: 16] > write_count))
      $fatal(1, "stripe_labeler: merge addend age flag differs from its comparison");
`endif

  always_ff @(posedge clk) begin
    if (rmw1_valid && (rmw1_new || !rmw1_hold) || executor_load)
      accumulator <= in_stripe(rmw1_new ? '0 : record_q);
    else if (rmw2_valid)
      accumulator <= in_stripe(combine(accumulator, rmw2_merge ? exec_addend : run_record,
                                       rmw2_new, rmw2_merge, addend_older));

    // The accumulator also carries executor records, so it stands in for
    // the memory only while its write is under way.
    written_pending <= rmw2_valid;
    written_valid   <= rmw2_valid;
    if (rmw2_valid) written_label <= rmw2_label;
    join_request <= rmw2_valid && rmw2_merge;
    if (rmw2_valid && rmw2_merge) begin
      join_index <= accumulator[TAIL_LSB +: 10];
      join_link  <= exec_addend[HEAD_LSB +: 10];
    end
    if (reset) begin
      written_pending <= 1'b0;
      written_valid   <= 1'b0;
      join_request    <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // an executor record may only replace an accumulator that is written back
  always @(posedge clk)
    if (!reset && executor_load && (rmw1_valid || rmw2_valid || written_pending))
      $fatal(1, "stripe_labeler: executor record loaded during a read-modify-write");
`endif

  assign record_write         = written_pending;
  assign record_write_address = written_label;
  assign record_write_data    = accumulator;

  // -- first-pixel links, written when the ring port is free
  logic [26:0] fixup_fifo [8];
  logic [2:0]  fixup_read, fixup_write;
  logic [3:0]  fixup_count;
  logic        fixup_push, fixup_pop;
  logic [26:0] fixup_entry;
  logic        ring_pixel, ring_pixel_write;
  logic [9:0]  ring_pixel_index;
  logic [35:0] ring_pixel_data;
  logic        join_read, join_latch, join_write;

  assign fixup_push  = rmw2_valid && !rmw2_merge && !rmw2_new;
  // Only the two upper lanes of the entry are rewritten, so y is taken from
  // the pass row, which holds until the queue is empty, and I is not kept.
  assign fixup_entry = {rmw2_run[RUN_FIRST_INDEX +: 10],
                        accumulator[HEAD_LSB +: 10],
                        rmw2_run[RUN_FIRST +: 7]};
  assign ring_pixel  = label_step && pixel_on;
  assign fixup_pop   = fixup_count != 0 && !ring_pixel_write && !join_read && !join_latch && !join_write;

  always_ff @(posedge clk) begin
    if (fixup_push) begin
      fixup_fifo[fixup_write] <= fixup_entry;
      fixup_write <= fixup_write + 3'd1;
    end
    if (fixup_pop) fixup_read <= fixup_read + 3'd1;
    fixup_count <= fixup_count + 4'(count_step(fixup_push, fixup_pop));
    if (reset) begin
      fixup_read  <= '0;
      fixup_write <= '0;
      fixup_count <= '0;
    end
  end

  // -- ring port A: pixels, links, merge joins
  logic [26:0] fixup_head;
  logic        join_pending;

  assign fixup_head = fixup_fifo[fixup_read];
  assign join_read  = join_request;

  logic [25:18] join_word;
  logic         join_fresh;

  // A join rewrites the survivor's oldest entry, so it is written only while
  // the merged blob's oldest pixel is fewer than 1024 writes old, the test
  // of the closure. The accumulator holds the merged record in the read
  // cycle. An older blob is lost when it closes, so its list is never walked.
  assign join_fresh = accumulator_age[15:10] == 6'd0;

  always_ff @(posedge clk) begin
    join_latch <= join_read && join_fresh;
    join_write <= join_latch;
    if (join_latch) join_word <= ring_q[25:18];
    if (reset) begin
      join_latch <= 1'b0;
      join_write <= 1'b0;
    end
  end

  // pixels are written one cycle after their label step
  always_ff @(posedge clk) begin
    ring_pixel_write <= ring_pixel;
    ring_pixel_index <= write_count[9:0];
    ring_pixel_data  <= {run_start ? write_count[9:0] : write_count[9:0] - 10'd1,
                         label_column[6:0], pass_row[8:0], pixel_intensity};
    if (reset) ring_pixel_write <= 1'b0;
  end

  // links and joins rewrite lanes 3 and 2 only (link, x, y bit 8)
  always_comb begin
    ring_write   = 1'b0;
    ring_bytes   = 4'b1111;
    ring_address = ring_pixel_index;
    ring_data    = ring_pixel_data;
    if (ring_pixel_write) begin
      ring_write = 1'b1;
    end else if (join_pending) begin
      ring_write       = join_write;
      ring_bytes       = 4'b1100;
      ring_address     = join_index;
      ring_data[35:18] = {join_link, join_word};
    end else if (fixup_pop) begin
      ring_write       = 1'b1;
      ring_bytes       = 4'b1100;
      ring_address     = fixup_head[26:17];
      ring_data[35:18] = {fixup_head[16:0], pass_row[8]};
    end
  end

  always_ff @(posedge clk) begin
    if (ring_pixel) write_count <= write_count + 16'd1;
    if (reset) write_count <= '0;
  end

  assign ring_write_count = write_count;
  assign join_pending = join_read || join_latch || join_write;

`ifndef SYNTHESIS
  // the join's age test holds only if no pixel is written before the join
  always @(posedge clk)
    if (!reset && ring_pixel_write && join_pending)
      $fatal(1, "stripe_labeler: pixel written while a merge join is pending");
`endif

  assign pipeline_idle = !ring_pixel_write && !s2_on && !s3_on && !s4_on && !s5_end && !t1_end && !t2_end && !t3_end
                         && !rmw1_valid && !rmw2_valid && !written_pending
                         && fixup_count == 0 && !join_pending;

  // ===========================================================================
  // Work queue
  // ===========================================================================

  logic [8:0]  queue_tail, queue_head, queue_commit;
  logic [9:0]  work_count;
  logic        drain_active;
  logic [8:0]  drain_pointer;
  logic        drain_bank;
  logic [6:0]  drain_total, drain_index;
  logic        drain_edge, drain_trailer;
  logic [35:0] drain_row_entry, drain_opening_entry;
  logic [9:0]  drain_tag, drain_row;
  logic        drain_write;
  logic [35:0] drain_data;
  logic        drain_last;
  (* keep *) logic        candidate_select;
  (* keep *) logic [35:0] queue_write_rest;
  logic        merge_accept;
  logic        queue_pop, queue_pop_work;
  logic [9:0]  queue_room;
  logic [6:0]  candidate_taken, candidate_lost;
  logic [6:0]  queue_overflow;
  logic [11:0] frame_label_losses;
  logic [7:0]  frame_queue_losses;

  // The row's room is taken one cycle before its entries are placed. No
  // merge comes from the last label steps, so no merge is accepted in that
  // cycle, and the count never exceeds the depth.
  assign merge_accept = out_merge && work_count < 10'(QUEUE_DEPTH);
  assign queue_room   = 10'(QUEUE_DEPTH) - work_count;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!reset && pass_counted && merge_accept)
      $fatal(1, "stripe_labeler: merge accepted while the row's room is taken");
    if (!reset && work_count > 10'(QUEUE_DEPTH))
      $fatal(1, "stripe_labeler: work count %0d beyond the queue depth", work_count);
  end
`endif

  always_ff @(posedge clk) begin
    if (pass_counted) begin
      candidate_taken <= 10'(candidate_count) <= queue_room ? candidate_count : 7'(queue_room);
      candidates_cut  <= 10'(candidate_count) > queue_room;
      candidate_lost  <= 10'(candidate_count) > queue_room ? candidate_count - 7'(queue_room) : 7'd0;
    end
  end
  assign queue_commit    = drain_active ? drain_pointer : queue_tail;
  assign queue_count     = work_count;

  // The candidate memory is addressed with the drain index of the next cycle,
  // so its registered output is the candidate of the current one.
  logic       drain_bank_next;
  logic [6:0] drain_index_next;

  always_comb begin
    drain_bank_next  = pass_finish ? current_bank : drain_bank;
    drain_index_next = drain_index;
    if (pass_finish)
      drain_index_next = '0;
    else if (drain_write && !drain_edge && drain_index != drain_total)
      drain_index_next = drain_index + 7'd1;
  end

  assign candidate_read_address = {drain_bank_next, drain_index_next[5:0]};

  // order of a row's entries: its merges, EDGE, its completions, then
  // FRAME_END at a frame end or FRAME_START in the first row of a frame
  always_comb begin
    drain_write      = drain_active && !merge_accept;
    drain_data       = drain_row_entry;
    drain_last       = 1'b0;
    candidate_select = 1'b0;
    if (drain_edge) begin
      drain_last = drain_total == 7'd0 && !drain_trailer;
    end else if (drain_index != drain_total) begin
      drain_data       = {4'd0, ENTRY_COMPLETION, 1'b0, drain_row, drain_tag, 9'd0};
      drain_last       = drain_index + 7'd1 == drain_total && !drain_trailer;
      candidate_select = !merge_accept;
    end else begin
      drain_last = 1'b1;
    end
    queue_write         = merge_accept || drain_write;
    queue_write_address = merge_accept ? queue_tail : drain_pointer;
    queue_write_rest    = merge_accept ? {4'd0, ENTRY_MERGE, 12'd0, out_survivor, out_victim} : drain_data;
  end

  // The candidate memory output enters the last lookup table of the queue
  // data only, the other entries and the select being kept as nets.
  always_comb begin
    queue_write_data = queue_write_rest;
    if (candidate_select) queue_write_data[8:0] = candidate_q;
  end

  always_ff @(posedge clk) begin
    queue_overflow <= 7'(out_merge && !merge_accept);

    if (merge_accept) queue_tail <= queue_tail + 9'd1;

    if (drain_write) begin
      drain_pointer <= drain_pointer + 9'd1;
      if (drain_edge) begin
        drain_edge      <= 1'b0;
        drain_row_entry <= drain_opening_entry;
      end else if (drain_index != drain_total) begin
        drain_index <= drain_index + 7'd1;
      end
      if (drain_last) drain_active <= 1'b0;
    end

    // the row's entries go behind its merges, in a place reserved now
    if (pass_finish) begin
      drain_active    <= 1'b1;
      drain_pointer   <= queue_tail;
      drain_bank      <= current_bank;
      drain_total     <= candidate_taken;
      drain_index     <= '0;
      drain_edge      <= !pass_frame_end;
      drain_trailer   <= pass_frame_end || !last_row_valid;
      drain_tag       <= last_row;
      drain_row       <= pass_frame_end ? last_row : pass_row;
      drain_row_entry <= pass_frame_end
                         ? frame_end_entry(pass_frame, leak_pending || candidates_cut, frame_label_losses,
                                           add8(frame_queue_losses, candidate_lost))
                         : {4'd0, ENTRY_EDGE, pass_row, edge_right_valid, edge_left_valid, edge_right_label,
                            edge_left_label};
      drain_opening_entry <= {4'd0, ENTRY_FRAME_END, pass_frame, 1'b1, 15'd0, frame_tag};
      // one EDGE or one FRAME_END besides the completions, and FRAME_START
      queue_tail     <= queue_tail + 9'(candidate_taken) + (!pass_frame_end && !last_row_valid ? 9'd2 : 9'd1);
      queue_overflow <= pass_frame_end ? 7'd0 : candidate_lost;
      if (pass_frame_end) leak_pending <= 1'b0;
      else if (candidates_cut) leak_pending <= 1'b1;
    end

    work_count <= work_count + 10'(merge_accept) + (pass_finish ? 10'(candidate_taken) : 10'd0)
                  - 10'(queue_pop_work);

    // losses of the frame's passes, up to its FRAME_END
    frame_label_losses <= frame_label_losses + 12'(label_overflow && !(&frame_label_losses));
    frame_queue_losses <= add8(frame_queue_losses, queue_overflow);
    if (pass_finish && pass_frame_end) begin
      frame_label_losses <= '0;
      frame_queue_losses <= '0;
    end

    if (reset) begin
      queue_tail      <= '0;
      work_count      <= '0;
      drain_active    <= 1'b0;
      drain_edge      <= 1'b0;
      drain_trailer   <= 1'b0;
      leak_pending    <= 1'b0;
      queue_overflow  <= '0;
      frame_label_losses <= '0;
      frame_queue_losses <= '0;
    end
  end

  // -- two entries read ahead into registers for the executor
  (* ram_style = "logic" *)
  logic [35:0] head_fifo [2];
  logic        head_read, head_write;
  logic [1:0]  head_count;
  logic        head_fetch, head_arrive;
  logic [35:0] head_entry;

  assign head_fetch         = queue_head != queue_commit && 2'(head_count) + 2'(head_arrive) < 2'd2
                              && !(head_arrive && queue_pop == 1'b0 && head_count == 2'd1);
  assign queue_read_address = queue_head;
  assign head_entry         = head_fifo[head_read];

  always_ff @(posedge clk) begin
    head_arrive <= head_fetch;
    if (head_fetch) queue_head <= queue_head + 9'd1;
    if (head_arrive) begin
      head_fifo[head_write] <= queue_q;
      head_write <= !head_write;
    end
    if (queue_pop) head_read <= !head_read;
    head_count <= head_count + 2'(count_step(head_arrive, queue_pop));
    if (reset) begin
      queue_head  <= '0;
      head_arrive <= 1'b0;
      head_read   <= 1'b0;
      head_write  <= 1'b0;
      head_count  <= '0;
    end
  end

  // ===========================================================================
  // Executor
  // ===========================================================================

  typedef enum logic [4:0] {
    EXEC_IDLE, EXEC_EDGE_ROOTS, EXEC_EDGE_LATCH, EXEC_EDGE_SEND,
    EXEC_MERGE_ROOTS, EXEC_MERGE_INFO, EXEC_WALK_WRITE, EXEC_WALK_READ,
    EXEC_MERGE_JOIN, EXEC_MERGE_READ, EXEC_MERGE_SUM, EXEC_MERGE_WRITE,
    EXEC_COMPLETE_ROOT, EXEC_COMPLETE_LATCH, EXEC_COMPLETE_CHECK,
    EXEC_RELEASE_READ, EXEC_RELEASE_LINK,
    EXEC_SWEEP_READ, EXEC_SWEEP_LATCH, EXEC_SWEEP_CHECK, EXEC_SWEEP_NEXT
  } exec_state_t;

  exec_state_t exec_state;
  logic        exec_enable, exec_hold, exec_free;
  logic [35:0] entry;
  logic [8:0]  victim;
  logic [8:0]  record_label_exec;
  logic [7:0]  victim_info, survivor_info;
  logic [8:0]  victim_tail, survivor_tail;
  logic [17:0] latched_word, edge_right_word;
  logic [8:0]  member;
  logic [8:0]  release_target;
  logic        release_resume_sweep;
  logic        sweep_active;
  logic [1:0]  exec_frame_tag;
  logic [11:0] exec_frame;
  logic        oversized_blob, ring_overflow;
  logic [7:0]  exec_oversized_losses;
  logic [11:0] exec_ring_losses;
  logic        sweep_go;
  logic [8:0]  sweep_index;
  logic        exec_record_read;
  logic        exec_message;
  logic [71:0] exec_message_data;
  logic        message_room, record_held;
  logic        serializer_load;
  logic         serializer_oversized;

  // label word fields as seen in bits 16:9 (info): 0 alive, 4:1 generation,
  // 5 edge, 7:6 frame tag
  assign exec_enable = phase == PHASE_EXEC || phase == PHASE_LEAD || phase == PHASE_HOLD;
  assign exec_hold   = phase == PHASE_HOLD;
  assign exec_free   = exec_enable && !exec_hold;
  assign exec_idle   = exec_state == EXEC_IDLE || exec_state == EXEC_WALK_WRITE
                       || exec_state == EXEC_SWEEP_READ;
  assign exec_rmw    = exec_state == EXEC_MERGE_READ;

  // victim at the merge's first step, completed blob in its latch state
  assign executor_load = exec_rmw || exec_state == EXEC_COMPLETE_LATCH && !record_held;

  // -- head entry; a queue entry starts only with room in the walk queue, so
  // no entry waits on the list walk
  logic [1:0]  head_kind;
  logic        head_ready;
  logic        head_blocked;
  logic        head_closing;

  // FRAME_START is never held, so a sweep does not hold the next frame
  assign head_kind    = head_entry[31:30];
  assign head_closing = head_kind == ENTRY_FRAME_END && !head_entry[FRAME_START_BIT];
  assign head_ready   = exec_free && head_count != 0 && !release_valid;
  assign head_blocked = (head_kind == ENTRY_EDGE && head_entry[19:18] == 2'b00 || head_closing) && !message_room
                        || head_closing && (marker_full || sweep_active);
  assign sweep_done   = exec_state == EXEC_SWEEP_NEXT && sweep_index == 9'd511;
  assign sweep_go     = exec_free && sweep_active && !release_valid && (head_count == 0 || head_blocked);
  assign queue_pop      = exec_state == EXEC_IDLE && head_ready && !head_blocked;
  assign queue_pop_work = queue_pop && (head_kind == ENTRY_MERGE || head_kind == ENTRY_COMPLETION);
  assign release_ready  = exec_state == EXEC_IDLE && exec_free;

  // -- merge join, after the info step or the victim's last member
  logic       join_now, join_go;

  // the join state first sends a victim with more labels through the walk
  logic victim_walked, victim_single;
  logic victim_members_left;
  logic merge_same;

  logic [2:0] tail_match;

  // The root equality is taken from the registers in the cycle that uses it,
  // and the victim's tail is compared in three parts, because the block-memory
  // output delay leaves too little time for a 9-bit compare.
  always_ff @(posedge clk)
    if (exec_state == EXEC_MERGE_INFO)
      for (int i = 0; i < 3; i++) tail_match[i] <= member_a_q[9 + 3*i +: 3] == victim[3*i +: 3];

  assign merge_same          = victim == survivor;
  assign victim_single       = &tail_match;
  assign victim_members_left = !victim_walked && !victim_single;

  // The merge addend and the fragment serializer share one copy of the
  // record, so a merge starts its read-modify-write only once the previous
  // fragment's MOMENT beats have left.
  assign join_now = exec_state == EXEC_MERGE_JOIN && !victim_members_left;
  assign join_go  = join_now && (!victim_info[5] || message_room) && !record_held;

  // -- completion decision
  logic        complete_alive, complete_match, complete_edge, complete_tall, complete_lost;
  logic [19:0]  complete_rows;
  logic         complete_flagged;
  logic [15:0]  complete_oldest;
  logic        complete_oversized;
  logic        complete_close;


  assign complete_edge      = victim_info[5];
  assign complete_close     = exec_state == EXEC_COMPLETE_CHECK && complete_alive && complete_match
                              && !(complete_edge && (!message_room || record_held || end_full));

  // block-memory outputs are registered before any decision
  always_ff @(posedge clk) begin
    if (exec_state == EXEC_EDGE_LATCH || exec_state == EXEC_COMPLETE_LATCH || exec_state == EXEC_SWEEP_LATCH)
      latched_word <= label_a_q;
    if (exec_state == EXEC_COMPLETE_LATCH) begin
      complete_alive     <= label_a_q[9];
      complete_match     <= record_q[50:41] == entry[18:9];
      complete_rows      <= record_q[50:31];
      complete_flagged   <= record_q[MOMENT_OVERSIZED];
      complete_oldest    <= record_q[OLDEST_LSB +: 16];
    end

    // merge addend and fragment record, both from the accumulator
    if (exec_state == EXEC_COMPLETE_CHECK && !record_held || rmw1_merge) exec_addend <= accumulator;
    if (serializer_load) exec_addend[MOMENT_OVERSIZED] <= serializer_oversized;
  end

  logic [9:0]  complete_height;
  logic [15:0] complete_age;

  assign complete_height = complete_rows[19:10] - complete_rows[9:0];
  assign complete_age    = age(complete_oldest, write_count);
  assign complete_tall   = complete_height[9];
  assign complete_lost   = complete_age[15:10] != 6'd0;

  assign complete_oversized = complete_flagged || complete_tall;

  // Each message is formed by the state that sends it, whether it is sent or
  // not, because the data is only read in the cycle after exec_message.
  always_ff @(posedge clk)
    if (exec_state == EXEC_EDGE_SEND)
      exec_message_data <= {FRAGMENT_EDGE, entry[29:20],
                            entry[18], entry[18] ? {latched_word[13:10], victim} : 13'd0,
                            entry[19], entry[19] ? {edge_right_word[13:10], survivor} : 13'd0, 30'd0};
    else if (exec_state == EXEC_COMPLETE_CHECK)
      exec_message_data <= {FRAGMENT_COMPLETE, victim_info[4:1], victim, entry[28:19], 45'd0};
    else if (exec_state == EXEC_MERGE_JOIN)
      exec_message_data <= {FRAGMENT_MERGE, victim_info[4:1], victim, survivor_info[4:1], survivor, 42'd0};
    else
      exec_message_data <= {head_kind == ENTRY_EDGE ? FRAGMENT_EDGE : FRAGMENT_FRAME_END, head_entry[29:18], 56'd0};

  always_ff @(posedge clk) begin
    exec_message    <= 1'b0;
    serializer_load <= 1'b0;
    walk_push       <= 1'b0;
    end_push        <= 1'b0;
    marker_push     <= 1'b0;
    oversized_blob  <= 1'b0;
    ring_overflow   <= 1'b0;
    release_append  <= 1'b0;

    case (exec_state)
      EXEC_IDLE:
        if (exec_free && release_valid) begin
          release_target       <= release_label;
          release_resume_sweep <= 1'b0;
          exec_state           <= EXEC_RELEASE_LINK;
        end else if (queue_pop) begin
          entry <= head_entry;
          case (head_kind)
            ENTRY_EDGE:
              if (head_entry[19:18] == 2'b00) begin
                exec_message      <= 1'b1;
              end else begin
                exec_state <= EXEC_EDGE_ROOTS;
              end
            ENTRY_MERGE:      exec_state <= EXEC_MERGE_ROOTS;
            ENTRY_COMPLETION: exec_state <= EXEC_COMPLETE_ROOT;
            default:
              if (head_entry[FRAME_START_BIT]) begin
                exec_frame     <= head_entry[29:18];
                exec_frame_tag <= head_entry[1:0];
              end else begin
                exec_message <= 1'b1;
                marker_push  <= 1'b1;
                marker_frame <= head_entry[29:18];
                marker_losses <= {head_entry[11:0], exec_ring_losses, head_entry[35:32], head_entry[16:13],
                                  exec_oversized_losses};
                if (head_entry[12]) begin
                  sweep_active <= 1'b1;
                  sweep_tag    <= exec_frame_tag;
                  sweep_index  <= '0;
                end
              end
          endcase
        end else if (sweep_go) begin
          exec_state <= EXEC_SWEEP_READ;
        end

      // -- EDGE: name the current roots and mark them
      // The left root is kept in victim and the right one in survivor, so
      // each label port is addressed by one of them in every state.
      EXEC_EDGE_ROOTS: begin
        victim     <= label_a_q[8:0];
        survivor   <= label_b_q[8:0];
        exec_state <= EXEC_EDGE_LATCH;
      end

      EXEC_EDGE_LATCH: begin
        edge_right_word <= label_b_q;
        exec_state      <= EXEC_EDGE_SEND;
      end

      EXEC_EDGE_SEND:
        if (message_room) begin
          exec_message      <= 1'b1;
          exec_state        <= EXEC_IDLE;
        end

      // -- MERGE: victim root into survivor root
      EXEC_MERGE_ROOTS: begin
        victim            <= label_a_q[8:0];
        release_target    <= label_a_q[8:0];
        record_label_exec <= label_a_q[8:0];
        survivor          <= label_b_q[8:0];
        exec_state        <= EXEC_MERGE_INFO;
      end

      EXEC_MERGE_INFO: begin
        if (merge_same) exec_state <= EXEC_IDLE;
        else            exec_state <= EXEC_MERGE_JOIN;
        victim_walked <= 1'b0;
        victim_info   <= label_a_q[16:9];
        survivor_info <= label_b_q[16:9];
        victim_tail   <= member_a_q[17:9];
        survivor_tail <= member_b_q[17:9];
        member        <= member_a_q[8:0];
      end

      // the member walk pauses here while a pass runs
      EXEC_WALK_WRITE:
        if (exec_free) exec_state <= EXEC_WALK_READ;

      EXEC_WALK_READ: begin
        member     <= member_a_q[8:0];
        if (member == victim_tail) victim_walked <= 1'b1;
        if (member == victim_tail) exec_state <= EXEC_MERGE_JOIN;
        else                       exec_state <= EXEC_WALK_WRITE;
      end

      EXEC_MERGE_JOIN:
        if (victim_members_left) exec_state <= EXEC_WALK_WRITE;

      EXEC_MERGE_READ:
        exec_state <= EXEC_MERGE_SUM;

      EXEC_MERGE_SUM:
        exec_state <= EXEC_MERGE_WRITE;

      EXEC_MERGE_WRITE:
        exec_state <= EXEC_IDLE;

      // -- COMPLETION
      // the completion keeps its root and label info in the victim registers
      EXEC_COMPLETE_ROOT: begin
        victim            <= label_a_q[8:0];
        release_target    <= label_a_q[8:0];
        record_label_exec <= label_a_q[8:0];
        exec_state        <= EXEC_COMPLETE_LATCH;
      end

      // A fragment's record goes straight from the record memory into the
      // serializer, so the latch waits while the previous record is sent.
      EXEC_COMPLETE_LATCH: begin
        victim_info <= label_a_q[16:9];
        if (!(label_a_q[14] && record_held)) exec_state <= EXEC_COMPLETE_CHECK;
      end

      EXEC_COMPLETE_CHECK:
        if (!complete_alive || !complete_match) begin
          exec_state <= EXEC_IDLE;
        end else if (complete_close) begin
          // A blob that finds the walk queue full is lost and counted, so the
          // executor never waits on the estimator.
          if (complete_edge) begin
            serializer_load      <= 1'b1;
            exec_message         <= 1'b1;
            serializer_oversized <= complete_oversized;
            ring_overflow     <= !complete_oversized && (complete_lost || walk_full);
            if (complete_oversized || complete_lost || walk_full) begin
              end_push             <= 1'b1;
              end_id               <= {victim_info[4:1], victim};
              release_resume_sweep <= 1'b0;
              exec_state           <= EXEC_RELEASE_READ;
            end else begin
              walk_push  <= 1'b1;
              walk_entry <= {1'b1, victim, victim_info[4:1], exec_frame};
              exec_state <= EXEC_IDLE;
            end
          end else if (complete_oversized || complete_lost || walk_full) begin
            oversized_blob       <= complete_oversized;
            ring_overflow        <= !complete_oversized;
            release_resume_sweep <= 1'b0;
            exec_state           <= EXEC_RELEASE_READ;
          end else begin
            walk_push  <= 1'b1;
            walk_entry <= {1'b0, victim, victim_info[4:1], exec_frame};
            exec_state <= EXEC_IDLE;
          end
        end

      // -- label release: the blob's member list joins the free list
      EXEC_RELEASE_READ:
        exec_state <= EXEC_RELEASE_LINK;

      EXEC_RELEASE_LINK: begin
        release_append <= 1'b1;
        release_first  <= release_target;
        release_last   <= member_a_q[17:9];
        if (release_resume_sweep) exec_state <= EXEC_SWEEP_NEXT;
        else                      exec_state <= EXEC_IDLE;
      end

      // -- sweep: close the roots a dropped completion left open
      EXEC_SWEEP_READ:
        if (exec_free) exec_state <= EXEC_SWEEP_LATCH;

      EXEC_SWEEP_LATCH:
        exec_state <= EXEC_SWEEP_CHECK;

      EXEC_SWEEP_CHECK:
        if (latched_word[9] && latched_word[16:15] == sweep_tag) begin
          release_target       <= sweep_index;
          release_resume_sweep <= 1'b1;
          exec_state           <= EXEC_RELEASE_READ;
        end else begin
          exec_state <= EXEC_SWEEP_NEXT;
        end

      // one label at a time, so queue entries keep their priority
      EXEC_SWEEP_NEXT: begin
        sweep_index <= sweep_index + 9'd1;
        if (sweep_index == 9'd511) sweep_active <= 1'b0;
        exec_state <= EXEC_IDLE;
      end

      default: exec_state <= EXEC_IDLE;
    endcase

    if (join_go) begin
      exec_state        <= EXEC_MERGE_READ;
      record_label_exec <= survivor;
      if (victim_info[5]) exec_message <= 1'b1;
    end

    if (reset) begin
      exec_state   <= EXEC_IDLE;
      sweep_active <= 1'b0;
      walk_push    <= 1'b0;
      end_push     <= 1'b0;
      marker_push  <= 1'b0;
      exec_message <= 1'b0;
    end
  end

  // -- losses of the executor's frame, up to its FRAME_END
  always_ff @(posedge clk) begin
    exec_oversized_losses <= exec_oversized_losses + 8'(oversized_blob && !(&exec_oversized_losses));
    exec_ring_losses      <= exec_ring_losses + 12'(ring_overflow && !(&exec_ring_losses));
    if (reset || marker_push) begin
      exec_oversized_losses <= '0;
      exec_ring_losses      <= '0;
    end
  end

  // ===========================================================================
  // Table ports
  // ===========================================================================

  // States that address a table with a value just read take it straight from
  // the block-memory output through one multiplexer, selected by a register.
  logic address_from_q;

  always_ff @(posedge clk) begin
    address_from_q <= queue_pop && (head_kind == ENTRY_MERGE || head_kind == ENTRY_COMPLETION
                                    || head_kind == ENTRY_EDGE && head_entry[19:18] != 2'b00);
    if (reset) address_from_q <= 1'b0;
  end

  logic [8:0] label_a_address_other, label_b_address_other, member_a_address_other, member_b_address_other;

  // The registered run list entry addresses label port A in a pass. It is
  // selected beside the label output, not below the executor's cases, so the
  // label output passes at most two lookup tables.
  assign label_a_address     = address_from_q ? label_a_q[8:0]
                               : !exec_enable ? prefetch_read_entry[8:0] : label_a_address_other;

  // The other addresses of the remaining ports are kept as nets, because
  // synthesis otherwise folds their selects into the label output's lookup
  // table and adds a level after the block memory.
  (* keep *) logic [8:0] label_b_address_rest, member_a_address_rest, member_b_address_rest;

  assign label_b_address_rest  = label_b_address_other;
  assign member_a_address_rest = member_a_address_other;
  assign member_b_address_rest = member_b_address_other;

  assign label_b_address     = address_from_q ? label_b_q[8:0] : label_b_address_rest;
  assign member_a_address    = address_from_q ? label_a_q[8:0] : member_a_address_rest;
  assign member_b_address    = address_from_q ? label_b_q[8:0] : member_b_address_rest;

  always_comb begin
    label_a_write   = 1'b0;
    label_a_bytes   = 2'b11;
    label_a_address_other = head_entry[8:0];
    label_a_data    = {latched_word[17:10], 1'b0, survivor};
    label_b_write   = 1'b0;
    label_b_bytes   = 2'b11;
    label_b_address_other = free_head;
    label_b_data    = label_word(s2_label, frame_tag, 1'b0, out_generation, 1'b1);
    member_a_write   = 1'b0;
    member_a_bytes   = 2'b11;
    member_a_address_other = free_head;
    member_a_data    = {victim_tail, release_target};
    member_b_write   = 1'b0;
    member_b_bytes   = 2'b10;
    member_b_address_other = s2_label;
    member_b_data    = {s2_label, s2_label};
    exec_record_read    = 1'b0;

    if (!exec_enable) begin
      // pass: previous runs on label A, allocation on label B and member B,
      // free-list refill on member A and label B
      if (out_allocate) label_b_address_other = s2_label;
      label_b_write  = out_allocate;
      member_b_write = out_allocate;
    end else begin
      case (exec_state)
        EXEC_IDLE: begin
          label_a_address_other  = head_entry[8:0];
          label_b_address_other  = head_entry[17:9];
          member_a_address_other = release_label;
        end
        EXEC_EDGE_LATCH: begin
          label_a_address_other = victim;
          label_b_address_other = survivor;
        end
        EXEC_EDGE_SEND: begin
          label_a_address_other = victim;
          label_b_address_other = survivor;
          if (message_room) begin
            label_a_write = entry[18];
            label_a_bytes = 2'b10;
            label_a_data  = {latched_word[17:15], 1'b1, latched_word[13:9], survivor};
            label_b_write = entry[19] && !(entry[18] && survivor == victim);
            label_b_bytes = 2'b10;
            label_b_data  = {edge_right_word[17:15], 1'b1, edge_right_word[13:9], s2_label};
          end
        end
        EXEC_MERGE_INFO: begin
          label_a_address_other  = victim;
          label_b_address_other  = survivor;
          member_a_address_other = release_target;
          member_b_address_other = survivor;
        end
        EXEC_WALK_WRITE: begin
          label_a_address_other  = member;
          member_a_address_other = member;
          if (exec_free) begin
            label_a_write = 1'b1;
            label_a_bytes = 2'b01;
          end
        end
        EXEC_WALK_READ:
          member_a_address_other = member;
        EXEC_COMPLETE_ROOT:
          exec_record_read = 1'b1;
        EXEC_COMPLETE_LATCH: begin
          label_a_address_other = victim;
          exec_record_read      = 1'b1;
        end
        EXEC_COMPLETE_CHECK: begin
          label_a_address_other = victim;
          if (complete_close) begin
            label_a_write = 1'b1;
            label_a_bytes = 2'b10;
          end
        end
        EXEC_RELEASE_READ:
          member_a_address_other = release_target;
        EXEC_RELEASE_LINK:
          if (free_nonempty) begin
            member_a_write   = 1'b1;
            member_a_bytes   = 2'b01;
            member_a_address_other = free_tail;
          end
        EXEC_SWEEP_READ:
          label_a_address_other = sweep_index;
        EXEC_SWEEP_LATCH:
          label_a_address_other = sweep_index;
        EXEC_SWEEP_CHECK: begin
          label_a_address_other = sweep_index;
          if (latched_word[9] && latched_word[16:15] == sweep_tag) begin
            label_a_write = 1'b1;
            label_a_bytes = 2'b10;
          end
        end
        default: ;
      endcase

      // join: victim under the survivor, member lists spliced; the victim's
      // record is read in every join cycle so the read does not depend on
      // the fragment port
      if (exec_state == EXEC_MERGE_JOIN) exec_record_read = 1'b1;
      if (join_go) begin
        label_a_write   = 1'b1;
        label_a_bytes   = 2'b11;
        label_a_address_other = victim;
        label_a_data    = label_word(survivor, victim_info[7:6], victim_info[5],
                                     victim_info[4:1], 1'b0);
        label_b_write   = victim_info[5];
        label_b_bytes   = 2'b10;
        label_b_address_other = survivor;
        label_b_data    = label_word(s2_label, survivor_info[7:6], 1'b1, survivor_info[4:1], 1'b1);
        // a single-label survivor is its own tail
        member_a_write         = 1'b1;
        member_a_bytes         = survivor_tail == survivor ? 2'b11 : 2'b01;
        member_a_address_other = survivor_tail;
        member_a_data          = {victim_tail, victim};
        member_b_write         = survivor_tail != survivor;
        member_b_bytes         = 2'b10;
        member_b_address_other = survivor;
        member_b_data          = {victim_tail, s2_label};
      end
    end
  end

  // -- record read port: read-modify-write, executor, list walk; an address
  // just read from the label table passes one multiplexer only, and the
  // other address is kept as a net for the same reason as the table ports
  (* keep *) logic [8:0] record_address_other;

  // Run and executor reads never meet, because the executor runs only
  // between passes. The executor's address is one register, holding the
  // victim, or the survivor in the read-modify-write of a merge.
  always_comb begin
    record_address_other = walk_record_label;
    walk_record_grant    = 1'b0;
    if (t1_end)                             record_address_other = t1_run[RUN_LABEL +: 9];
    else if (exec_rmw || exec_record_read)  record_address_other = record_label_exec;
    else if (!address_from_q)               walk_record_grant    = walk_record_request;
  end

  assign record_read_address = address_from_q ? label_a_q[8:0] : record_address_other;

`ifndef SYNTHESIS
  // A run read takes the port without arbitration, so a simulation stops if
  // an executor read ever falls in the same cycle.
  always @(posedge clk)
    if (!reset && t1_end && (exec_rmw || exec_record_read || address_from_q))
      $fatal(1, "stripe_labeler: run and executor reads of the record memory in one cycle");
`endif

  // ===========================================================================
  // Fragment port
  // ===========================================================================

  // Messages leave in the order the executor made them. A COMPLETE entry is
  // followed by the four MOMENT beats of the one record held for it.
  // every message has zeros in bits 29:0, so they are not stored
  (* ram_style = "distributed" *)
  logic [71:30] message_fifo [16];
  logic [2:0]  message_read, message_write;
  logic [3:0]  message_count;
  logic        message_push, message_pop;
  logic [71:0] message_head;
  logic        moment_active;
  logic [1:0]  moment_index;
  logic [63:0] moment_word;

  // Entries 8 to 15 are never written, so they read as zero. The head is
  // read from them while MOMENT beats are sent, which lets a beat and a
  // message share the output by an OR instead of a multiplexer.
  initial
    for (int i = 0; i < 16; i++) message_fifo[i] = '0;

  assign message_push = exec_message;
  assign message_head = {message_fifo[{moment_active, message_read}], 30'd0};
  assign message_pop  = !moment_active && message_count != 0;

  always_comb begin
    case (moment_index)
      2'd0:    moment_word = exec_addend[63:0];
      2'd1:    moment_word = exec_addend[127:64];
      2'd2:    moment_word = exec_addend[191:128];
      default: moment_word = {4'd0, exec_addend[251:192]};
    endcase
    if (!moment_active) moment_word = '0;
  end

  always_ff @(posedge clk) begin
    if (message_push) begin
      message_fifo[{1'b0, message_write}] <= exec_message_data[71:30];
      message_write <= message_write + 3'd1;
    end
    if (message_pop) message_read <= message_read + 3'd1;
    message_count <= message_count + 4'(count_step(message_push, message_pop));
    message_room  <= message_count + 4'(count_step(message_push, message_pop)) <= 4'd4;
    if (serializer_load) record_held <= 1'b1;

    fragment_valid <= 1'b0;
    if (moment_active || message_pop) begin
      fragment_valid <= 1'b1;
      fragment_data  <= {moment_active ? FRAGMENT_MOMENT : 4'd0, 4'd0, moment_word} | message_head;
    end
    if (moment_active) begin
      moment_index <= moment_index + 2'd1;
      if (moment_index == 2'd3) begin
        moment_active <= 1'b0;
        record_held   <= 1'b0;
      end
    end else if (message_pop && message_head[71:68] == FRAGMENT_COMPLETE) begin
      moment_active <= 1'b1;
    end

    if (reset) begin
      message_read   <= '0;
      message_write  <= '0;
      message_count  <= '0;
      message_room   <= 1'b1;
      record_held    <= 1'b0;
      moment_active  <= 1'b0;
      moment_index   <= '0;
      fragment_valid <= 1'b0;
    end
  end

  logic unused;
  assign unused = ^{member_b_q[8:0], window_this[10], t3_run[10:0], rmw2_run, t2_run, rmw1_run[0],
                    entry[35:30], entry[8:0], victim_info[7], victim_info[0], survivor_info[7],
                    survivor_info[5], survivor_info[0], 
                    latched_word[8:0], complete_height[8:0], complete_age[9:0], accumulator_age[9:0],
                    edge_right_word[14], edge_right_word[8:0],
                    label_a_q[17:9], label_b_q[17:9], prefetch_span1[0], s4_column, refill_label,
                    ring_q[35:26], ring_q[17:0], release_first, release_last,
                    drain_index_next[6], exec_message_data[29:0]};

endmodule
