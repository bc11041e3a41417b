// =============================================================================
// receiver_core.sv : sensor side logic behind the input primitives
// =============================================================================

module receiver_core (
  // receive domain
  input  logic        rx_clk,
  input  logic        rx_reset,
  input  logic [31:0] lane_bits,
  input  logic [55:0] lane_delay,
  input  logic [7:0]  lane_invert,
  output logic [7:0]  delay_load_n,
  output logic [7:0]  delay_move,
  output logic [7:0]  delay_direction,
  output logic        trained,
  output logic [7:0]  lane_locked,
  output logic [15:0] row_error_count,
  output logic [15:0] row_overflow_count,
  output logic [15:0] training_loss_count,

  // stripe domain read port
  input  logic        stripe_clk,
  input  logic        stripe_reset,
  output logic        row_available,
  output logic [1:0]  row_kind,
  output logic [9:0]  row_number,
  input  logic [6:0]  row_read_column,
  output logic [39:0] row_read_pixels,
  input  logic        row_release,
  output logic        side_trained
);

  // input delays
  logic delay_settled;
  logic lanes_reset;

  delay_control delays (
    .clk             (rx_clk),
    .reset           (rx_reset),
    .lane_delay      (lane_delay),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_settled   (delay_settled)
  );

  // Lanes search only once every delay has reached its setting, because a
  // step in the middle of a word corrupts it.
  always_ff @(posedge rx_clk)
    if (rx_reset) lanes_reset <= 1'b1;
    else          lanes_reset <= !delay_settled;

  // lanes
  logic [7:0]  lane_word_valid;
  logic [79:0] lane_word;
  logic [55:0] lane_word_index;
  logic [7:0]  lane_sync_missed;

  for (genvar l = 0; l < 8; l++) begin : lane
    rx_lane receiver (
      .clk         (rx_clk),
      .reset       (lanes_reset),
      .bits        (lane_bits[4*l +: 4]),
      .invert      (lane_invert[l]),
      .word_valid  (lane_word_valid[l]),
      .word        (lane_word[10*l +: 10]),
      .word_index  (lane_word_index[7*l +: 7]),
      .locked      (lane_locked[l]),
      .sync_missed (lane_sync_missed[l])
    );
  end

  // lane alignment
  logic        aligned_valid;
  logic [79:0] aligned_words;
  logic        aligned_first;

  rx_deskew deskew (
    .clk             (rx_clk),
    .reset           (lanes_reset),
    .lane_word_valid (lane_word_valid),
    .lane_word       (lane_word),
    .lane_word_index (lane_word_index),
    .lane_locked     (lane_locked),
    .aligned_valid   (aligned_valid),
    .aligned_words   (aligned_words),
    .aligned_first   (aligned_first),
    .trained         (trained)
  );

  // row check and buffer writes
  logic        slot_ready;
  logic        slot_full;
  logic        write_enable;
  logic [5:0]  write_column;
  logic [79:0] write_data;
  logic        commit;
  logic [1:0]  commit_kind;
  logic [9:0]  commit_number;
  logic        row_overflow;

  row_assembler assembler (
    .clk           (rx_clk),
    .reset         (rx_reset),
    .aligned_valid (aligned_valid),
    .aligned_words (aligned_words),
    .aligned_first (aligned_first),
    .slot_ready    (slot_ready),
    .slot_full     (slot_full),
    .write_enable  (write_enable),
    .write_column  (write_column),
    .write_data    (write_data),
    .commit        (commit),
    .commit_kind   (commit_kind),
    .commit_number (commit_number),
    .row_overflow  (row_overflow)
  );

  row_buffer buffer (
    .write_clk       (rx_clk),
    .write_reset     (rx_reset),
    .slot_ready      (slot_ready),
    .slot_full       (slot_full),
    .write_enable    (write_enable),
    .write_column    (write_column),
    .write_data      (write_data),
    .commit          (commit),
    .commit_kind     (commit_kind),
    .commit_number   (commit_number),
    .trained         (trained),
    .read_clk        (stripe_clk),
    .read_reset      (stripe_reset),
    .row_available   (row_available),
    .row_kind        (row_kind),
    .row_number      (row_number),
    .row_read_column (row_read_column),
    .row_read_pixels (row_read_pixels),
    .row_release     (row_release),
    .side_trained    (side_trained)
  );

  // status counters, wrapping, at most one step per cycle
  logic trained_before;
  logic error_committed;

  assign error_committed = commit && slot_ready && commit_kind == 2'd2;

  always_ff @(posedge rx_clk)
    if (rx_reset) begin
      trained_before      <= 1'b0;
      row_error_count     <= '0;
      row_overflow_count  <= '0;
      training_loss_count <= '0;
    end else begin
      trained_before <= trained;
      if (error_committed)            row_error_count     <= row_error_count + 16'd1;
      if (row_overflow)               row_overflow_count  <= row_overflow_count + 16'd1;
      if (trained_before && !trained) training_loss_count <= training_loss_count + 16'd1;
    end

  logic unused;
  assign unused = ^lane_sync_missed;

endmodule
