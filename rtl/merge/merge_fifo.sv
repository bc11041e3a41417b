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
  logic                  write;
  logic                  read;
  logic                  grow;
  logic                  shrink;

  assign write      = write_valid && !full && !reset;
  assign read       = read_pop && read_valid;
  assign grow       = write && !read;
  assign shrink     = read && !write;
  assign read_data  = memory[read_pointer];

  always_ff @(posedge clk)
    if (write) memory[write_pointer] <= write_data;

  // Each flag is decoded from the registered count and only selected by the
  // push and pop, so a late pop passes two LUTs before the flag registers.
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
      if (grow || shrink) count <= count + {{DEPTH_BITS{shrink}}, 1'b1};
      if (grow) begin
        full       <= count == (DEPTH_BITS+1)'(DEPTH - 1);
        read_valid <= 1'b1;
        read_more  <= count != 0;
      end else if (shrink) begin
        full       <= 1'b0;
        read_valid <= count != (DEPTH_BITS+1)'(1);
        read_more  <= count > (DEPTH_BITS+1)'(2);
      end
    end

endmodule
