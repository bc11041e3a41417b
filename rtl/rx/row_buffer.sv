// =============================================================================
// row_buffer.sv : side row buffers, rx_clk to stripe_clk
// =============================================================================

module row_buffer
  import readout_pkg::CODE_FRAME;
(
  // write side
  input  logic        write_clk,
  input  logic        write_reset,
  output logic        slot_ready,
  output logic        slot_full,
  input  logic        write_enable,
  input  logic [5:0]  write_column,
  input  logic [79:0] write_data,
  input  logic        commit,
  input  logic [1:0]  commit_kind,
  input  logic [9:0]  commit_number,
  input  logic        trained,

  // read side
  input  logic        read_clk,
  input  logic        read_reset,
  output logic        row_available,
  output logic [1:0]  row_kind,
  output logic [9:0]  row_number,
  input  logic [6:0]  row_read_column,
  output logic [39:0] row_read_pixels,
  input  logic        row_release,
  output logic        side_trained
);

  localparam logic [1:0] KIND_FRAME = 2'd1;

  // unit reset
  logic unit_reset;
  logic write_held;
  logic read_held;

  assign unit_reset = write_reset | read_reset;

  reset_sync write_hold_sync (
    .clk       (write_clk),
    .reset_in  (unit_reset),
    .reset_out (write_held)
  );

  reset_sync read_hold_sync (
    .clk       (read_clk),
    .reset_in  (unit_reset),
    .reset_out (read_held)
  );

  // slot pointers
  logic [3:0] write_slot;
  logic [3:0] read_slot;
  logic [3:0] read_slot_seen;
  logic [3:0] write_slot_seen;
  logic       write_slot_hold;
  logic       read_slot_hold;

  gray_sync #(.WIDTH(4)) write_slot_sync (
    .source_clk        (write_clk),
    .source_reset      (write_held),
    .source_count      (write_slot),
    .destination_clk   (read_clk),
    .destination_reset (read_held),
    .destination_count (write_slot_seen),
    .destination_hold  (write_slot_hold)
  );

  gray_sync #(.WIDTH(4)) read_slot_sync (
    .source_clk        (read_clk),
    .source_reset      (read_held),
    .source_count      (read_slot),
    .destination_clk   (write_clk),
    .destination_reset (write_held),
    .destination_count (read_slot_seen),
    .destination_hold  (read_slot_hold)
  );

  // storage
  // Each stripe memory word holds column c in bits 9:0 and column 64+c in bits
  // 19:10, the two lanes of the stripe. A row slot is therefore 64 words.
  logic [11:0] slot_info [8];
  logic [19:0] stripe_memory_0 [512];
  logic [19:0] stripe_memory_1 [512];
  logic [19:0] stripe_memory_2 [512];
  logic [19:0] stripe_memory_3 [512];
  logic [8:0]  write_address;

  assign write_address = {write_slot[2:0], write_column};

  always_ff @(posedge write_clk)
    if (write_enable) begin
      stripe_memory_0[write_address] <= write_data[19:0];
      stripe_memory_1[write_address] <= write_data[39:20];
      stripe_memory_2[write_address] <= write_data[59:40];
      stripe_memory_3[write_address] <= write_data[79:60];
    end

  always_ff @(posedge write_clk)
    if (commit) slot_info[write_slot[2:0]] <= {commit_kind, commit_number};

  // write side
  logic full;

  assign full       = write_slot == {~read_slot_seen[3], read_slot_seen[2:0]};
  assign slot_ready = !write_held && !read_slot_hold && !full;
  assign slot_full  = !write_held && !read_slot_hold && full;

  always_ff @(posedge write_clk)
    if (write_held)                write_slot <= '0;
    else if (commit && slot_ready) write_slot <= write_slot + 4'd1;

  // read side
  // After a reset the read side discards slots up to the first frame sync. The
  // stripes then never see the tail of a frame that began before the reset.
  // The head of the buffer (available, kind and number) is registered from the
  // next read slot, so the sequencer's decision starts at flip-flops; a slot
  // that the write side has just committed shows one read cycle later.
  logic       slot_waiting;
  logic       frame_seen;
  logic [1:0] head_kind;
  logic [3:0] read_slot_next;
  logic       frame_seen_next;
  logic       head_available;
  logic [11:0] head_info;

  assign slot_waiting  = !read_held && !write_slot_hold && read_slot != write_slot_seen;
  assign head_kind     = slot_info[read_slot[2:0]][11:10];
  assign row_available = head_available && !read_held;
  assign row_kind      = head_info[11:10];
  assign row_number    = head_info[9:0];

  always_comb begin
    read_slot_next  = read_slot;
    frame_seen_next = frame_seen;
    if (read_held) begin
      read_slot_next  = '0;
      frame_seen_next = 1'b0;
    end else if (slot_waiting && !frame_seen) begin
      if (head_kind == KIND_FRAME) frame_seen_next = 1'b1;
      else                         read_slot_next  = read_slot + 4'd1;
    end else if (row_available && row_release) begin
      read_slot_next = read_slot + 4'd1;
    end
  end

  always_ff @(posedge read_clk) begin
    read_slot      <= read_slot_next;
    frame_seen     <= frame_seen_next;
    head_available <= !write_slot_hold && frame_seen_next && read_slot_next != write_slot_seen;
    head_info      <= slot_info[read_slot_next[2:0]];
  end

  // pixel read
  logic [8:0]  read_address;
  logic [3:0][19:0] read_word;
  logic        read_high;

  assign read_address = {read_slot[2:0], row_read_column[5:0]};

  always_ff @(posedge read_clk) begin
    read_word[0] <= stripe_memory_0[read_address];
    read_word[1] <= stripe_memory_1[read_address];
    read_word[2] <= stripe_memory_2[read_address];
    read_word[3] <= stripe_memory_3[read_address];
    read_high    <= row_read_column[6];
  end

  for (genvar i = 0; i < 4; i++) begin : select
    assign row_read_pixels[10*i +: 10] = read_high ? read_word[i][19:10] : read_word[i][9:0];
  end

  // training status
  logic trained_seen;

  sync_2ff trained_sync (
    .clk      (read_clk),
    .reset    (read_held),
    .data_in  (trained),
    .data_out (trained_seen)
  );

  assign side_trained = trained_seen && !read_held;

endmodule
