// =============================================================================
// stripe_tdp_ram.sv : two read-write ports block memory
// =============================================================================

module stripe_tdp_ram #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 512,
  parameter int BYTES = 1
) (
  input  logic                     clk,

  input  logic                     a_write,
  input  logic [BYTES-1:0]         a_bytes,
  input  logic [$clog2(DEPTH)-1:0] a_address,
  input  logic [WIDTH-1:0]         a_data,
  output logic [WIDTH-1:0]         a_q,

  input  logic                     b_write,
  input  logic [BYTES-1:0]         b_bytes,
  input  logic [$clog2(DEPTH)-1:0] b_address,
  input  logic [WIDTH-1:0]         b_data,
  output logic [WIDTH-1:0]         b_q
);

  localparam int LANE = WIDTH / BYTES;

  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  // A write from both ports to one address in one cycle is never issued, so
  // the ports are kept in separate processes and neither has priority.
  always_ff @(posedge clk) begin
    if (a_write)
      for (int i = 0; i < BYTES; i++)
        if (a_bytes[i]) memory[a_address][i*LANE +: LANE] <= a_data[i*LANE +: LANE];
    a_q <= memory[a_address];
  end

  always_ff @(posedge clk) begin
    if (b_write)
      for (int i = 0; i < BYTES; i++)
        if (b_bytes[i]) memory[b_address][i*LANE +: LANE] <= b_data[i*LANE +: LANE];
    b_q <= memory[b_address];
  end

endmodule
