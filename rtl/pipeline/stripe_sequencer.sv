// =============================================================================
// stripe_sequencer.sv : frame pairing and stripe bus
// =============================================================================

module stripe_sequencer
  import readout_pkg::ROW_SPACING_CYCLES, readout_pkg::STRIPE_COLUMNS,
         readout_pkg::FLAG_DROPPED, readout_pkg::FLAG_PARTIAL,
         readout_pkg::FLAG_LEFT_MISSING, readout_pkg::FLAG_RIGHT_MISSING;
(
  input  logic        stripe_clk,
  input  logic        stripe_reset,
  input  logic        acquire,

  // left row buffers
  input  logic        left_row_available,
  input  logic [1:0]  left_row_kind,
  input  logic [9:0]  left_row_number,
  output logic [6:0]  left_row_read_column,
  input  logic [39:0] left_row_read_pixels,
  output logic        left_row_release,
  input  logic        left_side_trained,

  // right row buffers
  input  logic        right_row_available,
  input  logic [1:0]  right_row_kind,
  input  logic [9:0]  right_row_number,
  output logic [6:0]  right_row_read_column,
  input  logic [39:0] right_row_read_pixels,
  output logic        right_row_release,
  input  logic        right_side_trained,

  // stripe bus
  output logic        frame_start,
  output logic [31:0] frame_number,
  output logic        row_start,
  output logic [9:0]  row_number,
  output logic        pixel_valid,
  output logic [6:0]  pixel_column,
  output logic [79:0] pixel_value,
  output logic        frame_end,
  output logic [3:0]  frame_flags,
  output logic [9:0]  first_lost_row,

  // status
  output logic [31:0] frame_count
);

  // The pairing window and the stall limit are both one row time (175.5
  // stripe cycles) rounded up.
  localparam int WINDOW = 176;

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_FRAME = 2'd1;

  // sampled heads
  // The buffer gates row_available and side_trained with its hold after its
  // last register, so every decision is taken from these copies. A release
  // reaches the copies two edges later, which SETTLE and SAMPLE cover. A hold
  // lasts at least three cycles, so a release decided from a copy taken just
  // before it falls inside the hold and is ignored there.
  logic       left_head_available;
  logic       left_head_trained;
  logic       left_head_pixel;
  logic       left_head_frame;
  logic [9:0] left_head_number;
  logic       right_head_available;
  logic       right_head_trained;
  logic       right_head_pixel;
  logic       right_head_frame;
  logic [9:0] right_head_number;
  logic       numbers_equal;
  logic       left_number_higher;

  always_ff @(posedge stripe_clk)
    if (stripe_reset) begin
      left_head_available  <= 1'b0;
      left_head_trained    <= 1'b0;
      right_head_available <= 1'b0;
      right_head_trained   <= 1'b0;
    end else begin
      left_head_available  <= left_row_available;
      left_head_trained    <= left_side_trained;
      right_head_available <= right_row_available;
      right_head_trained   <= right_side_trained;
    end

  // The equality is a reduction and the order a less-than, so synthesis gives
  // the order its own carry chain instead of taking the equality from its sum.
  always_ff @(posedge stripe_clk) begin
    left_head_pixel    <= left_row_kind == KIND_PIXEL;
    left_head_frame    <= left_row_kind == KIND_FRAME;
    left_head_number   <= left_row_number;
    right_head_pixel   <= right_row_kind == KIND_PIXEL;
    right_head_frame   <= right_row_kind == KIND_FRAME;
    right_head_number  <= right_row_number;
    numbers_equal      <= ~|(left_row_number ^ right_row_number);
    left_number_higher <= right_row_number < left_row_number;
  end

  // heads
  logic left_pixel;
  logic left_frame;
  logic left_bad;
  logic right_pixel;
  logic right_frame;
  logic right_bad;

  assign left_pixel  = left_head_available  && left_head_pixel;
  assign left_frame  = left_head_available  && left_head_frame;
  assign left_bad    = left_head_available  && !left_head_pixel  && !left_head_frame;
  assign right_pixel = right_head_available && right_head_pixel;
  assign right_frame = right_head_available && right_head_frame;
  assign right_bad   = right_head_available && !right_head_pixel && !right_head_frame;

  // paired frame syncs
  logic left_ready;
  logic right_ready;

  assign left_ready  = left_frame  && left_head_trained;
  assign right_ready = right_frame && right_head_trained;

  // fault classification
  // A side that cannot deliver the next row of the frame is the missing one.
  // Where both deliver rows that disagree, the side that has skipped ahead (a
  // frame sync, or the higher row number) has lost the rows in between.
  logic       in_frame;
  logic       any_row;
  logic [9:0] next_row;
  logic [1:0] missing;
  logic [9:0] lost_row;
  logic       rows_match;

  assign rows_match = left_pixel && right_pixel && numbers_equal;

  always_comb begin
    missing = 2'b00;
    if (!left_head_trained || !right_head_trained)
      missing = {!right_head_trained, !left_head_trained};
    else if (left_head_available != right_head_available)
      missing = {!right_head_available, !left_head_available};
    else if (left_bad || right_bad)
      missing = {right_bad, left_bad};
    else if (left_frame || right_frame)
      missing = {right_frame, left_frame};
    else if (left_number_higher)
      missing = 2'b01;
    else
      missing = 2'b10;
  end

  always_comb begin
    if (left_pixel && right_pixel)
      lost_row = left_number_higher ? right_head_number : left_head_number;
    else if (left_pixel)
      lost_row = left_head_number;
    else if (right_pixel)
      lost_row = right_head_number;
    else if (any_row)
      lost_row = next_row;
    else
      lost_row = 10'd0;
  end

  // control
  typedef enum logic [2:0] {DECIDE, SETTLE, SAMPLE, OPEN, DROP_OPEN, DROP_CLOSE, BURST, DRAIN} state_t;

  state_t      state;
  logic [8:0]  wait_count;
  logic [7:0]  since_row;
  logic [6:0]  column;
  logic        address_live;
  logic        data_live;
  logic [6:0]  data_column;
  logic [1:0]  drop_missing;
  logic        waiting;
  logic        window_over;
  logic        spacing_met;
  logic        sides_down;

  assign sides_down  = !left_head_trained || !right_head_trained;
  assign window_over = wait_count >= 9'(WINDOW);
  assign spacing_met = since_row >= 8'(ROW_SPACING_CYCLES - 1);
  assign waiting     = in_frame ? (left_head_available != right_head_available)
                                : (left_ready != right_ready);

  always_ff @(posedge stripe_clk)
    if (stripe_reset) begin
      state             <= DECIDE;
      in_frame          <= 1'b0;
      any_row           <= 1'b0;
      next_row          <= '0;
      wait_count        <= '0;
      since_row         <= '1;
      column            <= '0;
      address_live      <= 1'b0;
      data_live         <= 1'b0;
      data_column       <= '0;
      drop_missing      <= 2'b00;
      frame_count       <= '0;
      frame_start       <= 1'b0;
      frame_number      <= '0;
      row_start         <= 1'b0;
      row_number        <= '0;
      pixel_valid       <= 1'b0;
      pixel_column      <= '0;
      pixel_value       <= '0;
      frame_end         <= 1'b0;
      frame_flags       <= '0;
      first_lost_row    <= '0;
      left_row_release  <= 1'b0;
      right_row_release <= 1'b0;
      left_row_read_column  <= '0;
      right_row_read_column <= '0;
    end else begin
      frame_start       <= 1'b0;
      row_start         <= 1'b0;
      frame_end         <= 1'b0;
      left_row_release  <= 1'b0;
      right_row_release <= 1'b0;

      if (since_row != 8'hFF) since_row <= since_row + 8'd1;

      if (state == DECIDE || state == SETTLE || state == SAMPLE) begin
        if (!waiting)                    wait_count <= '0;
        else if (wait_count != 9'h1FF)   wait_count <= wait_count + 9'd1;
      end

      // pixel pipeline
      data_live    <= address_live;
      data_column  <= left_row_read_column;
      pixel_valid  <= data_live;
      pixel_column <= data_column;
      if (data_live) pixel_value <= {right_row_read_pixels, left_row_read_pixels};

      case (state)
        DECIDE:
          if (in_frame) begin
            if (sides_down || (left_head_available && right_head_available && !rows_match &&
                               !(left_frame && right_frame)) ||
                (waiting && window_over && !left_frame && !right_frame)) begin
              frame_end      <= 1'b1;
              frame_flags    <= '0;
              frame_flags[FLAG_PARTIAL]       <= 1'b1;
              frame_flags[FLAG_LEFT_MISSING]  <= missing[0];
              frame_flags[FLAG_RIGHT_MISSING] <= missing[1];
              first_lost_row <= lost_row;
              in_frame       <= 1'b0;
              wait_count     <= '0;
              state          <= SETTLE;
            end else if (left_frame && right_frame) begin
              frame_end         <= 1'b1;
              frame_flags       <= '0;
              first_lost_row    <= '0;
              left_row_release  <= 1'b1;
              right_row_release <= 1'b1;
              if (acquire) begin
                state <= OPEN;
              end else begin
                in_frame <= 1'b0;
                state    <= SETTLE;
              end
            end else if (waiting && window_over) begin
              // The running side has its next frame sync and the other side
              // stopped after the last row. The frame is whole.
              frame_end      <= 1'b1;
              frame_flags    <= '0;
              first_lost_row <= '0;
              in_frame       <= 1'b0;
              state          <= SETTLE;
            end else if (rows_match && spacing_met) begin
              row_start    <= 1'b1;
              row_number   <= left_head_number;
              next_row     <= left_head_number + 10'd1;
              any_row      <= 1'b1;
              since_row    <= '0;
              column       <= '0;
              state        <= BURST;
            end
          end else begin
            // Acquire is sampled only where a frame would start, so a frame
            // is either processed whole or never seen downstream.
            if (left_ready && right_ready) begin
              left_row_release  <= 1'b1;
              right_row_release <= 1'b1;
              if (acquire) state <= OPEN;
              else         state <= SETTLE;
            end else if ((left_head_available && !left_ready) ||
                         (right_head_available && !right_ready)) begin
              left_row_release  <= left_head_available && !left_ready;
              right_row_release <= right_head_available && !right_ready;
              state             <= SETTLE;
            end else if (waiting && window_over) begin
              left_row_release  <= left_ready;
              right_row_release <= right_ready;
              drop_missing      <= {!right_ready, !left_ready};
              wait_count        <= '0;
              if (acquire) state <= DROP_OPEN;
              else         state <= SETTLE;
            end
          end

        SETTLE:
          state <= SAMPLE;

        SAMPLE:
          state <= DECIDE;

        OPEN: begin
          frame_start  <= 1'b1;
          frame_number <= frame_count;
          frame_count  <= frame_count + 32'd1;
          in_frame     <= 1'b1;
          any_row      <= 1'b0;
          wait_count   <= '0;
          state        <= SETTLE;
        end

        DROP_OPEN: begin
          frame_start  <= 1'b1;
          frame_number <= frame_count;
          frame_count  <= frame_count + 32'd1;
          state        <= DROP_CLOSE;
        end

        DROP_CLOSE: begin
          frame_end      <= 1'b1;
          frame_flags    <= '0;
          frame_flags[FLAG_DROPPED]       <= 1'b1;
          frame_flags[FLAG_LEFT_MISSING]  <= drop_missing[0];
          frame_flags[FLAG_RIGHT_MISSING] <= drop_missing[1];
          first_lost_row <= '0;
          state          <= SETTLE;
        end

        BURST: begin
          left_row_read_column  <= column;
          right_row_read_column <= column;
          address_live          <= 1'b1;
          column                <= column + 7'd1;
          if (column == 7'(STRIPE_COLUMNS - 1)) state <= DRAIN;
        end

        DRAIN: begin
          address_live <= 1'b0;
          if (!address_live && !data_live) begin
            left_row_release  <= 1'b1;
            right_row_release <= 1'b1;
            state             <= SETTLE;
          end
        end
      endcase
    end

endmodule
