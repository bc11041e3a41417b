// =============================================================================
// rx_lane.sv : lane gearbox, word boundary and lock
// =============================================================================

module rx_lane
  import readout_pkg::SYNC_WORD_0, readout_pkg::SYNC_WORD_1, readout_pkg::SYNC_WORD_2,
         readout_pkg::ROW_WORDS;
(
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] bits,
  input  logic       invert,
  output logic       word_valid,
  output logic [9:0] word,
  output logic [6:0] word_index,
  output logic       locked,
  output logic       sync_missed
);

  localparam logic [29:0] SYNC_PATTERN = {SYNC_WORD_0, SYNC_WORD_1, SYNC_WORD_2};
  localparam int          LOCK_ROWS    = 3;

  // bit history, newest bit in bit 0
  logic [3:0]  bits_q;
  logic [32:0] history;

  always_ff @(posedge clk)
    if (reset) begin
      bits_q  <= '0;
      history <= '0;
    end else begin
      bits_q  <= bits ^ {4{invert}};
      history <= {history[28:0], bits_q};
    end

  // sync search at the four newest bit positions
  logic [3:0] sync_seen;
  logic       sync_any;
  logic [1:0] sync_position;

  // The four windows overlap, so bits 3 to 19 (zeros) and 23 to 29 (ones) are
  // tested once and each window tests only the bits it does not share.
  function automatic logic [29:0] shared_bits(input int k);
    for (int i = 0; i < 30; i++)
      shared_bits[i] = (k + i >= 3 && k + i <= 19) || (k + i >= 23 && k + i <= 29);
  endfunction

  logic shared_zeros;
  logic shared_ones;

  assign shared_zeros = history[19:3] == '0;
  assign shared_ones  = &history[29:23];

  for (genvar k = 0; k < 4; k++) begin : search
    localparam logic [29:0] OWN = ~shared_bits(k);
    assign sync_seen[k] = shared_zeros && shared_ones &&
                          (history[k+29:k] & OWN) == (SYNC_PATTERN & OWN);
  end

  always_comb begin
    sync_any      = |sync_seen;
    sync_position = 2'd0;
    for (int k = 3; k >= 0; k--)
      if (sync_seen[k]) sync_position = 2'(k);
  end

  // word boundary
  // offset is the number of bits by which the newest bit lies past the last
  // word end. A word is complete in every cycle with an offset of 0 to 3.
  logic [3:0] offset;
  logic       word_ready;
  logic [9:0] word_now;
  logic [6:0] next_index;
  logic [6:0] index_plus_one;

  assign word_ready = offset <= 4'd3;
  assign word_now   = history[{4'd0, offset[1:0]} +: 10];

  // The word count is incremented in LUTs, because a carry chain this short
  // costs more cells than it saves once its load and wrap are added.
  always_comb
    for (int i = 0; i < 7; i++)
      index_plus_one[i] = next_index[i] ^ (&(next_index | ~7'((1 << i) - 1)));

  // lock
  typedef enum logic [1:0] {SEARCH, VERIFY, LOCKED} lock_state_t;

  lock_state_t state;
  logic [1:0]  rows_seen;
  logic        missed_once;
  logic        at_sync;
  logic        sync_here;

  assign at_sync   = word_ready && next_index == 7'd2;
  assign sync_here = sync_seen[offset[1:0]];

  always_ff @(posedge clk)
    if (reset) begin
      state       <= SEARCH;
      offset      <= 4'd0;
      next_index  <= 7'd0;
      rows_seen   <= 2'd0;
      missed_once <= 1'b0;
      sync_missed <= 1'b0;
      word_valid  <= 1'b0;
      word        <= '0;
      word_index  <= '0;
    end else begin
      offset      <= (offset >= 4'd6) ? offset - 4'd6 : offset + 4'd4;
      sync_missed <= 1'b0;
      word_valid  <= 1'b0;

      if (word_ready && state != SEARCH) begin
        word_valid <= 1'b1;
        word       <= word_now;
        word_index <= next_index;
        next_index <= (next_index == 7'(ROW_WORDS - 1)) ? 7'd0 : index_plus_one;
      end

      case (state)
        SEARCH:
          if (sync_any) begin
            offset     <= {2'd0, sync_position} + 4'd4;
            next_index <= 7'd3;
            rows_seen  <= 2'd1;
            state      <= VERIFY;
          end

        VERIFY:
          if (at_sync && sync_here) begin
            rows_seen <= rows_seen + 2'd1;
            if (rows_seen == 2'(LOCK_ROWS - 1)) begin
              state       <= LOCKED;
              missed_once <= 1'b0;
            end
          end else if (sync_any) begin
            offset     <= {2'd0, sync_position} + 4'd4;
            next_index <= 7'd3;
            rows_seen  <= 2'd1;
          end else if (at_sync) begin
            state <= SEARCH;
          end

        LOCKED:
          if (at_sync) begin
            missed_once <= !sync_here;
            sync_missed <= !sync_here;
            if (!sync_here && missed_once) state <= SEARCH;
          end

        default: state <= SEARCH;
      endcase
    end

  assign locked = state == LOCKED;

endmodule
