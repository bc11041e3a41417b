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
  output logic         lookup_busy,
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
  localparam int OFFSET_BITS  = $clog2(FRACTION_WORDS + 1);
  localparam int RESERVE_BITS = $clog2(SWEEP_CAPACITY + 1);
  localparam logic [OFFSET_BITS-1:0] LAST_OFFSET = OFFSET_BITS'(FRACTION_WORDS - 1);
  localparam logic [OFFSET_BITS-1:0] END_OFFSET  = OFFSET_BITS'(FRACTION_WORDS);
  localparam logic [8:0] COUNT_MAX = 9'd511;

  // ===========================================================================
  // Lookup register
  // ===========================================================================

  logic         lookup_valid;
  logic [19:0]  lookup_address;
  logic [1:0]   lookup_lane;
  logic [2:0]   lookup_k;
  logic         lookup_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else if (record_load) begin
      lookup_valid <= 1'b1;
    end else if (lookup_done) begin
      lookup_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_load) begin
      lookup_address <= record_address;
      lookup_lane    <= record_lane;
      lookup_k       <= record_k;
    end
  end

  assign lookup_busy = lookup_valid;

  // ===========================================================================
  // In-flight table
  // ===========================================================================

  logic                    entry_live       [TABLE_DEPTH];
  logic                    entry_data_valid [TABLE_DEPTH];
  logic [19:0]             entry_address    [TABLE_DEPTH];
  logic [35:0]             entry_increment  [TABLE_DEPTH];
  logic [35:0]             entry_data       [TABLE_DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] data_pointer;
  logic [POINTER_BITS:0]   entry_count;

  // address compare
  logic [TABLE_DEPTH-1:0]  hit_vector;
  logic [POINTER_BITS-1:0] hit_index;
  logic                    hit;

  always_comb begin
    hit_vector = '0;
    hit_index  = '0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      hit_vector[i] = entry_live[i] && entry_address[i] == lookup_address;
      if (hit_vector[i]) hit_index = POINTER_BITS'(i);
    end
    hit = |hit_vector;
  end

  // head write and lookup outcome
  logic head_writing;
  logic write_stall;
  logic merge;
  logic read_wanted;

  assign head_writing = entry_live[head] && entry_data_valid[head];
  assign write_stall  = hit && hit_index == head && head_writing;
  assign merge        = lookup_valid && hit && !write_stall;
  assign read_wanted  = lookup_valid && !hit && entry_count != (POINTER_BITS+1)'(TABLE_DEPTH);

  // saturating add of one count, loss in the upper bits
  function automatic logic [12:0] add_count(input logic [8:0] count, input logic [8:0] increment);
    logic [9:0] sum;
    sum = {1'b0, count} + {1'b0, increment};
    if (sum > {1'b0, COUNT_MAX}) return {3'd0, sum - {1'b0, COUNT_MAX}} << 9 | 13'(COUNT_MAX);
    return 13'(sum);
  endfunction

  // write data of the head entry
  logic [35:0] write_data;
  logic [11:0] write_lost;
  logic [12:0] lane_sum [4];

  for (genvar lane = 0; lane < 4; lane++) begin : head_lane
    assign lane_sum[lane]          = add_count(entry_data[head][9*lane +: 9],
                                               entry_increment[head][9*lane +: 9]);
    assign write_data[9*lane +: 9] = lane_sum[lane][8:0];
  end

  assign write_lost = 12'(lane_sum[0][12:9]) + 12'(lane_sum[1][12:9])
                    + 12'(lane_sum[2][12:9]) + 12'(lane_sum[3][12:9]);

  // coalesced increment of the hit entry
  logic [35:0] hit_increment;
  logic [35:0] merged_increment;
  logic [12:0] merge_sum;
  logic [3:0]  merge_lost;

  assign hit_increment = entry_increment[hit_index];
  assign merge_sum     = add_count(hit_increment[9*lookup_lane +: 9], 9'(lookup_k));
  assign merge_lost    = merge_sum[12:9];

  for (genvar lane = 0; lane < 4; lane++) begin : merge_lane
    assign merged_increment[9*lane +: 9] = lookup_lane == 2'(lane) ? merge_sum[8:0]
                                                                 : hit_increment[9*lane +: 9];
  end

  // ===========================================================================
  // Bank clear and sweep
  // ===========================================================================

  logic                   clear_bank;
  logic [OFFSET_BITS-1:0] clear_offset;

  logic                   sweep_active;
  logic                   sweep_bank_held;
  logic [OFFSET_BITS-1:0] sweep_read_offset;
  logic [OFFSET_BITS-1:0] sweep_clear_offset;
  logic [RESERVE_BITS-1:0] sweep_reserved;

  logic want_bank_clear;
  logic want_sweep_clear;
  logic want_sweep_read;

  assign want_bank_clear  = clear_busy;
  assign want_sweep_clear = sweep_active && sweep_clear_offset != sweep_read_offset;
  assign want_sweep_read  = sweep_active && sweep_read_offset != END_OFFSET
                            && sweep_reserved != RESERVE_BITS'(SWEEP_CAPACITY);

  // ===========================================================================
  // Arbitration, fixed priority
  // ===========================================================================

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
    else if (want_bank_clear)  grant_bank_clear  = 1'b1;
    else if (want_sweep_clear) grant_sweep_clear = 1'b1;
    else if (want_sweep_read)  grant_sweep_read  = 1'b1;
  end

  assign sram_request_valid = !reset && (grant_write || grant_read || grant_bank_clear
                                         || grant_sweep_clear || grant_sweep_read);
  assign accepted = sram_request_valid && sram_request_ready;

  always_comb begin
    sram_request_write   = 1'b1;
    sram_request_data    = '0;
    sram_request_address = {bank, entry_address[head]};
    if (grant_write) begin
      sram_request_data = write_data;
    end else if (grant_read) begin
      sram_request_write   = 1'b0;
      sram_request_address = {bank, lookup_address};
    end else if (grant_bank_clear) begin
      sram_request_address = {clear_bank, 20'(clear_offset)};
    end else if (grant_sweep_clear) begin
      sram_request_address = {sweep_bank_held, 20'(sweep_clear_offset)};
    end else if (grant_sweep_read) begin
      sram_request_write   = 1'b0;
      sram_request_address = {sweep_bank_held, 20'(sweep_read_offset)};
    end
  end

  assign lookup_done = merge || (grant_read && accepted);

  // ===========================================================================
  // Read tags, one stage per cycle of latency
  // ===========================================================================

  logic [L-1:0] tag_valid;
  logic [L-1:0] tag_sweep;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
      tag_sweep <= '0;
    end else begin
      tag_valid <= {tag_valid[L-2:0], accepted && !sram_request_write};
      tag_sweep <= {tag_sweep[L-2:0], grant_sweep_read};
    end
  end

  logic response_increment;

  assign response_increment = tag_valid[L-1] && !tag_sweep[L-1];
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

  logic retire;
  logic allocate;

  assign retire   = grant_write && accepted;
  assign allocate = grant_read && accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < TABLE_DEPTH; i++) begin
        entry_live[i]       <= 1'b0;
        entry_data_valid[i] <= 1'b0;
      end
      head         <= '0;
      tail         <= '0;
      data_pointer <= '0;
      entry_count  <= '0;
    end else begin
      if (response_increment) begin
        entry_data[data_pointer]       <= sram_response_data;
        entry_data_valid[data_pointer] <= 1'b1;
        data_pointer                   <= data_pointer + 1'b1;
      end

      if (merge) begin
        entry_increment[hit_index] <= merged_increment;
      end

      if (retire) begin
        entry_live[head]       <= 1'b0;
        entry_data_valid[head] <= 1'b0;
        head                   <= head + 1'b1;
      end

      if (allocate) begin
        entry_live[tail]       <= 1'b1;
        entry_data_valid[tail] <= 1'b0;
        entry_address[tail]    <= lookup_address;
        entry_increment[tail]  <= 36'(lookup_k) << (9 * lookup_lane);
        tail                   <= tail + 1'b1;
      end

      entry_count <= entry_count + (POINTER_BITS+1)'(allocate) - (POINTER_BITS+1)'(retire);
    end
  end

  assign idle      = !lookup_valid && entry_count == '0;
  assign lost      = (retire ? write_lost : 12'd0) + (merge ? 12'(merge_lost) : 12'd0);
  assign coalesced = merge;

  // ===========================================================================
  // Bank clear pointer
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy   <= 1'b1;
      clear_bank   <= 1'b0;
      clear_offset <= '0;
    end else if (grant_bank_clear && accepted) begin
      if (clear_offset != LAST_OFFSET) begin
        clear_offset <= clear_offset + 1'b1;
      end else if (!clear_bank) begin
        clear_bank   <= 1'b1;
        clear_offset <= '0;
      end else begin
        clear_busy <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Sweep pointers and buffer reserve
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active       <= 1'b0;
      sweep_bank_held    <= 1'b0;
      sweep_read_offset  <= '0;
      sweep_clear_offset <= '0;
      sweep_reserved     <= '0;
    end else begin
      if (sweep_start && !sweep_active) begin
        sweep_active       <= 1'b1;
        sweep_bank_held    <= sweep_bank;
        sweep_read_offset  <= '0;
        sweep_clear_offset <= '0;
      end

      if (grant_sweep_read && accepted) begin
        sweep_read_offset <= sweep_read_offset + 1'b1;
      end

      if (grant_sweep_clear && accepted) begin
        sweep_clear_offset <= sweep_clear_offset + 1'b1;
        if (sweep_clear_offset == LAST_OFFSET) sweep_active <= 1'b0;
      end

      sweep_reserved <= sweep_reserved + RESERVE_BITS'(grant_sweep_read && accepted)
                        - (sweep_release ? RESERVE_BITS'(2) : '0);
    end
  end

  assign sweep_busy = sweep_active;

endmodule
