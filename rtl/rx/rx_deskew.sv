// =============================================================================
// rx_deskew.sv : lane-to-lane alignment on the sync words
// =============================================================================

module rx_deskew (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  lane_word_valid,
  input  logic [79:0] lane_word,
  input  logic [55:0] lane_word_index,
  input  logic [7:0]  lane_locked,
  output logic        aligned_valid,
  output logic [79:0] aligned_words,
  output logic        aligned_first,
  output logic        trained
);

  localparam int DEPTH_BITS = 3;
  localparam int DEPTH      = 1 << DEPTH_BITS;

  // Alignment is armed in the middle of a row of lane 0. Every lane, early or
  // late by a few words, then starts its FIFO on the sync of the same row.
  localparam logic [6:0] ARM_INDEX = 7'd39;

  typedef enum logic [1:0] {IDLE, ARMED, FILLING, RUNNING} align_state_t;

  align_state_t state;
  logic         all_locked;
  logic         flush;

  assign all_locked = &lane_locked;

  // lane FIFOs, one read pointer for all
  logic [DEPTH_BITS:0]   write_pointer [8];
  logic [DEPTH_BITS:0]   read_pointer;
  logic [7:0]            lane_started;
  logic [7:0]            lane_empty;
  logic [7:0]            lane_full;
  logic [7:0]            lane_write;
  logic [7:0]            head_first;
  logic [79:0]           head_words;
  logic                  read;

  for (genvar l = 0; l < 8; l++) begin : lane
    logic [10:0] entries [DEPTH];
    logic [6:0]  index;
    logic        first;

    assign index         = lane_word_index[7*l +: 7];
    assign first         = index == 7'd0;
    assign lane_empty[l] = write_pointer[l] == read_pointer;
    assign lane_full[l]  = write_pointer[l] == {~read_pointer[DEPTH_BITS], read_pointer[DEPTH_BITS-1:0]};
    assign lane_write[l] = lane_word_valid[l] &&
                           (lane_started[l] || ((state == ARMED || state == FILLING) && first));

    always_ff @(posedge clk)
      if (lane_write[l]) entries[write_pointer[l][DEPTH_BITS-1:0]] <= {first, lane_word[10*l +: 10]};

    always_ff @(posedge clk)
      if (reset || flush) begin
        write_pointer[l] <= '0;
        lane_started[l]  <= 1'b0;
      end else if (lane_write[l]) begin
        write_pointer[l] <= write_pointer[l] + 1'b1;
        lane_started[l]  <= 1'b1;
      end

    assign {head_first[l], head_words[10*l +: 10]} = entries[read_pointer[DEPTH_BITS-1:0]];
  end

  // alignment control
  // A fault flushes the FIFOs one cycle after it is seen, which keeps the lane
  // write path out of the read path. The word read in that cycle is dropped.
  logic heads_agree;
  logic overflow;
  logic fault;

  assign read        = (state == FILLING || state == RUNNING) && lane_empty == 8'd0;
  assign heads_agree = head_first == 8'h00 || head_first == 8'hFF;
  assign overflow    = |(lane_full & lane_write);
  assign fault       = !all_locked || overflow || (read && !heads_agree) ||
                       (state == FILLING && read && head_first != 8'hFF);

  always_ff @(posedge clk)
    if (reset) flush <= 1'b1;
    else       flush <= fault;

  always_ff @(posedge clk)
    if (reset || flush) begin
      state         <= IDLE;
      read_pointer  <= '0;
      aligned_valid <= 1'b0;
      aligned_first <= 1'b0;
      trained       <= 1'b0;
    end else begin
      aligned_valid <= read && heads_agree;
      aligned_first <= read && heads_agree && head_first[0];
      if (read) begin
        read_pointer  <= read_pointer + 1'b1;
        aligned_words <= head_words;
      end

      case (state)
        IDLE:    if (lane_word_valid[0] && lane_word_index[6:0] == ARM_INDEX) state <= ARMED;
        ARMED:   if (lane_started != 8'd0) state <= FILLING;
        FILLING: if (read) begin
                   state   <= RUNNING;
                   trained <= 1'b1;
                 end
        default: ;
      endcase
    end

endmodule
