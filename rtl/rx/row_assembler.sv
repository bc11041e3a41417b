// =============================================================================
// row_assembler.sv : row overhead check and row buffer writes
// =============================================================================

module row_assembler
  import readout_pkg::SYNC_WORD_0, readout_pkg::SYNC_WORD_1, readout_pkg::SYNC_WORD_2,
         readout_pkg::CODE_ROW, readout_pkg::CODE_FRAME, readout_pkg::ROW_NUMBER_BASE,
         readout_pkg::ROW_OVERHEAD_WORDS, readout_pkg::ROW_WORDS;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        aligned_valid,
  input  logic [79:0] aligned_words,
  input  logic        aligned_first,
  input  logic        slot_ready,
  input  logic        slot_full,
  output logic        write_enable,
  output logic [5:0]  write_column,
  output logic [79:0] write_data,
  output logic        commit,
  output logic [1:0]  commit_kind,
  output logic [9:0]  commit_number,
  output logic        row_overflow
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_FRAME = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  // word position in the row
  logic [6:0] next_position;
  logic [6:0] position;

  assign position = aligned_first ? 7'd0 : next_position;

  always_ff @(posedge clk)
    if (reset)              next_position <= '0;
    else if (aligned_valid) next_position <= position + 7'd1;

  // overhead checks
  logic [9:0] lane0_word;
  logic       lanes_agree;
  logic       number_ok;

  assign lane0_word  = aligned_words[9:0];
  assign lanes_agree = aligned_words == {8{lane0_word}};
  assign number_ok   = lanes_agree && lane0_word[9:5] == ROW_NUMBER_BASE[9:5];

  logic       row_open;
  logic       row_bad;
  logic       row_lost;
  logic [9:0] code;
  logic [9:0] number;
  logic       word_bad;

  always_comb
    case (position)
      7'd0:    word_bad = !lanes_agree || lane0_word != SYNC_WORD_0;
      7'd1:    word_bad = !lanes_agree || lane0_word != SYNC_WORD_1;
      7'd2:    word_bad = !lanes_agree || lane0_word != SYNC_WORD_2;
      7'd3:    word_bad = !lanes_agree || (lane0_word != CODE_ROW && lane0_word != CODE_FRAME);
      7'd4,
      7'd5:    word_bad = !number_ok;
      default: word_bad = 1'b0;
    endcase

  // row sequence
  // A row whose commit never came (training lost, or no free slot) marks the
  // next pixel row of the side as an error row, so the loss is seen in the
  // stripe domain even if the untrained interval is too short to be noticed.
  logic last_word;
  logic frame_row;

  assign last_word = position == 7'(ROW_WORDS - 1);
  assign frame_row = code == CODE_FRAME;

  always_ff @(posedge clk)
    if (reset) begin
      row_open      <= 1'b0;
      row_bad       <= 1'b0;
      row_lost      <= 1'b0;
      code          <= '0;
      number        <= '0;
      write_enable  <= 1'b0;
      commit        <= 1'b0;
      commit_kind   <= KIND_PIXEL;
      commit_number <= '0;
      row_overflow  <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      commit       <= 1'b0;
      row_overflow <= 1'b0;

      if (aligned_valid) begin
        if (position == 7'd0) begin
          row_open     <= slot_ready;
          row_overflow <= slot_full;
          row_bad      <= word_bad;
          if (row_open || slot_full) row_lost <= 1'b1;
        end else begin
          row_bad <= row_bad || word_bad;
        end

        if (position == 7'd3) code <= lane0_word;
        if (position == 7'd4) number[9:5] <= lane0_word[4:0];
        if (position == 7'd5) number[4:0] <= lane0_word[4:0];

        if (row_open && position >= 7'(ROW_OVERHEAD_WORDS) && !frame_row) begin
          write_enable <= 1'b1;
          write_column <= 6'(position - 7'(ROW_OVERHEAD_WORDS));
          write_data   <= aligned_words;
        end

        if (row_open && last_word) begin
          row_open      <= 1'b0;
          commit        <= slot_ready;
          commit_number <= number;
          if (row_bad || (frame_row && number != 10'd0)) commit_kind <= KIND_ERROR;
          else if (frame_row)                            commit_kind <= KIND_FRAME;
          else if (row_lost)                             commit_kind <= KIND_ERROR;
          else                                           commit_kind <= KIND_PIXEL;
          if (slot_ready) row_lost <= 1'b0;
        end
      end
    end

endmodule
