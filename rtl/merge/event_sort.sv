// =============================================================================
// event_sort.sv : frame-ordered record release and frame markers
// =============================================================================

module event_sort
  import readout_pkg::*;
#(
  parameter int FIFO_DEPTH_BITS = 5
) (
  input  logic                     clk,
  input  logic                     reset,

  // stripe bus
  input  logic                     frame_start,
  input  logic [31:0]              frame_number,
  input  logic                     frame_end,
  input  logic [3:0]               frame_flags,
  input  logic [9:0]               first_lost_row,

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

  localparam int SOURCES     = 9;
  localparam int REGION      = 56;
  localparam int FIFO_DEPTH  = 1 << FIFO_DEPTH_BITS;

  typedef logic [5:0] region_index_t;

  // saturating additions of the marker counters
  function automatic logic [15:0] add16(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [8:0] region_base(input logic [3:0] source);
    return 9'(REGION * int'(source));
  endfunction

  // ===========================================================================
  // Frames in flight, four lanes by the frame number's low bits
  // ===========================================================================

  logic [31:0] lane_number [4];
  logic [3:0]  lane_valid;
  logic [3:0]  lane_ended;
  logic [3:0]  lane_flags [4];
  logic [9:0]  lane_lost_row [4];
  logic [1:0]  start_lane;
  logic [1:0]  release_lane;
  logic        release_valid;
  logic [11:0] release_frame;
  logic        marker_done;

  assign release_frame = lane_number[release_lane][11:0];

  always_ff @(posedge clk)
    if (reset) begin
      lane_valid    <= '0;
      lane_ended    <= '0;
      start_lane    <= '0;
      release_lane  <= '0;
      release_valid <= 1'b0;
      for (int l = 0; l < 4; l++) begin
        lane_number[l]   <= '0;
        lane_flags[l]    <= '0;
        lane_lost_row[l] <= '0;
      end
    end else begin
      if (marker_done) begin
        lane_valid[release_lane] <= 1'b0;
        lane_ended[release_lane] <= 1'b0;
        release_lane             <= release_lane + 2'd1;
      end
      if (frame_start) begin
        lane_number[frame_number[1:0]] <= frame_number;
        lane_valid[frame_number[1:0]]   <= 1'b1;
        lane_ended[frame_number[1:0]]   <= 1'b0;
        start_lane                      <= frame_number[1:0];
        if (!release_valid) begin
          release_lane  <= frame_number[1:0];
          release_valid <= 1'b1;
        end
      end
      if (frame_end) begin
        lane_ended[start_lane]    <= 1'b1;
        lane_flags[start_lane]    <= frame_flags;
        lane_lost_row[start_lane] <= first_lost_row;
      end
    end

  // ===========================================================================
  // Staging, two records and one token per source
  // ===========================================================================

  logic [63:0]  stage_data [SOURCES][2];
  logic [1:0]   stage_full [SOURCES];
  logic [SOURCES-1:0] stage_write_index;
  logic [SOURCES-1:0] stage_read_index;
  logic [SOURCES-1:0] token_pending;
  logic [63:0]  token_data [SOURCES];
  logic [15:0]  token_fragments;
  logic [SOURCES-1:0] stage_drop;
  logic [1:0]   stage_drop_lane [SOURCES];

  // arbiter grant, one record or token a cycle
  logic         grant_valid;
  logic [3:0]   grant_source;
  logic         grant_token;

  always_ff @(posedge clk)
    if (reset) begin
      stage_write_index <= '0;
      stage_read_index  <= '0;
      token_pending     <= '0;
      token_fragments   <= '0;
      for (int s = 0; s < SOURCES; s++) stage_full[s] <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        logic [63:0] word;
        logic        taken;
        word  = source_data[64*s +: 64];
        taken = grant_valid && !grant_token && grant_source == 4'(s);
        if (taken) begin
          stage_full[s][stage_read_index[s]] <= 1'b0;
          stage_read_index[s] <= !stage_read_index[s];
        end
        if (source_valid[s] && word[RECORD_INTENSITY_MSB:RECORD_INTENSITY_LSB] != 0
            && !stage_full[s][stage_write_index[s]]) begin
          stage_data[s][stage_write_index[s]] <= word;
          stage_full[s][stage_write_index[s]] <= 1'b1;
          stage_write_index[s] <= !stage_write_index[s];
        end
        if (grant_valid && grant_token && grant_source == 4'(s)) token_pending[s] <= 1'b0;
        if (source_valid[s] && word[RECORD_INTENSITY_MSB:RECORD_INTENSITY_LSB] == 0) begin
          token_pending[s] <= 1'b1;
          token_data[s]    <= word;
          if (s == SOURCES - 1) token_fragments <= seam_fragment_overflows;
        end
      end
    end

  always_comb
    for (int s = 0; s < SOURCES; s++) begin
      stage_drop[s]      = !reset && source_valid[s]
                           && source_data[64*s + RECORD_INTENSITY_LSB +: 12] != 0
                           && stage_full[s][stage_write_index[s]];
      stage_drop_lane[s] = source_data[64*s + RECORD_FRAME_LSB +: 2];
    end

  // round robin over sources with a staged record, or a token behind an empty stage
  logic [3:0] grant_turn;

  always_comb begin
    logic [SOURCES-1:0] want;
    logic [SOURCES-1:0] want_token;
    for (int s = 0; s < SOURCES; s++) begin
      want_token[s] = token_pending[s] && stage_full[s] == 2'b00;
      want[s]       = stage_full[s] != 2'b00 || want_token[s];
    end
    grant_valid  = 1'b0;
    grant_source = '0;
    grant_token  = 1'b0;
    for (int step = SOURCES - 1; step >= 0; step--) begin
      logic [3:0] s;
      s = 4'((int'(grant_turn) + step) % SOURCES);
      if (want[s]) begin
        grant_valid  = 1'b1;
        grant_source = 4'(s);
        grant_token  = want_token[s];
      end
    end
  end

  always_ff @(posedge clk)
    if (reset)
      grant_turn <= '0;
    else if (grant_valid)
      grant_turn <= grant_source == 4'(SOURCES - 1) ? 4'd0 : grant_source + 4'd1;

  // ===========================================================================
  // Record buffer, one region per source
  // ===========================================================================

  logic [63:0]   buffer_memory [512];
  logic          buffer_write;
  logic [8:0]    buffer_write_address;
  logic [63:0]   buffer_write_data;
  logic [8:0]    buffer_read_address;
  logic [63:0]   buffer_read_data;
  logic [63:0]   buffer_q;

  always_ff @(posedge clk)
    if (buffer_write) buffer_memory[buffer_write_address] <= buffer_write_data;

  always_ff @(posedge clk) begin
    buffer_read_data <= buffer_memory[buffer_read_address];
    buffer_q         <= buffer_read_data;
  end

  region_index_t write_pointer [SOURCES];
  region_index_t read_pointer [SOURCES];
  region_index_t region_count [SOURCES];

  logic [63:0]   grant_record;
  logic [11:0]   grant_distance;
  logic          region_accept;
  logic          region_drop;
  logic          read_pop;
  logic [3:0]    read_source;

  assign grant_record   = stage_data[grant_source][stage_read_index[grant_source]];
  assign grant_distance = grant_record[RECORD_FRAME_MSB:RECORD_FRAME_LSB] - release_frame;

  // records more than three frames ahead, or behind, have no lane
  assign region_accept = grant_valid && !grant_token && release_valid && grant_distance < 12'd4
                         && region_count[grant_source] != region_index_t'(REGION);
  assign region_drop   = grant_valid && !grant_token && !region_accept;

  assign buffer_write         = region_accept;
  assign buffer_write_address = region_base(grant_source) + 9'(write_pointer[grant_source]);
  assign buffer_write_data    = grant_record;

  always_ff @(posedge clk)
    if (reset) begin
      for (int s = 0; s < SOURCES; s++) begin
        write_pointer[s] <= '0;
        read_pointer[s]  <= '0;
        region_count[s]  <= '0;
      end
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        logic push;
        logic pop;
        push = region_accept && grant_source == 4'(s);
        pop  = read_pop && read_source == 4'(s);
        if (push) write_pointer[s] <= write_pointer[s] == region_index_t'(REGION - 1) ? '0 : write_pointer[s] + 1'b1;
        if (pop)  read_pointer[s]  <= read_pointer[s] == region_index_t'(REGION - 1) ? '0 : read_pointer[s] + 1'b1;
        region_count[s] <= region_count[s] + region_index_t'(push) - region_index_t'(pop);
      end
    end

  // ===========================================================================
  // Token counts per lane
  // ===========================================================================

  logic [SOURCES-1:0] token_seen [4];
  logic [15:0] lane_label [4];
  logic [15:0] lane_ring [4];
  logic [15:0] lane_work [4];
  logic [15:0] lane_oversized [4];
  logic [15:0] lane_fragment [4];
  logic [15:0] lane_sort [4];

  logic [63:0] grant_token_data;
  logic [1:0]  token_lane;
  logic        token_accept;

  assign grant_token_data = token_data[grant_source];
  assign token_lane       = grant_token_data[RECORD_FRAME_LSB +: 2];
  assign token_accept     = grant_valid && grant_token && release_valid
                            && 12'(grant_token_data[RECORD_FRAME_MSB:RECORD_FRAME_LSB] - release_frame) < 12'd4;

  always_ff @(posedge clk)
    if (reset) begin
      for (int l = 0; l < 4; l++) begin
        token_seen[l]     <= '0;
        lane_label[l]     <= '0;
        lane_ring[l]      <= '0;
        lane_work[l]      <= '0;
        lane_oversized[l] <= '0;
        lane_fragment[l]  <= '0;
        lane_sort[l]      <= '0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        logic [15:0] drops;
        if (marker_done && release_lane == 2'(l)) begin
          token_seen[l]     <= '0;
          lane_label[l]     <= '0;
          lane_ring[l]      <= '0;
          lane_work[l]      <= '0;
          lane_oversized[l] <= '0;
          lane_fragment[l]  <= '0;
        end
        if (token_accept && token_lane == 2'(l)) begin
          token_seen[l][grant_source] <= 1'b1;
          lane_label[l]     <= add16(lane_label[l], 16'(grant_token_data[63:52]));
          lane_ring[l]      <= add16(lane_ring[l], 16'(grant_token_data[51:40]));
          lane_work[l]      <= add16(lane_work[l], 16'(grant_token_data[15:8]));
          lane_oversized[l] <= add16(lane_oversized[l], 16'(grant_token_data[7:0]));
          if (grant_source == 4'(SOURCES - 1))
            lane_fragment[l] <= add16(lane_fragment[l], token_fragments);
        end

        // drops of records of this lane, from the stages and the regions
        drops = 16'(region_drop && grant_record[RECORD_FRAME_LSB +: 2] == 2'(l));
        for (int s = 0; s < SOURCES; s++)
          drops = drops + 16'(stage_drop[s] && stage_drop_lane[s] == 2'(l));
        if (marker_done && release_lane == 2'(l))
          lane_sort[l] <= drops;
        else
          lane_sort[l] <= add16(lane_sort[l], drops);
      end
    end

  // ===========================================================================
  // Release in frame order and the marker
  // ===========================================================================

  typedef enum logic [2:0] {
    RELEASE_IDLE,
    RELEASE_READ,
    RELEASE_WAIT,
    RELEASE_CHECK,
    RELEASE_MARKER
  } release_state_t;

  release_state_t     release_state;
  logic [SOURCES-1:0] blocked;
  logic [SOURCES-1:0] source_done;
  logic [3:0]         release_turn;
  logic [3:0]         marker_word;
  logic [25:0]        electrons;
  logic [15:0]        multiple_blobs;
  logic [15:0]        fifo_overflows;
  logic [FIFO_DEPTH_BITS:0] fifo_free;
  logic               record_room;
  logic               marker_room;
  logic               pick_valid;
  logic [3:0]         pick_source;

  assign fifo_free   = (FIFO_DEPTH_BITS+1)'(FIFO_DEPTH) - fifo_write_level;
  assign record_room = fifo_write_ready && fifo_free >= (FIFO_DEPTH_BITS+1)'(MARKER_WORDS + 1);
  assign marker_room = fifo_write_ready && fifo_free >= (FIFO_DEPTH_BITS+1)'(MARKER_WORDS);

  always_comb begin
    for (int s = 0; s < SOURCES; s++)
      source_done[s] = token_seen[release_lane][s] && (region_count[s] == 0 || blocked[s]);
    pick_valid  = 1'b0;
    pick_source = '0;
    for (int step = SOURCES - 1; step >= 0; step--) begin
      logic [3:0] s;
      s = 4'((int'(release_turn) + step) % SOURCES);
      if (region_count[s] != 0 && !blocked[s]) begin
        pick_valid  = 1'b1;
        pick_source = 4'(s);
      end
    end
  end

  assign buffer_read_address = region_base(read_source) + 9'(read_pointer[read_source]);

  // marker words {index, payload[35:16], 12'b0, frame, payload[15:0]}
  logic [35:0] payload;
  logic [1:0]  lane;

  assign lane = release_lane;

  always_comb begin
    payload = '0;
    case (marker_word)
      4'd0: payload = {lane_number[lane], lane_flags[lane]};
      4'd3: payload = {lane_lost_row[lane], electrons};
      4'd4: payload = {lane_label[lane], lane_ring[lane], 4'd0};
      4'd5: payload = {lane_work[lane], lane_fragment[lane], 4'd0};
      4'd6: payload = {lane_sort[lane], fifo_overflows, 4'd0};
      4'd7: payload = {multiple_blobs, lane_oversized[lane], 4'd0};
      default: payload = '0;
    endcase
  end

  logic release_record;
  logic release_drop;
  logic release_match;

  assign release_match  = release_state == RELEASE_CHECK
                          && buffer_q[RECORD_FRAME_MSB:RECORD_FRAME_LSB] == release_frame;
  assign release_record = release_match && record_room;
  assign release_drop   = release_match && !record_room;
  assign read_pop       = release_match;

  assign fifo_write_valid = release_record || release_state == RELEASE_MARKER;
  assign fifo_write_data  = release_state == RELEASE_MARKER
                            ? {marker_word, payload[35:16], 12'd0, release_frame, payload[15:0]}
                            : buffer_q;
  assign marker_done      = release_state == RELEASE_MARKER && marker_word == 4'(MARKER_WORDS - 1);

  always_ff @(posedge clk)
    if (reset) begin
      release_state  <= RELEASE_IDLE;
      blocked        <= '0;
      release_turn   <= '0;
      read_source    <= '0;
      marker_word    <= '0;
      electrons      <= '0;
      multiple_blobs <= '0;
      fifo_overflows <= '0;
      sorted_frames  <= '0;
    end else begin
      case (release_state)
        RELEASE_IDLE:
          if (release_valid && lane_valid[release_lane]) begin
            if (&source_done && lane_ended[release_lane]) begin
              if (marker_room) begin
                marker_word   <= '0;
                release_state <= RELEASE_MARKER;
              end
            end else if (pick_valid) begin
              read_source   <= pick_source;
              release_turn  <= pick_source == 4'(SOURCES - 1) ? 4'd0 : pick_source + 4'd1;
              release_state <= RELEASE_READ;
            end
          end

        RELEASE_READ:
          release_state <= RELEASE_WAIT;

        RELEASE_WAIT:
          release_state <= RELEASE_CHECK;

        RELEASE_CHECK: begin
          if (!release_match) blocked[read_source] <= 1'b1;
          if (release_record) begin
            electrons      <= electrons + 26'(buffer_q[RECORD_K_MSB:RECORD_K_LSB]) < electrons
                              ? '1 : electrons + 26'(buffer_q[RECORD_K_MSB:RECORD_K_LSB]);
            multiple_blobs <= add16(multiple_blobs, 16'(buffer_q[RECORD_K_MSB:RECORD_K_LSB] > 3'd1));
          end
          if (release_drop) fifo_overflows <= add16(fifo_overflows, 16'd1);
          release_state <= RELEASE_IDLE;
        end

        RELEASE_MARKER: begin
          marker_word <= marker_word + 4'd1;
          if (marker_done) begin
            blocked        <= '0;
            electrons      <= '0;
            multiple_blobs <= '0;
            fifo_overflows <= '0;
            sorted_frames  <= sorted_frames + 32'd1;
            release_state  <= RELEASE_IDLE;
          end
        end

        default:
          release_state <= RELEASE_IDLE;
      endcase
    end

  logic unused;
  assign unused = ^{buffer_q[15:3], grant_token_data[39:28]};

endmodule
