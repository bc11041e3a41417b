// =============================================================================
// event_sort.sv : frame-ordered record release and frame markers
// =============================================================================

module event_sort
  import readout_pkg::*;
#(
  parameter int FIFO_DEPTH_BITS = 5,
  parameter bit SPACING_CHECK   = 1'b0
) (
  input  logic                     clk,
  input  logic                     reset,

  // stripe bus
  input  logic                     frame_start,
  input  logic [31:0]              frame_number,
  input  logic                     frame_end,
  input  logic [3:0]               frame_flags,
  input  logic [9:0]               first_lost_row,
  input  logic                     list_half,
  input  logic                     list_open,

  // record ports, source 8 is the seam estimator
  input  logic [8:0]               source_valid,
  input  logic [575:0]             source_data,
  input  logic [15:0]              seam_fragment_overflows,

  // stripe-to-sys FIFO write side
  output logic                     fifo_write_valid,
  output logic [63:0]              fifo_write_data,
  input  logic                     fifo_write_ready,
  input  logic [FIFO_DEPTH_BITS:0] fifo_write_level,

  // status
  output logic [31:0]              sorted_frames
);

  localparam int SOURCES    = 9;
  localparam int REGION     = 64;
  localparam int FIFO_DEPTH = 1 << FIFO_DEPTH_BITS;

  // ===========================================================================
  // Input stage
  // ===========================================================================

  // The channels are spread over the die, so their records and the stripe bus
  // are registered at the sort before any decision is made on them. Every
  // input is delayed by the same cycle, so the sort behaves as before.
  logic         frame_start_q;
  logic [31:0]  frame_number_q;
  logic         frame_end_q;
  logic [3:0]   frame_flags_q;
  logic [9:0]   first_lost_row_q;
  logic         list_half_q;
  logic         list_open_q;
  logic [8:0]   source_valid_q;
  logic [575:0] source_data_q;
  logic [15:0]  seam_fragment_overflows_q;

  always_ff @(posedge clk) begin
    frame_number_q            <= frame_number;
    frame_flags_q             <= frame_flags;
    first_lost_row_q          <= first_lost_row;
    list_half_q               <= list_half;
    list_open_q               <= list_open;
    source_data_q             <= source_data;
    seam_fragment_overflows_q <= seam_fragment_overflows;
  end

  always_ff @(posedge clk)
    if (reset) begin
      frame_start_q  <= 1'b0;
      frame_end_q    <= 1'b0;
      source_valid_q <= '0;
    end else begin
      frame_start_q  <= frame_start;
      frame_end_q    <= frame_end;
      source_valid_q <= source_valid;
    end

  typedef logic [5:0] region_index_t;
  typedef logic [3:0] source_t;

  function automatic logic [15:0] add16(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // one-hot round robin, the turn held as a mask of the sources at or above it
  typedef struct packed {
    logic [SOURCES-1:0] pick;
    logic [SOURCES-1:0] turn;
  } arbiter_t;

  // The pick and the next mask are ORs of the request bits below and above
  // each source, so no source number is decoded or incremented in the loop.
  function automatic arbiter_t arbitrate(input logic [SOURCES-1:0] request, input logic [SOURCES-1:0] turn);
    logic [SOURCES-1:0] upper;
    logic [SOURCES-1:0] pick;
    logic [SOURCES-1:0] next_turn;
    arbiter_t           result;
    upper = request & turn;
    for (int i = 0; i < SOURCES; i++) begin
      logic [SOURCES-1:0] below;
      logic [SOURCES-1:0] from;
      below          = SOURCES'((1 << i) - 1);
      from           = ~below & ~(SOURCES'(1) << (SOURCES - 1));
      pick[i]      = (upper[i] && !(|(upper & below)))
                     || (request[i] && !turn[i] && !(|upper) && !(|(request & below)));
      next_turn[i] = |(upper & below)
                     || (!(|(upper & from))
                         && (upper[SOURCES-1] || |(request & below)
                             || (!(|(request & from)) && (request[SOURCES-1] || turn[i]))));
    end
    result.pick = pick;
    result.turn = next_turn;
    return result;
  endfunction

  function automatic source_t source_of(input logic [SOURCES-1:0] select);
    source_t source;
    source = '0;
    for (int s = 0; s < SOURCES; s++) source = source | (select[s] ? source_t'(s) : '0);
    return source;
  endfunction

  // ===========================================================================
  // Frames in flight, four lanes by the frame number's low bits
  // ===========================================================================

  // The release frame R is the oldest frame without its marker, and open_count
  // counts the frames from R to the last one started. A frame is held, and
  // takes its lane, only when it starts within R to R+3. Once open_count passes
  // LAG_LIMIT, R gets its marker without waiting for its sources, so a frame's
  // table entry in sys is still its own when the marker reaches it.
  localparam int LAG_LIMIT = 12;

  logic [3:0]  lane_valid;
  logic [3:0]  lane_ended;
  logic [1:0]  start_lane;
  logic        start_held;
  logic        start_ended;
  logic [1:0]  release_lane;
  logic [31:0] release_number;
  logic [11:0] release_frame;
  logic [31:0] open_count;
  logic        release_pending;
  logic        release_held;
  logic        release_closed;
  logic        window_room;
  logic        count_two;
  logic        marker_done;
  logic        lag_limit;

  // flags, lost row and list bits of the lanes, in distributed RAM
  // A lane is read only after its frame has ended, so the memory needs no reset.
  (* ram_style = "distributed" *)
  logic [15:0] lane_end_memory [4];

  // A dropped frame brings no pixel, so its list bit is 0 rather than the
  // walk's state at a frame_end one cycle after its frame_start.
  always_ff @(posedge clk)
    if (frame_end_q && start_held)
      lane_end_memory[start_lane] <= {list_open_q && !frame_flags_q[FLAG_DROPPED], list_half_q,
                                      frame_flags_q, first_lost_row_q};

  assign release_lane    = release_number[1:0];
  assign release_frame   = release_number[11:0];
  assign release_held    = lane_valid[release_lane];

  // A frame that is not held has ended once a later frame has started.
  assign release_closed  = release_held ? lane_ended[release_lane]
                                        : count_two || start_ended;

  // The block after the release frame's is kept beside it, so a word is placed
  // in the window by two equalities instead of a subtraction. The held lanes
  // at or above R's lane (take_same) and below it (take_next) are registered
  // from their next values, so the test of a word adds no compare of lanes.
  logic [9:0] release_block_next;
  logic [3:0] take_same;
  logic [3:0] take_next;

  always_ff @(posedge clk)
    if (reset) begin
      lane_valid         <= '0;
      lane_ended         <= '0;
      take_same          <= '0;
      take_next          <= '0;
      start_lane         <= '0;
      start_held         <= 1'b0;
      start_ended        <= 1'b0;
      release_number     <= '0;
      release_block_next <= 10'd1;
      open_count         <= '0;
      release_pending    <= 1'b0;
      window_room        <= 1'b1;
      count_two          <= 1'b0;
      lag_limit          <= 1'b0;
    end else begin
      logic [3:0] valid_next;
      logic [1:0] lane_next;
      logic       count_large;
      logic [4:0] small_next;
      valid_next = lane_valid;
      lane_next  = release_lane;

      // The flags of the next count are taken from its low bits, so the 32-bit
      // adder and compares stay off the release and lane paths. A count of 16
      // or more is at least 15 after the step.
      count_large = open_count[31:4] != 0;
      small_next  = 5'(open_count[3:0]) + 5'(frame_start_q) - 5'(marker_done);

      open_count      <= open_count + 32'(frame_start_q) - 32'(marker_done);
      release_pending <= count_large || small_next != 0;
      window_room     <= !count_large && small_next < 5'd4;
      count_two       <= count_large || small_next >= 5'd2;
      lag_limit       <= count_large || small_next > 5'(LAG_LIMIT);
      if (marker_done) begin
        valid_next[release_lane] = 1'b0;
        lane_next                = release_lane + 2'd1;
        lane_ended[release_lane] <= 1'b0;
        release_number           <= release_number + 32'd1;
        if (release_lane == 2'd3) release_block_next <= release_block_next + 10'd1;
      end

      // The first frame after an idle sort sets the release frame. No lane is
      // written for a frame that is not held, so the lanes of R to R+3 stay.
      if (frame_start_q) begin
        start_lane  <= frame_number_q[1:0];
        start_held  <= window_room;
        start_ended <= 1'b0;
        if (!release_pending) begin
          lane_next           = frame_number_q[1:0];
          release_number     <= frame_number_q;
          release_block_next <= frame_number_q[11:2] + 10'd1;
        end
        if (window_room) begin
          valid_next[frame_number_q[1:0]] = 1'b1;
          lane_ended[frame_number_q[1:0]] <= 1'b0;
        end
      end
      if (frame_end_q) begin
        start_ended <= 1'b1;
        if (start_held) lane_ended[start_lane] <= 1'b1;
      end

      lane_valid <= valid_next;
      for (int l = 0; l < 4; l++) begin
        take_same[l] <= valid_next[l] && 2'(l) >= lane_next;
        take_next[l] <= valid_next[l] && 2'(l) < lane_next;
      end
    end

  // ===========================================================================
  // Staging, one record per source and one token per source and lane
  // ===========================================================================

  // A source's records must arrive at least RECORD_SPACING cycles apart. The
  // round robin frees a stage within nine grants, and an arrival in the grant
  // cycle refills it, so one record per source is enough at that spacing.
  localparam int RECORD_SPACING = SOURCES + 1;

  // staged record {x, y, intensity, k, frame}
  typedef struct packed {
    logic [11:0] x;
    logic [11:0] y;
    logic [11:0] intensity;
    logic [2:0]  k;
    logic [11:0] frame;
  } entry_t;

  entry_t             stage_data [SOURCES];
  logic [SOURCES-1:0] stage_full;
  logic [SOURCES-1:0] stage_open;
  logic [3:0]         token_pending [SOURCES];
  logic [SOURCES-1:0] token_request;
  logic [1:0]         token_read_lane [SOURCES];
  logic [SOURCES-1:0] token_write;
  logic [SOURCES-1:0] arrival_record;
  logic [SOURCES-1:0] arrival_token;
  logic [SOURCES-1:0] stage_drop;

  // The spacing is an assumption on the sources, so a simulation that sets
  // SPACING_CHECK stops on any record that arrives closer. Synthesis skips it.
`ifndef SYNTHESIS
  if (SPACING_CHECK) begin : g_spacing_check
    logic [4:0] since_record [SOURCES];

    always @(posedge clk)
      for (int s = 0; s < SOURCES; s++)
        if (reset) begin
          since_record[s] <= 5'(RECORD_SPACING);
        end else if (arrival_record[s]) begin
          if (since_record[s] < 5'(RECORD_SPACING))
            $error("event_sort: source %0d records %0d cycles apart, at least %0d needed",
                   s, since_record[s], RECORD_SPACING);
          since_record[s] <= 5'd1;
        end else if (since_record[s] < 5'(RECORD_SPACING)) begin
          since_record[s] <= since_record[s] + 5'd1;
        end
  end
`endif

  // grant, decided from registers and carried out on the next cycle
  logic               token_free;
  logic [SOURCES-1:0] grant_select;
  logic [SOURCES-1:0] grant_stage;
  logic [SOURCES-1:0] grant_token;
  logic [SOURCES-1:0] grant_turn;

  // A word behind the release frame, more than three frames ahead of it, or of
  // a frame that is not held, has no lane.
  logic [SOURCES-1:0] arrival_near;
  entry_t             arrival_entry [SOURCES];

  always_comb
    for (int s = 0; s < SOURCES; s++) begin
      logic [11:0] frame;
      frame             = source_data_q[64*s + RECORD_FRAME_LSB +: 12];
      arrival_token[s]  = source_valid_q[s] && source_data_q[64*s + RECORD_INTENSITY_LSB +: 12] == 12'd0;
      arrival_record[s] = source_valid_q[s] && !arrival_token[s];
      arrival_near[s]   = (frame[11:2] == release_frame[11:2] && take_same[frame[1:0]])
                          || (frame[11:2] == release_block_next && take_next[frame[1:0]]);
      arrival_entry[s]  = {source_data_q[64*s + 28 +: 36], source_data_q[64*s +: 3], frame};
      stage_open[s]     = !stage_full[s] || grant_stage[s];
      stage_drop[s]     = !reset && arrival_record[s] && (!stage_open[s] || !arrival_near[s]);
    end

  always_ff @(posedge clk)
    if (reset) begin
      stage_full <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        // An open stage takes every cycle's word, so its enable does not wait
        // for the frame test; only the full flag records that it holds one.
        if (grant_stage[s]) stage_full[s] <= 1'b0;
        if (stage_open[s]) stage_data[s] <= arrival_entry[s];
        if (arrival_record[s] && arrival_near[s] && stage_open[s]) stage_full[s] <= 1'b1;
      end
    end

  // token words {label, ring, work, oversized}, and the seam source's fragment
  // count above them, in a distributed RAM per source indexed by the lane
  // Every token is written unless its lane's word is pending or about to be,
  // and only a token of a held frame sets the pending bit, a cycle later. The
  // frame test is thereby kept off the RAM's write enables. A word written for
  // a token that is dropped lies in a lane with no pending token.
  assign token_write = arrival_token & arrival_near;

  logic [SOURCES-1:0] token_store;
  logic [3:0]         token_set [SOURCES];

  always_comb
    for (int s = 0; s < SOURCES; s++) begin
      logic [3:0] busy;
      busy           = token_pending[s] | token_set[s];
      token_store[s] = arrival_token[s] && !busy[source_data_q[64*s + RECORD_FRAME_LSB +: 2]];
    end

  logic [55:0] token_stored [SOURCES];

  for (genvar s = 0; s < SOURCES; s++) begin : g_token
    localparam int WIDTH = s == SOURCES - 1 ? 56 : 40;

    (* ram_style = "distributed" *)
    logic [WIDTH-1:0] token_memory [4];
    logic [WIDTH-1:0] token_arrival;

    assign token_arrival = WIDTH'({seam_fragment_overflows_q, source_data_q[64*s + 40 +: 24],
                                   source_data_q[64*s +: 16]});

    always_ff @(posedge clk)
      if (token_store[s])
        token_memory[source_data_q[64*s + RECORD_FRAME_LSB +: 2]] <= token_arrival;

    assign token_stored[s] = 56'(token_memory[token_read_lane[s]]);
  end

  // No reset is needed, because the pending bits are masked by lane_valid,
  // which is clear until a frame starts.
  always_ff @(posedge clk)
    for (int s = 0; s < SOURCES; s++)
      token_set[s] <= !token_write[s] ? 4'd0 : 4'd1 << source_data_q[64*s + RECORD_FRAME_LSB +: 2];

  // Pending bits per source and lane, with their OR and the lane to be read
  // kept as registers beside them. A grant reads the lane that is named in
  // the cycle after it and clears that bit. A source never has two tokens of
  // one frame, so a bit is never set and cleared in one cycle. A bit whose
  // lane has lost its frame is cleared, because a marker written at the lag
  // limit leaves the tokens of its frame that were not yet counted.
  always_ff @(posedge clk)
    if (reset) begin
      token_request <= '0;
      for (int s = 0; s < SOURCES; s++) begin
        token_pending[s]   <= '0;
        token_read_lane[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        logic [3:0] pending;
        pending = token_pending[s];
        if (grant_token[s]) pending[token_read_lane[s]] = 1'b0;
        pending = (pending | token_set[s]) & lane_valid;
        token_pending[s]   <= pending;
        token_request[s]   <= |pending;
        token_read_lane[s] <= pending[0] ? 2'd0 : pending[1] ? 2'd1 : pending[2] ? 2'd2 : 2'd3;
      end
    end

  // A source granted in the last cycle still shows its stage full, so it is
  // never granted again at once. grant_select marks the granted source, split
  // into grant_stage for a record and grant_token for a token. The grant is
  // worked out with and without the pending tokens, and token_free, which
  // follows a token grant by one cycle, picks one of the two at the end.
  always_ff @(posedge clk)
    if (reset) begin
      grant_select <= '0;
      grant_stage  <= '0;
      grant_token  <= '0;
      grant_turn   <= '1;
    end else begin
      arbiter_t with_tokens;
      arbiter_t records_only;
      with_tokens  = arbitrate((stage_full | token_request) & ~grant_select, grant_turn);
      records_only = arbitrate(stage_full & ~grant_select, grant_turn);
      if (token_free) begin
        grant_select <= with_tokens.pick;
        grant_stage  <= with_tokens.pick & stage_full;
        grant_token  <= with_tokens.pick & ~stage_full;
        grant_turn   <= with_tokens.turn;
      end else begin
        grant_select <= records_only.pick;
        grant_stage  <= records_only.pick;
        grant_token  <= '0;
        grant_turn   <= records_only.turn;
      end
    end

  // ===========================================================================
  // Record buffer, one region per source
  // ===========================================================================

  entry_t        buffer_memory [SOURCES * REGION];
  logic          buffer_write;
  logic [9:0]    buffer_write_address;
  entry_t        buffer_write_data;
  logic [9:0]    buffer_read_address;
  entry_t        buffer_read_data;
  entry_t        buffer_q;

  always_ff @(posedge clk)
    if (buffer_write) buffer_memory[buffer_write_address] <= buffer_write_data;

  always_ff @(posedge clk) begin
    buffer_read_data <= buffer_memory[buffer_read_address];
    buffer_q         <= buffer_read_data;
  end

  region_index_t write_pointer [SOURCES];
  region_index_t read_pointer [SOURCES];
  region_index_t write_pointer_last [SOURCES];
  region_index_t read_pointer_last [SOURCES];
  logic [SOURCES-1:0] region_full;
  logic [SOURCES-1:0] occupied;

  entry_t             grant_record;
  region_index_t      grant_pointer;
  logic [SOURCES-1:0] push;
  logic [SOURCES-1:0] pop;
  logic               region_drop;
  logic               read_pop;
  logic [SOURCES-1:0] read_select;

  // one-hot select of the granted stage, an AND-OR instead of a 9-way mux
  always_comb begin
    grant_record  = '0;
    grant_pointer = '0;
    for (int s = 0; s < SOURCES; s++) begin
      grant_record  = grant_record | (grant_stage[s] ? stage_data[s] : '0);
      grant_pointer = grant_pointer | (grant_stage[s] ? write_pointer[s] : '0);
    end
  end

  // push and pop per region, each from its own grant or release bit
  always_comb
    for (int s = 0; s < SOURCES; s++) begin
      push[s] = grant_stage[s] && !region_full[s];
      pop[s]  = read_pop && read_select[s];
    end

  assign region_drop = |(grant_stage & region_full);

  assign buffer_write         = |push;
  assign buffer_write_address = {source_of(grant_stage), grant_pointer};
  assign buffer_write_data    = grant_record;

  // Each pointer keeps its value before the last step, which is the pointer
  // minus one, so the flags need an equality and no adder. Every region steps
  // its own pointers, so no pointer passes through a source select.
  always_ff @(posedge clk)
    if (reset) begin
      region_full <= '0;
      occupied    <= '0;
      for (int s = 0; s < SOURCES; s++) begin
        write_pointer[s]      <= '0;
        read_pointer[s]       <= '0;
        write_pointer_last[s] <= '1;
        read_pointer_last[s]  <= '1;
      end
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if (push[s]) begin
          write_pointer[s]      <= write_pointer[s] + 1'b1;
          write_pointer_last[s] <= write_pointer[s];
        end
        if (pop[s]) begin
          read_pointer[s]      <= read_pointer[s] + 1'b1;
          read_pointer_last[s] <= read_pointer[s];
        end
        // flags from the pointers, which meet when a push fills or a pop empties
        if (push[s] && !pop[s]) begin
          region_full[s] <= write_pointer[s] == read_pointer_last[s];
          occupied[s]    <= 1'b1;
        end else if (pop[s] && !push[s]) begin
          region_full[s] <= 1'b0;
          occupied[s]    <= read_pointer[s] != write_pointer_last[s];
        end
      end
    end

  // ===========================================================================
  // Token counts per lane
  // ===========================================================================

  typedef enum logic [2:0] {
    RELEASE_IDLE,
    RELEASE_READ,
    RELEASE_WAIT,
    RELEASE_CHECK,
    RELEASE_DROP,
    RELEASE_MARKER,
    RELEASE_SETTLE
  } release_state_t;

  release_state_t     release_state;
  logic [3:0]         marker_word;

  logic [SOURCES-1:0] token_seen [4];
  logic [15:0] lane_sort [4];

  // token {label[11:0], ring[11:0], work[7:0], oversized[7:0], frame lane}
  // One granted token is held until its three count words are written, and
  // no other token is granted meanwhile.
  logic [41:0] token;
  logic [1:0]  token_lane;
  logic        token_full;
  source_t     token_source;
  logic [15:0] token_fragment_count;
  logic [55:0] token_granted;
  logic [1:0]  token_granted_lane;

  // one-hot select of the granted source's word and lane
  always_comb begin
    token_granted      = '0;
    token_granted_lane = '0;
    for (int s = 0; s < SOURCES; s++) begin
      token_granted      = token_granted | (grant_token[s] ? token_stored[s] : '0);
      token_granted_lane = token_granted_lane | (grant_token[s] ? token_read_lane[s] : '0);
    end
  end

  assign token_free = !token_full && !(|grant_token);

  // count words per lane {label, ring}, {work, fragment}, {0, oversized}
  // The words are read and written back one at a time through a block RAM.
  // The marker reads the same RAM, and an update never starts while a marker
  // is due or running, so the two never share the read port.
  (* ram_style = "block" *)
  logic [31:0] count_memory [16];
  logic [3:0]  count_read_address;
  logic [31:0] count_read_data;
  logic [31:0] count_q;
  logic        count_write;
  logic [3:0]  count_write_address;
  logic [31:0] count_write_data;
  logic        count_running;
  logic        count_reading;
  logic [1:0]  count_field;
  logic [1:0]  count_valid;
  logic [1:0]  count_field_delay [2];
  logic        count_go;
  logic        count_last;
  logic        marker_start;
  logic [3:0]  lane_fresh;
  logic [15:0] count_high;
  logic [15:0] count_low;
  logic [15:0] token_high;
  logic [15:0] token_low;
  logic [1:0]  marker_field;

  always_ff @(posedge clk)
    if (reset) begin
      token_full           <= 1'b0;
      token                <= '0;
      token_source         <= '0;
      token_fragment_count <= '0;
    end else begin
      // A grant finds no token when the lane's pending bit was cleared in
      // the cycle before it.
      if (|(grant_token & token_request)) begin
        token                <= {token_granted[39:0], token_granted_lane};
        token_full           <= 1'b1;
        token_source         <= source_of(grant_token);
        token_fragment_count <= token_granted[55:40];
      end else if (count_last) begin
        token_full <= 1'b0;
      end
    end

  assign token_lane = token[1:0];

  // update sequence, three reads then three writes two cycles behind
  assign count_go   = token_full && !count_running && release_state != RELEASE_MARKER && !marker_start;
  assign count_last = count_valid[1] && count_field_delay[1] == 2'd2;

  always_ff @(posedge clk)
    if (reset) begin
      count_running <= 1'b0;
      count_reading <= 1'b0;
      count_field   <= '0;
      count_valid   <= '0;
    end else begin
      if (count_go) begin
        count_running <= 1'b1;
        count_reading <= 1'b1;
        count_field   <= '0;
      end else begin
        if (count_reading) count_field <= count_field + 2'd1;
        if (count_reading && count_field == 2'd2) count_reading <= 1'b0;
        if (count_last) count_running <= 1'b0;
      end
      count_valid <= {count_valid[0], count_reading};
    end

  always_ff @(posedge clk) begin
    count_field_delay[0] <= count_field;
    count_field_delay[1] <= count_field_delay[0];
  end

  // marker words 4, 5 and 7 take the fields 0, 1 and 2 read two words earlier
  always_comb
    case (marker_word)
      4'd2:    marker_field = 2'd0;
      4'd3:    marker_field = 2'd1;
      default: marker_field = 2'd2;
    endcase

  assign count_read_address = release_state == RELEASE_MARKER ? {release_lane, marker_field}
                                                              : {token_lane, count_field};

  always_ff @(posedge clk) begin
    count_read_data <= count_memory[count_read_address];
    count_q         <= count_read_data;
  end

  // A lane cleared by its marker is only flagged fresh, and its first token
  // then adds to zero, so no clear is written to the RAM.
  assign count_high = lane_fresh[token_lane] ? 16'd0 : count_q[31:16];
  assign count_low  = lane_fresh[token_lane] ? 16'd0 : count_q[15:0];

  always_comb
    case (count_field_delay[1])
      2'd0:    {token_high, token_low} = {16'(token[41:30]), 16'(token[29:18])};
      2'd1:    {token_high, token_low} = {16'(token[17:10]), token_fragment_count};
      default: {token_high, token_low} = {16'd0, 16'(token[9:2])};
    endcase

  assign count_write         = count_valid[1];
  assign count_write_address = {token_lane, count_field_delay[1]};
  assign count_write_data    = {add16(count_high, token_high), add16(count_low, token_low)};

  always_ff @(posedge clk)
    if (count_write) count_memory[count_write_address] <= count_write_data;

  // record drops are registered with their lanes, then counted
  logic [SOURCES-1:0] drop_q;
  logic [1:0]         drop_lane_q [SOURCES];
  logic               region_drop_q;
  logic [1:0]         region_drop_lane_q;
  logic               release_stale;
  logic               stale_drop_q;

  always_ff @(posedge clk) begin
    drop_q             <= stage_drop;
    region_drop_q      <= region_drop;
    stale_drop_q       <= release_stale;
    region_drop_lane_q <= lane_valid[grant_record.frame[1:0]] ? grant_record.frame[1:0] : release_lane;
    for (int s = 0; s < SOURCES; s++)
      drop_lane_q[s] <= arrival_near[s] ? source_data_q[64*s + RECORD_FRAME_LSB +: 2] : release_lane;
  end

  // drops per lane, summed into a register before the saturating count
  logic [3:0] lane_drops [4];

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++) begin
      logic [3:0] drops;
      drops = 4'(region_drop_q && region_drop_lane_q == 2'(l)) + 4'(stale_drop_q && release_lane == 2'(l));
      for (int s = 0; s < SOURCES; s++) drops = drops + 4'(drop_q[s] && drop_lane_q[s] == 2'(l));
      lane_drops[l] <= reset ? 4'd0 : drops;
    end

  // The lane's drop count restarts as word 6 leaves, so a drop that comes
  // after it is reported by the next frame of that lane and never lost.
  logic sort_sent;

  assign sort_sent = release_state == RELEASE_MARKER && marker_word == 4'd6;

  always_ff @(posedge clk)
    if (reset) begin
      lane_fresh <= '1;
      for (int l = 0; l < 4; l++) begin
        token_seen[l] <= '0;
        lane_sort[l]  <= '0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (marker_done && release_lane == 2'(l)) begin
          token_seen[l] <= '0;
          lane_fresh[l] <= 1'b1;
        end
        if (sort_sent && release_lane == 2'(l)) lane_sort[l] <= 16'(lane_drops[l]);
        else lane_sort[l] <= add16(lane_sort[l], 16'(lane_drops[l]));
        if (count_last && token_lane == 2'(l)) begin
          token_seen[l][token_source] <= 1'b1;
          lane_fresh[l]               <= 1'b0;
        end
      end
    end

  // ===========================================================================
  // Release in frame order and the marker
  // ===========================================================================

  logic [SOURCES-1:0] blocked;
  logic               all_done;
  logic [SOURCES-1:0] release_turn;
  arbiter_t           release_pick;
  region_index_t      read_pointer_selected;
  logic [25:0]        electrons;
  logic [15:0]        multiple_blobs;
  logic [15:0]        fifo_overflows;
  logic [FIFO_DEPTH_BITS:0] fifo_free;
  logic               record_room;
  logic               marker_room;
  logic               release_ready;
  logic               release_due;
  logic               release_early;

  assign fifo_free   = (FIFO_DEPTH_BITS+1)'(FIFO_DEPTH) - fifo_write_level;
  assign record_room = fifo_write_ready && fifo_free >= (FIFO_DEPTH_BITS+1)'(MARKER_WORDS + 1);
  assign marker_room = fifo_write_ready && fifo_free >= (FIFO_DEPTH_BITS+1)'(MARKER_WORDS);

  // Occupancy follows the next counts. all_done may lag by a cycle, which only
  // delays a marker, and a settle cycle after each marker lets it follow the lane.
  always_ff @(posedge clk)
    if (reset) begin
      all_done <= 1'b0;
    end else begin
      logic [SOURCES-1:0] done;
      for (int s = 0; s < SOURCES; s++) begin
        done[s] = token_seen[release_lane][s] && (!occupied[s] || blocked[s]);
      end
      all_done <= &done && release_state != RELEASE_MARKER;
    end

  assign release_pick        = arbitrate(occupied & ~blocked, release_turn);
  assign release_ready       = release_closed && (all_done || !release_held);
  assign release_due         = release_pending && (release_ready || lag_limit);
  assign marker_start        = release_state == RELEASE_IDLE && release_due && marker_room && !count_running;
  assign buffer_read_address = {source_of(read_select), read_pointer_selected};

  always_comb begin
    read_pointer_selected = '0;
    for (int s = 0; s < SOURCES; s++)
      read_pointer_selected = read_pointer_selected | (read_select[s] ? read_pointer[s] : '0);
  end

  // marker words {index, payload[35:16], 12'b0, frame, payload[15:0]}
  // A frame that is not held shows its number, its sort drops and word 6 bit 2,
  // since its lane memory and counts belong to another frame.
  logic [35:0] payload;
  logic [31:0] marker_counts;
  logic [15:0] marker_end;

  assign marker_counts = release_held && !lane_fresh[release_lane] ? count_q : '0;
  assign marker_end    = release_held ? lane_end_memory[release_lane] : '0;

  always_comb begin
    payload = '0;
    case (marker_word)
      4'd0: payload = {release_number, marker_end[13:10]};
      4'd3: payload = {marker_end[9:0], electrons};
      4'd4: payload = {marker_counts, 4'd0};
      4'd5: payload = {marker_counts, 4'd0};
      4'd6: payload = {lane_sort[release_lane], fifo_overflows, release_early, !release_held, marker_end[15:14]};
      4'd7: payload = {multiple_blobs, marker_counts[15:0], 4'd0};
      default: payload = '0;
    endcase
  end

  // A head record of a frame that is no longer held has been left behind by
  // a marker written at the lag limit. It is dropped and counted one cycle
  // later, so the frame test stays off the region pointers.
  logic release_match;
  logic release_record;
  logic release_drop;
  logic head_held;

  assign head_held      = (buffer_q.frame[11:2] == release_frame[11:2] && take_same[buffer_q.frame[1:0]])
                          || (buffer_q.frame[11:2] == release_block_next && take_next[buffer_q.frame[1:0]]);
  assign release_match  = release_state == RELEASE_CHECK && buffer_q.frame == release_frame;
  assign release_stale  = release_state == RELEASE_DROP;
  assign release_record = release_match && record_room;
  assign release_drop   = release_match && !record_room;
  assign read_pop       = release_match || release_stale;

  assign fifo_write_valid = release_record || release_state == RELEASE_MARKER;
  assign fifo_write_data  = release_state == RELEASE_MARKER
                            ? {marker_word, payload[35:16], 12'd0, release_frame, payload[15:0]}
                            : {buffer_q.x, buffer_q.y, buffer_q.intensity, release_frame, 13'd0, buffer_q.k};
  assign marker_done      = release_state == RELEASE_MARKER && marker_word == 4'(MARKER_WORDS - 1);

  always_ff @(posedge clk)
    if (reset) begin
      release_state  <= RELEASE_IDLE;
      release_early  <= 1'b0;
      blocked        <= '0;
      release_turn   <= '1;
      read_select    <= SOURCES'(1);
      marker_word    <= '0;
      electrons      <= '0;
      multiple_blobs <= '0;
      fifo_overflows <= '0;
      sorted_frames  <= '0;
    end else begin
      case (release_state)
        // all_done and occupied are a cycle old, so a source released in the
        // last cycle is seen again only after they have settled
        RELEASE_IDLE:
          if (release_pending) begin
            if (release_due) begin
              if (marker_start) begin
                marker_word   <= '0;
                release_early <= !release_ready;
                release_state <= RELEASE_MARKER;
              end
            end else if (release_held && |release_pick.pick) begin
              read_select   <= release_pick.pick;
              release_turn  <= release_pick.turn;
              release_state <= RELEASE_READ;
            end
          end

        RELEASE_READ:
          release_state <= RELEASE_WAIT;

        RELEASE_WAIT:
          release_state <= RELEASE_CHECK;

        RELEASE_CHECK: begin
          if (!release_match && head_held) blocked <= blocked | read_select;
          if (release_record) begin
            electrons      <= electrons + 26'(buffer_q.k) < electrons ? '1 : electrons + 26'(buffer_q.k);
            multiple_blobs <= add16(multiple_blobs, 16'(buffer_q.k > 3'd1));
          end
          if (release_drop) fifo_overflows <= add16(fifo_overflows, 16'd1);
          release_state <= release_state_t'(!release_match && !head_held ? RELEASE_DROP : RELEASE_IDLE);
        end

        RELEASE_DROP:
          release_state <= RELEASE_IDLE;

        RELEASE_MARKER: begin
          marker_word <= marker_word + 4'd1;
          if (marker_done) begin
            blocked        <= '0;
            electrons      <= '0;
            multiple_blobs <= '0;
            fifo_overflows <= '0;
            sorted_frames  <= sorted_frames + 32'd1;
            release_state  <= RELEASE_SETTLE;
          end
        end

        RELEASE_SETTLE:
          release_state <= RELEASE_IDLE;

        default:
          release_state <= RELEASE_IDLE;
      endcase
    end

endmodule
