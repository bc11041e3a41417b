// =============================================================================
// event_core.sv : event variant core under its own unit name
// =============================================================================

module event_core #(
  parameter int SRAM_READ_LATENCY = 6,
  parameter int FRACTION_LINES    = 2048
) (
  input  logic         sys_clk,
  input  logic         sys_reset,

  // records
  input  logic         record_valid,
  input  logic [63:0]  record_data,
  input  logic         record_marker,
  output logic         record_ready,

  // SRAM controller
  output logic         sram_request_valid,
  input  logic         sram_request_ready,
  output logic         sram_request_write,
  output logic [20:0]  sram_request_address,
  output logic [35:0]  sram_request_data,
  input  logic         sram_response_valid,
  input  logic [35:0]  sram_response_data,

  // packets
  output logic         packet_valid,
  output logic [7:0]   packet_data,
  output logic         packet_last,
  output logic [10:0]  packet_length,
  input  logic         packet_ready,

  // frame table and registers
  output logic [11:0]  frame_table_frame,
  input  logic [47:0]  frame_table_timestamp,
  input  logic [15:0]  frame_table_scan,
  input  logic         variant_register_write,
  input  logic         variant_register_read,
  input  logic [5:0]   variant_register_address,
  input  logic [31:0]  variant_register_write_data,
  output logic [31:0]  variant_register_read_data,
  output logic [31:0]  variant_status
);

  variant_core #(
    .SRAM_READ_LATENCY (SRAM_READ_LATENCY),
    .FRACTION_LINES    (FRACTION_LINES)
  ) core (
    .sys_clk                     (sys_clk),
    .sys_reset                   (sys_reset),
    .record_valid                (record_valid),
    .record_data                 (record_data),
    .record_marker               (record_marker),
    .record_ready                (record_ready),
    .sram_request_valid          (sram_request_valid),
    .sram_request_ready          (sram_request_ready),
    .sram_request_write          (sram_request_write),
    .sram_request_address        (sram_request_address),
    .sram_request_data           (sram_request_data),
    .sram_response_valid         (sram_response_valid),
    .sram_response_data          (sram_response_data),
    .packet_valid                (packet_valid),
    .packet_data                 (packet_data),
    .packet_last                 (packet_last),
    .packet_length               (packet_length),
    .packet_ready                (packet_ready),
    .frame_table_frame           (frame_table_frame),
    .frame_table_timestamp       (frame_table_timestamp),
    .frame_table_scan            (frame_table_scan),
    .variant_register_write      (variant_register_write),
    .variant_register_read       (variant_register_read),
    .variant_register_address    (variant_register_address),
    .variant_register_write_data (variant_register_write_data),
    .variant_register_read_data  (variant_register_read_data),
    .variant_status              (variant_status)
  );

endmodule
