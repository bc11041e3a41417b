// =============================================================================
// sram_accumulator.sv : SRAM controller and counting core, timed together
// =============================================================================

module sram_accumulator
  import sram_config_pkg::*;
(
  input  logic         sys_clk,
  input  logic         sys_reset,

  // records
  input  logic         record_valid,
  input  logic [63:0]  record_data,
  input  logic         record_marker,
  output logic         record_ready,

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
  output logic [31:0]  variant_status,

  // memory pins
  output logic         sram_clock,
  output logic [20:0]  sram_address,
  inout  wire  [35:0]  sram_data,
  output logic         sram_chip_enable_n,
  output logic         sram_write_enable_n,
  output logic         sram_advance_load,
  output logic         sram_output_enable_n,
  output logic [3:0]   sram_byte_write_n,
  output logic         sram_clock_enable_n,
  output logic         sram_sleep
);

  logic        request_valid;
  logic        request_ready;
  logic        request_write;
  logic [20:0] request_address;
  logic [35:0] request_data;
  logic        response_valid;
  logic [35:0] response_data;

  // counting core
  variant_core #(
    .SRAM_READ_LATENCY (SRAM_READ_LATENCY)
  ) variant (
    .sys_clk                     (sys_clk),
    .sys_reset                   (sys_reset),
    .record_valid                (record_valid),
    .record_data                 (record_data),
    .record_marker               (record_marker),
    .record_ready                (record_ready),
    .sram_request_valid          (request_valid),
    .sram_request_ready          (request_ready),
    .sram_request_write          (request_write),
    .sram_request_address        (request_address),
    .sram_request_data           (request_data),
    .sram_response_valid         (response_valid),
    .sram_response_data          (response_data),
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

  // memory controller
  sram_controller controller (
    .sys_clk              (sys_clk),
    .sys_reset            (sys_reset),
    .request_valid        (request_valid),
    .request_ready        (request_ready),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .sram_clock           (sram_clock),
    .sram_address         (sram_address),
    .sram_data            (sram_data),
    .sram_chip_enable_n   (sram_chip_enable_n),
    .sram_write_enable_n  (sram_write_enable_n),
    .sram_advance_load    (sram_advance_load),
    .sram_output_enable_n (sram_output_enable_n),
    .sram_byte_write_n    (sram_byte_write_n),
    .sram_clock_enable_n  (sram_clock_enable_n),
    .sram_sleep           (sram_sleep)
  );

endmodule
