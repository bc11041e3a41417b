// =============================================================================
// rgmii_io.sv : RGMII pad registers
// =============================================================================

module rgmii_io (
  // transmit, sys_clk
  input  logic       sys_clk,
  input  logic [7:0] tx_data,
  input  logic       tx_enable,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,

  // receive, rgmii_rx_clk
  input  logic       rgmii_rx_clk,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic [7:0] rx_data,
  output logic       rx_valid,
  output logic       rx_error
);

  // transmit data and control
  // The clock leaves in phase with the data; the PHY adds the 2 ns skew.
  for (genvar i = 0; i < 4; i++) begin : txd
    ODDRX1F data_out (
      .SCLK (sys_clk),
      .RST  (1'b0),
      .D0   (tx_data[i]),
      .D1   (tx_data[i+4]),
      .Q    (rgmii_txd[i])
    );
  end

  ODDRX1F control_out (
    .SCLK (sys_clk),
    .RST  (1'b0),
    .D0   (tx_enable),
    .D1   (tx_enable),
    .Q    (rgmii_tx_ctl)
  );

  ODDRX1F clock_out (
    .SCLK (sys_clk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

  // receive data and control
  logic rx_ctl_rise;
  logic rx_ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : rxd
    IDDRX1F data_in (
      .D    (rgmii_rxd[i]),
      .SCLK (rgmii_rx_clk),
      .RST  (1'b0),
      .Q0   (rx_data[i]),
      .Q1   (rx_data[i+4])
    );
  end

  IDDRX1F control_in (
    .D    (rgmii_rx_ctl),
    .SCLK (rgmii_rx_clk),
    .RST  (1'b0),
    .Q0   (rx_ctl_rise),
    .Q1   (rx_ctl_fall)
  );

  assign rx_valid = rx_ctl_rise;
  assign rx_error = rx_ctl_rise ^ rx_ctl_fall;

endmodule
