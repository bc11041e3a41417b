// =============================================================================
// settings_crossing.sv : settings and table writes into stripe and rx
// =============================================================================

module settings_crossing #(
  parameter int TIMEOUT_BITS = 12
) (
  input  logic         sys_clk,
  input  logic         sys_reset,

  // shadows
  input  logic [216:0] stripe_shadow,
  input  logic         stripe_written,
  input  logic [63:0]  left_shadow,
  input  logic         left_written,
  input  logic [63:0]  right_shadow,
  input  logic         right_written,

  // table write requests
  input  logic         table_start,
  input  logic         table_hot_pixel,
  input  logic [10:0]  table_address,
  input  logic [17:0]  table_value,
  output logic         table_ready,
  output logic [1:0]   offset_status,
  output logic [1:0]   hot_pixel_status,

  // domain state seen in sys
  output logic         stripe_in_reset,
  output logic         left_in_reset,
  output logic         right_in_reset,

  // stripe domain
  input  logic         stripe_clk,
  input  logic         stripe_reset,
  output logic [216:0] stripe_settings,
  output logic         offset_write,
  output logic [9:0]   offset_column,
  output logic [9:0]   offset_value,
  output logic         hot_pixel_write,
  output logic [10:0]  hot_pixel_address,
  output logic [17:0]  hot_pixel_data,

  // receive domains
  input  logic         rx_left_clk,
  input  logic         rx_left_reset,
  output logic [63:0]  left_settings,
  input  logic         rx_right_clk,
  input  logic         rx_right_reset,
  output logic [63:0]  right_settings
);

  localparam logic [1:0] TABLE_IDLE      = 2'd0;
  localparam logic [1:0] TABLE_BUSY      = 2'd1;
  localparam logic [1:0] TABLE_DONE      = 2'd2;
  localparam logic [1:0] TABLE_CANCELLED = 2'd3;

  // ---------------------------------------------------------------------------
  // static copies
  // ---------------------------------------------------------------------------
  setting_copy #(.WIDTH(217)) stripe_copy (
    .source_clk        (sys_clk),
    .source_reset      (sys_reset),
    .shadow            (stripe_shadow),
    .written           (stripe_written),
    .destination_held  (stripe_in_reset),
    .destination_clk   (stripe_clk),
    .destination_reset (stripe_reset),
    .copy              (stripe_settings)
  );

  setting_copy #(.WIDTH(64)) left_copy (
    .source_clk        (sys_clk),
    .source_reset      (sys_reset),
    .shadow            (left_shadow),
    .written           (left_written),
    .destination_held  (left_in_reset),
    .destination_clk   (rx_left_clk),
    .destination_reset (rx_left_reset),
    .copy              (left_settings)
  );

  setting_copy #(.WIDTH(64)) right_copy (
    .source_clk        (sys_clk),
    .source_reset      (sys_reset),
    .shadow            (right_shadow),
    .written           (right_written),
    .destination_held  (right_in_reset),
    .destination_clk   (rx_right_clk),
    .destination_reset (rx_right_reset),
    .copy              (right_settings)
  );

  // ---------------------------------------------------------------------------
  // table writes
  // ---------------------------------------------------------------------------
  // One request is outstanding at a time. A stripe reset clears the toggle on
  // both sides, so a request caught by it is never applied afterwards.
  logic                    request_ready;
  logic                    outstanding;
  logic                    outstanding_hot_pixel;
  logic                    cancelled;
  logic                    timed_out;
  logic [TIMEOUT_BITS-1:0] timer;
  logic [1:0]              outcome;

  assign table_ready = request_ready && !outstanding && !stripe_in_reset;
  assign outcome     = cancelled || stripe_in_reset ? TABLE_CANCELLED : TABLE_DONE;

  always_ff @(posedge sys_clk)
    if (sys_reset) begin
      outstanding      <= 1'b0;
      cancelled        <= 1'b0;
      timed_out        <= 1'b0;
      timer            <= '0;
      offset_status    <= TABLE_IDLE;
      hot_pixel_status <= TABLE_IDLE;
    end else if (table_start && table_ready) begin
      outstanding           <= 1'b1;
      outstanding_hot_pixel <= table_hot_pixel;
      cancelled             <= 1'b0;
      timed_out             <= 1'b0;
      timer                 <= '0;
      if (table_hot_pixel) hot_pixel_status <= TABLE_BUSY;
      else                 offset_status    <= TABLE_BUSY;
    end else if (outstanding) begin
      if (stripe_in_reset) cancelled <= 1'b1;
      if (!timed_out) timer <= timer + 1'b1;

      // A time-out reports the request as cancelled at once. The request
      // stays outstanding until the crossing is idle again.
      if (request_ready) begin
        outstanding <= 1'b0;
        if (!timed_out) begin
          if (outstanding_hot_pixel) hot_pixel_status <= outcome;
          else                       offset_status    <= outcome;
        end
      end else if (timer == '1 && !timed_out) begin
        timed_out <= 1'b1;
        if (outstanding_hot_pixel) hot_pixel_status <= TABLE_CANCELLED;
        else                       offset_status    <= TABLE_CANCELLED;
      end
    end

  logic        request_arrived;
  logic [29:0] request;

  bus_sync #(
    .WIDTH (30)
  ) table_crossing (
    .source_clk        (sys_clk),
    .source_reset      (sys_reset),
    .source_valid      (table_start && table_ready),
    .source_data       ({table_hot_pixel, table_address, table_value}),
    .source_ready      (request_ready),
    .destination_clk   (stripe_clk),
    .destination_reset (stripe_reset),
    .destination_valid (request_arrived),
    .destination_data  (request)
  );

  assign offset_write      = request_arrived && !request[29];
  assign offset_column     = request[27:18];
  assign offset_value      = request[9:0];
  assign hot_pixel_write   = request_arrived && request[29];
  assign hot_pixel_address = request[28:18];
  assign hot_pixel_data    = request[17:0];

endmodule
