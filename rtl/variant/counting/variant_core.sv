// =============================================================================
// variant_core.sv : counting variant, fraction accumulator
// =============================================================================

module variant_core #(
  parameter int SRAM_READ_LATENCY = 5,
  parameter int FRACTION_LINES    = 2048
) (
  input  logic         sys_clk,
  input  logic         sys_reset,

  // records and marker words
  input  logic         record_valid,
  input  logic [63:0]  record_data,
  output logic         record_ready,

  // SRAM controller
  output logic         sram_request_valid,
  input  logic         sram_request_ready,
  output logic         sram_request_write,
  output logic [20:0]  sram_request_address,
  output logic [35:0]  sram_request_data,
  input  logic         sram_response_valid,
  input  logic [35:0]  sram_response_data,

  // packets to the MAC
  output logic         packet_valid,
  output logic [7:0]   packet_data,
  output logic         packet_last,
  output logic [10:0]  packet_length,
  input  logic         packet_ready,

  // frame table
  output logic [11:0]  frame_table_frame,
  input  logic [47:0]  frame_table_timestamp,
  input  logic [15:0]  frame_table_scan,

  // register window
  input  logic         variant_register_write,
  input  logic         variant_register_read,
  input  logic [5:0]   variant_register_address,
  input  logic [31:0]  variant_register_write_data,
  output logic [31:0]  variant_register_read_data,
  output logic [31:0]  variant_status
);

  assign record_ready               = 1'b0;
  assign sram_request_valid         = 1'b0;
  assign sram_request_write         = 1'b0;
  assign sram_request_address       = '0;
  assign sram_request_data          = '0;
  assign packet_valid               = 1'b0;
  assign packet_data                = '0;
  assign packet_last                = 1'b0;
  assign packet_length              = '0;
  assign frame_table_frame          = '0;
  assign variant_register_read_data = '0;
  assign variant_status             = '0;

  logic unused;
  assign unused = ^{sys_clk, sys_reset, record_valid, record_data, sram_request_ready,
                    sram_response_valid, sram_response_data, packet_ready,
                    frame_table_timestamp, frame_table_scan, variant_register_write,
                    variant_register_read, variant_register_address,
                    variant_register_write_data, SRAM_READ_LATENCY[0],
                    FRACTION_LINES[0]};

endmodule
