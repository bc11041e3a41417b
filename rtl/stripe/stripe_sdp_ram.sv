// =============================================================================
// stripe_sdp_ram.sv : one-write, one-read block memory
// =============================================================================

module stripe_sdp_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int BYTES = 1
) (
  input  logic                     clk,

  input  logic                     write_enable,
  input  logic [BYTES-1:0]         write_bytes,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,

  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  localparam int LANE = WIDTH / BYTES;

  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk) begin
    if (write_enable)
      for (int i = 0; i < BYTES; i++)
        if (write_bytes[i]) memory[write_address][i*LANE +: LANE] <= write_data[i*LANE +: LANE];
    read_data <= memory[read_address];
  end

endmodule
