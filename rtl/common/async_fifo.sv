// =============================================================================
// async_fifo.sv : dual-clock FIFO with Gray pointers
// =============================================================================

module async_fifo #(
  parameter int WIDTH      = 64,
  parameter int DEPTH_BITS = 4
) (
  input  logic              write_clk,
  input  logic              write_reset,
  input  logic              write_valid,
  input  logic [WIDTH-1:0]  write_data,
  output logic              write_ready,
  output logic [DEPTH_BITS:0] write_level,

  input  logic              read_clk,
  input  logic              read_reset,
  output logic              read_valid,
  output logic [WIDTH-1:0]  read_data,
  input  logic              read_ready,
  output logic [DEPTH_BITS:0] read_level
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  function automatic logic [DEPTH_BITS:0] to_gray(input logic [DEPTH_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_BITS:0] to_binary(input logic [DEPTH_BITS:0] gray);
    logic [DEPTH_BITS:0] value;
    value[DEPTH_BITS] = gray[DEPTH_BITS];
    for (int i = DEPTH_BITS - 1; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // unit reset
  // Either reset clears both sides at once, without a clock, and each side is
  // released by its own clock. Pointers therefore never jump while the other
  // side samples them, whatever the clock ratio or a stopped clock.
  logic unit_reset;
  logic write_hold;
  logic read_hold;

  assign unit_reset = write_reset | read_reset;

  reset_sync write_hold_sync (
    .clk       (write_clk),
    .reset_in  (unit_reset),
    .reset_out (write_hold)
  );

  reset_sync read_hold_sync (
    .clk       (read_clk),
    .reset_in  (unit_reset),
    .reset_out (read_hold)
  );

  // storage
  logic [WIDTH-1:0] memory [DEPTH];

  // write side
  logic [DEPTH_BITS:0] write_binary;
  logic [DEPTH_BITS:0] write_gray;
  logic [DEPTH_BITS:0] read_gray;
  logic [DEPTH_BITS:0] read_gray_meta;
  logic [DEPTH_BITS:0] read_gray_seen;
  logic [DEPTH_BITS:0] read_binary_seen;
  logic [DEPTH_BITS:0] write_gray_next;
  logic [DEPTH_BITS:0] write_gray_after;
  logic [DEPTH_BITS:0] read_gray_full;
  logic                full;
  logic                write;

  // The full flag and the read pointer in binary are registered, so the writer
  // sees flip-flops at write_ready and write_level. Both are worked out from
  // the synchronized read pointer of the cycle before, which can only make
  // the FIFO look fuller than it is: full holds one cycle longer after the
  // reader frees a word, and the level follows the reader one cycle later.
  // The pointer's next Gray code is a register too (write_gray_after, the
  // Gray code of write_binary + 1), so the full compare starts from
  // flip-flops and not from the pointer's increment.
  assign write_gray_next = write_gray_after;
  assign read_gray_full  = {~read_gray_seen[DEPTH_BITS:DEPTH_BITS-1], read_gray_seen[DEPTH_BITS-2:0]};
  assign write_ready     = !write_hold && !full;
  assign write           = write_valid && write_ready;
  assign write_level     = write_binary - read_binary_seen;

  always_ff @(posedge write_clk)
    if (write) memory[write_binary[DEPTH_BITS-1:0]] <= write_data;

  always_ff @(posedge write_clk or posedge write_hold)
    if (write_hold) begin
      write_binary     <= '0;
      write_gray       <= '0;
      write_gray_after <= (DEPTH_BITS+1)'(1);
      read_gray_meta   <= '0;
      read_gray_seen   <= '0;
      read_binary_seen <= '0;
      full             <= 1'b0;
    end else begin
      if (write) begin
        write_binary     <= write_binary + 1'b1;
        write_gray       <= write_gray_next;
        write_gray_after <= to_gray(write_binary + (DEPTH_BITS+1)'(2));
      end
      full             <= (write ? write_gray_next : write_gray) == read_gray_full;
      read_gray_meta   <= read_gray;
      read_gray_seen   <= read_gray_meta;
      read_binary_seen <= to_binary(read_gray_seen);
    end

  // read side
  logic [DEPTH_BITS:0] read_binary;
  logic [DEPTH_BITS:0] write_gray_meta;
  logic [DEPTH_BITS:0] write_gray_seen;
  logic                empty;
  logic                load;

  assign empty = read_gray == write_gray_seen;
  assign load  = !read_hold && !empty && (!read_valid || read_ready);
  assign read_level = to_binary(write_gray_seen) - read_binary + {{DEPTH_BITS{1'b0}}, read_valid};

  always_ff @(posedge read_clk)
    if (load) read_data <= memory[read_binary[DEPTH_BITS-1:0]];

  always_ff @(posedge read_clk or posedge read_hold)
    if (read_hold) begin
      read_binary     <= '0;
      read_gray       <= '0;
      write_gray_meta <= '0;
      write_gray_seen <= '0;
      read_valid      <= 1'b0;
    end else begin
      if (load) begin
        read_binary <= read_binary + 1'b1;
        read_gray   <= to_gray(read_binary + 1'b1);
        read_valid  <= 1'b1;
      end else if (read_ready) begin
        read_valid  <= 1'b0;
      end
      write_gray_meta <= write_gray;
      write_gray_seen <= write_gray_meta;
    end

endmodule
