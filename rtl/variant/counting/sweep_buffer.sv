// =============================================================================
// sweep_buffer.sv : block-RAM FIFO of fraction word pairs
// =============================================================================

module sweep_buffer #(
  parameter int WIDTH      = 72,
  parameter int DEPTH_BITS = 9
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              push,
  input  logic [WIDTH-1:0]  push_data,
  input  logic              pop,
  output logic              head_valid,
  output logic [WIDTH-1:0]  head_data,
  output logic [DEPTH_BITS+1:0] level
);

  logic [WIDTH-1:0]      memory [1 << DEPTH_BITS];
  logic [DEPTH_BITS-1:0] write_pointer;
  logic [DEPTH_BITS-1:0] read_pointer;
  logic [DEPTH_BITS:0]   stored;
  logic                  fetch;
  logic                  fetch_pending;

  // A pair is fetched only once its write has completed, so the block RAM is
  // never read and written at one address in the same cycle.
  assign fetch = !head_valid && !fetch_pending && stored != '0;

  always_ff @(posedge clk) begin
    if (push) memory[write_pointer] <= push_data;
  end

  // The block RAM output is copied into a fabric register, because its own
  // clock-to-output leaves too little of the cycle for the byte multiplexer.
  logic [WIDTH-1:0] read_data;

  always_ff @(posedge clk) begin
    if (fetch) read_data <= memory[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (fetch_pending) head_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      fetch_pending <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      stored        <= stored + (DEPTH_BITS+1)'(push) - (DEPTH_BITS+1)'(fetch);
      fetch_pending <= fetch;
      if (fetch_pending)  head_valid <= 1'b1;
      else if (pop)       head_valid <= 1'b0;
    end
  end

  assign level = (DEPTH_BITS+2)'(stored) + (DEPTH_BITS+2)'(fetch_pending)
               + (DEPTH_BITS+2)'(head_valid);

endmodule
