// =============================================================================
// rx_io.sv : sensor side clocking and lane input primitives
// =============================================================================

module rx_io (
  input  logic        pad_clock,
  input  logic [7:0]  pad_lane,
  input  logic        clock_stop,
  input  logic        gearing_reset,
  input  logic [7:0]  delay_load_n,
  input  logic [7:0]  delay_move,
  input  logic [7:0]  delay_direction,
  output logic        rx_clk,
  output logic [31:0] lane_bits
);

  // edge clock and divider
  logic edge_clock;

  ECLKSYNCB edge_sync (
    .ECLKI (pad_clock),
    .STOP  (clock_stop),
    .ECLKO (edge_clock)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) divider (
    .CLKI    (edge_clock),
    .RST     (gearing_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (rx_clk)
  );

  // lanes, bit 4l+3 is the earliest of each group
  logic [7:0] delay_limit;

  for (genvar l = 0; l < 8; l++) begin : lane
    logic delayed;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (pad_lane[l]),
      .LOADN     (delay_load_n[l]),
      .MOVE      (delay_move[l]),
      .DIRECTION (delay_direction[l]),
      .Z         (delayed),
      .CFLAG     (delay_limit[l])
    );

    IDDRX2F gearing (
      .D       (delayed),
      .SCLK    (rx_clk),
      .ECLK    (edge_clock),
      .RST     (gearing_reset),
      .ALIGNWD (1'b0),
      .Q0      (lane_bits[4*l+3]),
      .Q1      (lane_bits[4*l+2]),
      .Q2      (lane_bits[4*l+1]),
      .Q3      (lane_bits[4*l])
    );
  end

  logic unused;
  assign unused = ^delay_limit;

endmodule
