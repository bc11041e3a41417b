// =============================================================================
// fraction_accumulator.sv : SRAM read-modify-write, sweep and clear
// =============================================================================

module fraction_accumulator #(
  parameter int SRAM_READ_LATENCY = 5,
  parameter int FRACTION_WORDS    = 1 << 20,
  parameter int TABLE_DEPTH       = 8,
  parameter int SWEEP_CAPACITY    = 1024
) (
  input  logic         clk,
  input  logic         reset,

  // lookup register
  input  logic         record_load,
  input  logic [19:0]  record_address,
  input  logic [1:0]   record_lane,
  input  logic [2:0]   record_k,
  output logic         intake_busy,
  output logic         marker_hold,
  input  logic         bank,
  output logic         idle,
  output logic [11:0]  lost,
  output logic         coalesced,

  // bank clear, started by reset
  output logic         clear_busy,

  // sweep
  input  logic         sweep_start,
  input  logic         sweep_bank,
  output logic         sweep_busy,
  output logic         sweep_word_valid,
  output logic [35:0]  sweep_word,
  input  logic         sweep_release,

  // SRAM controller
  output logic         sram_request_valid,
  input  logic         sram_request_ready,
  output logic         sram_request_write,
  output logic [20:0]  sram_request_address,
  output logic [35:0]  sram_request_data,
  input  logic         sram_response_valid,
  input  logic [35:0]  sram_response_data,
  output logic         response_error
);

  localparam int L            = SRAM_READ_LATENCY;
  localparam int POINTER_BITS = $clog2(TABLE_DEPTH);
  localparam int OFFSET_BITS  = $clog2(FRACTION_WORDS);
  localparam int RESERVE_BITS = $clog2(SWEEP_CAPACITY + 1);
  localparam logic [OFFSET_BITS-1:0] LAST_OFFSET = OFFSET_BITS'(FRACTION_WORDS - 1);
  localparam logic [8:0] COUNT_MAX = 9'd511;

  // ===========================================================================
  // Intake and lookup registers
  // ===========================================================================

  // A record is registered before its address is compared, so the route from
  // the record port ends at a flip-flop. It moves on only into an empty lookup
  // register, where no merge or allocation can change the table it compared
  // against in the same cycle.
  logic         intake_valid;
  logic [19:0]  intake_address;
  logic [1:0]   intake_lane;
  logic [2:0]   intake_k;
  logic         intake_moves;

  logic         lookup_valid;
  logic [19:0]  lookup_address;
  logic [1:0]   lookup_lane;
  logic [2:0]   lookup_k;
  logic         lookup_done;

  assign intake_moves = intake_valid && !lookup_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_valid <= 1'b0;
    end else if (record_load) begin
      intake_valid <= 1'b1;
    end else if (intake_moves) begin
      intake_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      intake_address <= record_address;
      intake_lane    <= record_lane;
      intake_k       <= record_k;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else if (intake_moves) begin
      lookup_valid <= 1'b1;
    end else if (lookup_done) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!lookup_valid) begin
      lookup_address <= intake_address;
      lookup_lane    <= intake_lane;
      lookup_k       <= intake_k;
    end
  end

  assign intake_busy = intake_valid;

  // A marker waits for an empty lookup register. The hold is registered, a
  // cycle late, to keep the lookup's outcome out of the record port's ready.
  // Both registers empty in one cycle leave the lookup register empty in the
  // next, so the late hold never lets a marker pass a record.
  always_ff @(posedge clk) begin
    if (reset) marker_hold <= 1'b0;
    else       marker_hold <= intake_valid || lookup_valid;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && record_load && intake_valid) $error("record loaded into a full intake register");
  end
`endif

  // ===========================================================================
  // In-flight table
  // ===========================================================================

  logic                    entry_live       [TABLE_DEPTH];
  logic                    entry_data_valid [TABLE_DEPTH];
  logic [19:0]             entry_address    [TABLE_DEPTH];
  logic [35:0]             entry_increment  [TABLE_DEPTH];
  logic [35:0]             entry_data       [TABLE_DEPTH];
  logic [39:0]             entry_sum        [TABLE_DEPTH];
  logic [TABLE_DEPTH-1:0]  head;
  logic [TABLE_DEPTH-1:0]  tail;
  logic [POINTER_BITS-1:0] head_index;
  logic [POINTER_BITS-1:0] tail_index;
  logic [TABLE_DEPTH-1:0]  data_pointer;
  logic [POINTER_BITS-1:0] entries_used;

  // Addresses are compared at intake and the hit vector is registered. Only the
  // lookup itself allocates, so while it waits only retirement changes the
  // vector, by clearing the retired entry's bit.
  logic [TABLE_DEPTH-1:0] retire_vector;
  logic [TABLE_DEPTH-1:0] intake_hits;
  logic [TABLE_DEPTH-1:0] hit_vector;
  logic [TABLE_DEPTH-1:0] hit_vector_next;
  logic                   hit;
  logic                   table_full;
  logic                   head_writing;
  logic                   retire;
  logic                   allocate;

  // intake compare
  // The compare is kept as two address bits per LUT and an AND of the ten
  // results, because synthesis otherwise builds a chain of five LUTs.
  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : compare
    (* keep *) logic [9:0] bits_equal;

    for (genvar part = 0; part < 10; part++) begin : part_compare
      assign bits_equal[part] = entry_address[i][2*part +: 2] == intake_address[2*part +: 2];
    end

    assign intake_hits[i] = entry_live[i] && &bits_equal;
  end

  // An empty lookup takes the intake compare even when no record is loaded, to
  // keep the intake decode out of this path.
  assign hit_vector_next = (lookup_valid ? hit_vector : intake_hits) & ~retire_vector;

  always_ff @(posedge clk) begin
    hit_vector <= hit_vector_next;
  end

  assign hit = |hit_vector;

  // table full flag
  // A grant either allocates or retires, never both, so the flag is set only
  // by an allocation into the last free entry and cleared by any retirement.
  // The entries in use are the pointers' distance, which with the flag tells
  // a full table from an empty one, so no count waits on the grant.
  logic last_free;

  assign entries_used = tail_index - head_index;
  assign last_free    = entries_used == POINTER_BITS'(TABLE_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (reset)         table_full <= 1'b0;
    else if (allocate) table_full <= last_free;
    else if (retire)   table_full <= 1'b0;
  end

`ifndef SYNTHESIS
  // reference count of live entries
  logic [POINTER_BITS:0] entry_count;

  always_ff @(posedge clk) begin
    if (reset) entry_count <= '0;
    else       entry_count <= entry_count + (POINTER_BITS+1)'(allocate) - (POINTER_BITS+1)'(retire);
    if (!reset && table_full != (entry_count == (POINTER_BITS+1)'(TABLE_DEPTH)))
      $error("table_full differs from the entry count");
    if (!reset && !table_full && (POINTER_BITS+1)'(entries_used) != entry_count)
      $error("the pointer distance differs from the entry count");
  end
`endif

  // lookup outcome
  logic merge_allowed;
  logic [TABLE_DEPTH-1:0] merge_vector;
  logic merge;
  logic read_wanted;

  // A record that hits any entry waits while a write is presented. Only a hit
  // on the head itself needs it, but the wider rule keeps the head's one-hot
  // select out of the coalescing path.
  assign merge_allowed = lookup_valid && !head_writing;
  assign merge         = merge_allowed && hit;
  assign read_wanted   = lookup_valid && !hit && !table_full;

  // Sums are registered to shorten the write path. An entry may write only when
  // neither its data nor its increment changed in the cycle before.
  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : entry_add
    for (genvar lane = 0; lane < 4; lane++) begin : lane_add
      always_ff @(posedge clk) begin
        entry_sum[i][10*lane +: 10] <= {1'b0, entry_data[i][9*lane +: 9]}
                                     + {1'b0, entry_increment[i][9*lane +: 9]};
      end
    end
  end

  // write data of the head entry
  logic [39:0] head_sum;
  logic [35:0] write_data;

  // head address from distributed RAM
  // Entries are allocated in order, so a copy of every address written at the
  // tail, like the free entry itself, gives the head's address by its index.
  logic [19:0] address_memory [TABLE_DEPTH];
  logic [19:0] head_address;

  always_ff @(posedge clk) begin
    if (!table_full) address_memory[tail_index] <= lookup_address;
  end

  assign head_address = address_memory[head_index];

  // head sum

  always_comb begin
    head_sum = '0;
    for (int i = 0; i < TABLE_DEPTH; i++) head_sum = head_sum | (head[i] ? entry_sum[i] : 40'd0);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : head_lane
    assign write_data[9*lane +: 9] = head_sum[10*lane + 9] ? COUNT_MAX : head_sum[10*lane +: 9];
  end

  // coalescing adder
  // Live addresses are unique, so at most one entry hits. Live increments
  // change only by this lookup's own merge, so the hit lane's sum with k is
  // formed at intake and held while the lookup waits. Every entry adds its own
  // increment of the intake lane beside the address compare, which keeps the
  // adder out of the lookup cycle. The selection is registered as four partial
  // ORs of two entries each.
  localparam int PAIRS = TABLE_DEPTH / 2;

  logic [9:0] entry_merge_sum [TABLE_DEPTH];
  logic [9:0] pair_sum [PAIRS];
  logic [9:0] merge_sum;
  logic [8:0] merge_value;
  logic [9:0] merge_sum_now;
  logic       merged_now;

  always_comb begin
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      entry_merge_sum[i] = {1'b0, entry_increment[i][9*intake_lane +: 9]} + 10'(intake_k);
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (!lookup_valid) begin
        pair_sum[pair] <= (intake_hits[2*pair]     ? entry_merge_sum[2*pair]     : 10'd0)
                        | (intake_hits[2*pair + 1] ? entry_merge_sum[2*pair + 1] : 10'd0);
      end
    end
  end

  always_comb begin
    merge_sum = '0;
    for (int pair = 0; pair < PAIRS; pair++) merge_sum = merge_sum | pair_sum[pair];
  end

  assign merge_value = merge_sum[9] ? COUNT_MAX : merge_sum[8:0];

  // increment of a new entry
  logic [35:0] first_increment;

  for (genvar lane = 0; lane < 4; lane++) begin : first_lane
    assign first_increment[9*lane +: 9] = lookup_lane == 2'(lane) ? 9'(lookup_k) : 9'd0;
  end

  // ===========================================================================
  // Bank clear and sweep
  // ===========================================================================

  logic                   clear_bank;
  logic [OFFSET_BITS-1:0] clear_offset;
  logic                   clear_last;
  logic                   clear_next_last;

  logic                   sweep_active;
  logic [OFFSET_BITS-1:0] sweep_read_offset;
  logic                   sweep_read_last;
  logic [RESERVE_BITS-1:0] sweep_reserved;
  logic                    sweep_read_taken;

  logic want_bank_clear;
  logic want_sweep_clear;
  logic want_sweep_read;

  logic       sweep_reading;
  logic       sweep_room;
  logic [1:0] clears_owed;

  assign want_bank_clear  = clear_busy;
  assign want_sweep_clear = clears_owed != 2'd0;
  assign want_sweep_read  = sweep_reading && sweep_room;

  // ===========================================================================
  // Arbitration, fixed priority
  // ===========================================================================

  // The clear and the sweep take a slot only while the lookup register is
  // empty, which keeps the lookup's outcome out of their grants.

  logic grant_write;
  logic grant_read;
  logic grant_bank_clear;
  logic grant_sweep_clear;
  logic grant_sweep_read;
  logic accepted;

  always_comb begin
    grant_write       = 1'b0;
    grant_read        = 1'b0;
    grant_bank_clear  = 1'b0;
    grant_sweep_clear = 1'b0;
    grant_sweep_read  = 1'b0;
    if (head_writing)          grant_write       = 1'b1;
    else if (read_wanted)      grant_read        = 1'b1;
    else if (lookup_valid)     grant_read        = 1'b0;
    else if (want_bank_clear)  grant_bank_clear  = 1'b1;
    else if (want_sweep_clear) grant_sweep_clear = 1'b1;
    else if (want_sweep_read)  grant_sweep_read  = 1'b1;
  end

  // next request fields
  logic        next_write;
  logic [20:0] next_address;

  always_comb begin
    next_write   = 1'b1;
    next_address = {bank, head_address};
    if (grant_read) begin
      next_write   = 1'b0;
      next_address = {bank, lookup_address};
    end else if (grant_bank_clear) begin
      next_address = {clear_bank, 20'(clear_offset)};
    end else if (grant_sweep_clear) begin
      next_address = {clear_bank, 20'(clear_offset)};
    end else if (grant_sweep_read) begin
      next_write   = 1'b0;
      next_address = {clear_bank, 20'(sweep_read_offset)};
    end
  end

  // ===========================================================================
  // Request register
  // ===========================================================================

  // The request leaves from registers, so the controller's ready, which depends
  // on the presented direction, is a function of flops only. A grant is taken
  // whenever the register is empty or handed over in this cycle.
  logic request_held;
  logic request_sweep;
  logic request_increment;
  logic handed_over;

  // Every register that takes a grant is reset with priority, so the reset is
  // left out of the acceptance, which then fits one LUT with the ready's terms.
  assign handed_over = request_held && sram_request_ready;
  assign accepted    = !request_held || sram_request_ready;

  // The register leaves reset holding the first write of the bank clear, so
  // the SRAM port is used in the first cycle after a sys reset ends.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_held      <= 1'b1;
      request_increment <= 1'b0;
    end else if (accepted) begin
      request_held      <= grant_write || grant_read || grant_bank_clear
                           || grant_sweep_clear || grant_sweep_read;
      request_increment <= grant_write;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      sram_request_write   <= next_write;
      sram_request_address <= next_address;
      request_sweep        <= grant_sweep_read;
    end
    if (reset) begin
      sram_request_write   <= 1'b1;
      sram_request_address <= '0;
      request_sweep        <= 1'b0;
    end
  end

  // Only a write carries data. The zero of every other request comes from the
  // register's synchronous reset, so the write data reach it without a select.
  always_ff @(posedge clk) begin
    if (reset || (accepted && !grant_write)) begin
      sram_request_data <= '0;
    end else if (accepted) begin
      sram_request_data <= write_data;
    end
  end

  assign sram_request_valid = request_held && !reset;

  assign lookup_done = merge || (grant_read && accepted);

  // ===========================================================================
  // Read tags, one stage per cycle of latency
  // ===========================================================================

  function automatic logic [TABLE_DEPTH-1:0] rotate(input logic [TABLE_DEPTH-1:0] pointer);
    return {pointer[TABLE_DEPTH-2:0], pointer[TABLE_DEPTH-1]};
  endfunction

  logic [L-1:0] tag_valid;
  logic [L-1:0] tag_sweep;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
      tag_sweep <= '0;
    end else begin
      tag_valid <= {tag_valid[L-2:0], handed_over && !sram_request_write};
      tag_sweep <= {tag_sweep[L-2:0], request_sweep};
    end
  end

  // response routing
  // The capture vector is registered a cycle ahead from the tag line, because
  // it feeds the write readiness of the head, the longest path of the table.
  logic                   response_increment;
  logic                   response_due;
  logic [TABLE_DEPTH-1:0] capture_vector;

  assign response_due = tag_valid[L-2] && !tag_sweep[L-2];

  always_ff @(posedge clk) begin
    if (reset) begin
      response_increment <= 1'b0;
      capture_vector     <= '0;
    end else begin
      response_increment <= response_due;
      capture_vector     <= !response_due      ? '0
                          : response_increment ? rotate(data_pointer)
                          :                      data_pointer;
    end
  end

  assign sweep_word_valid   = tag_valid[L-1] && tag_sweep[L-1];
  assign sweep_word         = sram_response_data;

  // A response that does not line up with its tag means the controller's
  // latency differs from SRAM_READ_LATENCY. It is flagged until reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      response_error <= 1'b0;
    end else if (sram_response_valid != tag_valid[L-1]) begin
      response_error <= 1'b1;
    end
  end

  // ===========================================================================
  // Table update
  // ===========================================================================

  logic [TABLE_DEPTH-1:0] allocate_vector;

  assign retire          = grant_write && accepted;
  assign allocate        = grant_read && accepted;
  assign retire_vector   = retire ? head : '0;
  assign allocate_vector = allocate ? tail : '0;
  // entry write enables
  assign merge_vector    = merge_allowed ? hit_vector : '0;

  // write readiness
  // Both candidates for the next head are evaluated without the retire, which
  // then only selects between them. The retire carries the controller's ready,
  // so it is kept to the last gate.
  // A response is captured only into a live entry whose data flag is clear
  // (the flag is cleared at allocation and set by the one capture of the
  // entry's read), so the data flag already keeps a capturing entry from
  // being settled, and the capture vector is left out of this path. The
  // assertion below checks that rule.
  logic [TABLE_DEPTH-1:0] settled;
  logic                   head_stays_ready;
  logic                   head_advances_ready;

  always_comb begin
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      settled[i] = entry_live[i] && entry_data_valid[i] && !merge_vector[i];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      if (!reset && capture_vector[i] && !entry_live[i])
        $error("a response is captured into free entry %0d", i);
      if (!reset && capture_vector[i] && entry_live[i] && entry_data_valid[i])
        $error("a response is captured into entry %0d, whose data is already valid", i);
    end
  end
`endif

  assign head_stays_ready    = |(settled & head);
  assign head_advances_ready = |(settled & rotate(head));

  // A free entry takes the lookup's address and increment on every cycle, so
  // allocation only has to set it live. The controller's ready then never
  // reaches the wide address and increment registers.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      if (!entry_live[i]) begin
        entry_address[i]   <= lookup_address;
        entry_increment[i] <= first_increment;
      end else if (merge_vector[i]) begin
        entry_increment[i][9*lookup_lane +: 9] <= merge_value;
      end
    end
  end

  // table state and pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < TABLE_DEPTH; i++) begin
        entry_live[i]       <= 1'b0;
        entry_data_valid[i] <= 1'b0;
      end
      head_writing <= 1'b0;
      head         <= TABLE_DEPTH'(1);
      tail         <= TABLE_DEPTH'(1);
      head_index   <= '0;
      tail_index   <= '0;
      data_pointer <= TABLE_DEPTH'(1);
    end else begin
      for (int i = 0; i < TABLE_DEPTH; i++) begin
        if (capture_vector[i]) begin
          entry_data[i]       <= sram_response_data;
          entry_data_valid[i] <= 1'b1;
        end
        // The data flag of a retired entry is left set, so the controller's
        // ready reaches only the live flag. Every use of it also tests live.
        if (retire_vector[i]) begin
          entry_live[i]       <= 1'b0;
        end
        if (allocate_vector[i]) begin
          entry_live[i]       <= 1'b1;
          entry_data_valid[i] <= 1'b0;
        end
      end
      head_writing <= retire ? head_advances_ready : head_stays_ready;

      if (response_increment) data_pointer <= rotate(data_pointer);
      if (retire)             head         <= rotate(head);
      if (allocate)           tail         <= rotate(tail);
      if (retire)             head_index   <= head_index + 1'b1;
      if (allocate)           tail_index   <= tail_index + 1'b1;
    end
  end

  // Losses reach the counters four cycles after their write or coalescing. The
  // core counts as idle only when none is on its way.
  //
  // A lane over 511 loses its low nine bits plus one. The ones of lanes 0 and
  // 2 enter the pair sums as carries, and those of lanes 1 and 3 join the
  // coalescing loss, which is at most 7 because k is.
  logic [39:0] retired_sum;
  logic [8:0]  retired_excess [4];
  logic [3:0]  retired_over;
  logic        retired_valid;
  logic        retired_loss_valid;
  logic [9:0]  merge_sum_held;
  logic [10:0] loss_low;
  logic [10:0] loss_high;
  logic [3:0]  loss_extra;
  logic        loss_valid;

  always_ff @(posedge clk) begin
    retired_sum <= head_sum;
    for (int lane = 0; lane < 4; lane++) begin
      retired_excess[lane] <= retired_sum[10*lane + 9] ? retired_sum[10*lane +: 9] : 9'd0;
      retired_over[lane]   <= retired_sum[10*lane + 9];
    end
    loss_low  <= 11'(retired_excess[0]) + 11'(retired_excess[1]) + 11'(retired_over[0]);
    loss_high <= 11'(retired_excess[2]) + 11'(retired_excess[3]) + 11'(retired_over[2]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retired_valid      <= 1'b0;
      retired_loss_valid <= 1'b0;
      loss_valid         <= 1'b0;
      merged_now         <= 1'b0;
      merge_sum_now      <= '0;
      merge_sum_held     <= '0;
      loss_extra         <= '0;
      lost               <= '0;
    end else begin
      retired_valid      <= retire;
      retired_loss_valid <= retired_valid;
      loss_valid         <= retired_loss_valid;
      merged_now         <= merge;
      merge_sum_now      <= merge ? merge_sum : 10'd0;
      merge_sum_held     <= merge_sum_now;
      loss_extra         <= (merge_sum_held[9] ? 4'(merge_sum_held[2:0]) + 4'd1 : 4'd0)
                          + (retired_loss_valid ? 4'(retired_over[1]) + 4'(retired_over[3]) : 4'd0);
      lost               <= (loss_valid ? 12'(loss_low) + 12'(loss_high) : 12'd0) + 12'(loss_extra);
    end
  end

  // Only a table write waiting in the request register holds the frame end. A
  // sweep request there must not, or a running sweep could hold it for good.
  assign idle      = !intake_valid && !lookup_valid && !table_full && entries_used == '0
                     && !request_increment
                     && !retired_valid && !retired_loss_valid
                     && !loss_valid && !merged_now && merge_sum_held == '0
                     && loss_extra == '0;
  assign coalesced = merge;

  // ===========================================================================
  // Clear and sweep pointers
  // ===========================================================================

  // The bank clear walks both banks with the clear pointer of the sweep, which
  // cannot start before the bank clear has ended. The sweep reads from the bank
  // of that pointer.
  //
  // The last offset of each pointer is flagged by a register updated with it,
  // so the 20-bit compares stay off the grants and their enables.
  //
  // The reserve counts a read one cycle after its acceptance and the room flag
  // follows the reserve a cycle later, so three words of the buffer are kept
  // back to cover those cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy        <= 1'b1;
      clear_bank        <= 1'b0;
      clear_offset      <= 1;
      clear_last        <= LAST_OFFSET == OFFSET_BITS'(1);
      sweep_active      <= 1'b0;
      sweep_reading     <= 1'b0;
      sweep_room        <= 1'b0;
      sweep_read_offset <= '0;
      sweep_read_last   <= 1'b0;
      sweep_reserved    <= '0;
      sweep_read_taken  <= 1'b0;
      clears_owed       <= '0;
    end else begin
      if (grant_bank_clear && accepted) begin
        if (!clear_last) begin
          clear_offset <= clear_offset + 1'b1;
          clear_last   <= clear_next_last;
        end else if (!clear_bank) begin
          clear_bank   <= 1'b1;
          clear_offset <= '0;
          clear_last   <= LAST_OFFSET == '0;
        end else begin
          clear_busy <= 1'b0;
        end
      end

      if (sweep_start && !sweep_active) begin
        sweep_active      <= 1'b1;
        sweep_reading     <= 1'b1;
        clear_bank        <= sweep_bank;
        clear_offset      <= '0;
        clear_last        <= LAST_OFFSET == '0;
        sweep_read_offset <= '0;
        sweep_read_last   <= LAST_OFFSET == '0;
      end

      if (grant_sweep_read && accepted) begin
        sweep_read_offset <= sweep_read_offset + 1'b1;
        sweep_read_last   <= sweep_read_offset == LAST_OFFSET - 1'b1;
        if (sweep_read_last) sweep_reading <= 1'b0;
      end

      if (grant_sweep_clear && accepted) begin
        clear_offset <= clear_offset + 1'b1;
        clear_last   <= clear_next_last;
        if (clear_last) sweep_active <= 1'b0;
      end

      clears_owed <= clears_owed + 2'(grant_sweep_read && accepted) - 2'(grant_sweep_clear && accepted);

      sweep_read_taken <= grant_sweep_read && accepted;
      sweep_reserved   <= sweep_reserved + RESERVE_BITS'(sweep_read_taken)
                        - (sweep_release ? RESERVE_BITS'(2) : '0);
      sweep_room       <= sweep_reserved < RESERVE_BITS'(SWEEP_CAPACITY - 3);
    end
  end

  assign clear_next_last = clear_offset == LAST_OFFSET - 1'b1;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset && clear_last != (clear_offset == LAST_OFFSET)) $error("clear_last differs from the clear pointer");
    if (!reset && sweep_read_last != (sweep_read_offset == LAST_OFFSET))
      $error("sweep_read_last differs from the read pointer");
  end
`endif

  assign sweep_busy = sweep_active;

endmodule
