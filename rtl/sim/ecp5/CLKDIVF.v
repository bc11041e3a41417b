// =============================================================================
// CLKDIVF.v : behavioural model, edge clock divider
// =============================================================================
`timescale 1ps / 1ps

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input      CLKI,
  input      RST,
  input      ALIGNWD,
  output reg CDIVX
);

  localparam [1:0] LAST = (DIV == "4.0") ? 2'd1 : 2'd0;

  initial
    if ((DIV != "2.0" && DIV != "4.0") || (GSR != "ENABLED" && GSR != "DISABLED")) begin
      $display("CLKDIVF: DIV %s with GSR %s is not modelled", DIV, GSR);
      $finish;
    end

  reg [1:0] count;
  reg       align_seen;

  // ALIGNWD slips the output by one input cycle
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      CDIVX      <= 1'b0;
      count      <= 2'd0;
      align_seen <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      if (!(ALIGNWD && !align_seen)) begin
        if (count == 2'd0) CDIVX <= ~CDIVX;
        count <= (count == LAST) ? 2'd0 : count + 2'd1;
      end
    end

endmodule
