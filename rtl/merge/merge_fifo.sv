// =============================================================================
// merge_fifo.sv : small synchronous FIFO in distributed RAM
// =============================================================================

module merge_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_BITS = 4
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  output logic             read_valid,
  output logic             read_more,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0]      memory [DEPTH];
  logic [DEPTH_BITS-1:0] write_pointer;
  logic [DEPTH_BITS-1:0] read_pointer;
  logic [DEPTH_BITS:0]   count;
  logic [DEPTH_BITS:0]   count_next;
  logic                  write;
  logic                  read;

  assign write      = write_valid && !full && !reset;
  assign read       = read_pop && read_valid;
  assign count_next = count + (DEPTH_BITS+1)'(write) - (DEPTH_BITS+1)'(read);
  assign read_data  = memory[read_pointer];

  always_ff @(posedge clk)
    if (write) memory[write_pointer] <= write_data;

  // occupancy flags are registered from the next count
  always_ff @(posedge clk)
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      full          <= 1'b0;
      read_valid    <= 1'b0;
      read_more     <= 1'b0;
    end else begin
      if (write) write_pointer <= write_pointer + 1'b1;
      if (read)  read_pointer  <= read_pointer + 1'b1;
      count      <= count_next;
      full       <= count_next == (DEPTH_BITS+1)'(DEPTH);
      read_valid <= count_next != 0;
      read_more  <= count_next > (DEPTH_BITS+1)'(1);
    end

endmodule
