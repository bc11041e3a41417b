// =============================================================================
// crc32_byte.sv : Ethernet CRC-32, one byte per step
// =============================================================================

module crc32_byte (
  input  logic [31:0] crc_in,
  input  logic [7:0]  data,
  output logic [31:0] crc_out
);

  // reflected polynomial, bit 0 first
  always_comb begin
    logic [31:0] value;
    value = crc_in;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    crc_out = value;
  end

endmodule
