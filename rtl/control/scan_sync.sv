// =============================================================================
// scan_sync.sv : scan strobes to linear probe position
// =============================================================================

module scan_sync (
  input  logic        sys_clk,
  input  logic        sys_reset,
  input  logic        scan_pixel,
  input  logic        scan_line,
  input  logic        scan_frame,
  output logic [15:0] scan_position,
  output logic [15:0] scan_lines
);

  // synchronize
  logic [2:0] level;
  logic [2:0] level_last;
  logic [2:0] rising;

  sync_2ff #(
    .WIDTH (3)
  ) strobe_sync (
    .clk      (sys_clk),
    .reset    (sys_reset),
    .data_in  ({scan_frame, scan_line, scan_pixel}),
    .data_out (level)
  );

  always_ff @(posedge sys_clk)
    if (sys_reset) level_last <= '0;
    else           level_last <= level;

  assign rising = level & ~level_last;

  // position and line count
  // A pixel strobe in the same cycle as the frame strobe is the first probe
  // position of the new scan frame, so it is not counted.
  always_ff @(posedge sys_clk)
    if (sys_reset) begin
      scan_position <= '0;
      scan_lines    <= '0;
    end else if (rising[2]) begin
      scan_position <= '0;
      scan_lines    <= '0;
    end else begin
      if (rising[0]) scan_position <= scan_position + 16'd1;
      if (rising[1]) scan_lines    <= scan_lines + 16'd1;
    end

endmodule
