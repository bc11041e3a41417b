// =============================================================================
// spi_flash_model.sv : SPI NOR flash, single-bit commands only
// =============================================================================

`timescale 1ps/1ps

module spi_flash_model #(
  parameter logic [23:0] JEDEC_ID = 24'hEF4018
) (
  input  logic clock,
  input  logic select_n,
  input  logic mosi,
  output logic miso
);

  logic [7:0]  memory [0:(1 << 23) - 1];
  logic [7:0]  opcode;
  logic [23:0] address;
  logic [7:0]  shift_in;
  logic [7:0]  shift_out;
  logic [7:0]  page [0:255];
  int          bits;
  int          page_bytes;
  bit          write_enabled = 0;
  int          modified [$];
  int          commands = 0;

  initial miso = 1'b0;

  function automatic logic [7:0] read_byte(input int index);
    case (opcode)
      8'h9F:   return JEDEC_ID[23 - 8 * (index % 3) -: 8];
      8'h05:   return {6'd0, write_enabled, 1'b0};
      8'h03:   return memory[23'(address + 24'(index))] === 8'hxx ? 8'hFF : memory[23'(address + 24'(index))];
      default: return 8'hFF;
    endcase
  endfunction

  function automatic bit has_address(input logic [7:0] code);
    return code == 8'h03 || code == 8'h02 || code == 8'h20 || code == 8'hD8;
  endfunction

  always @(negedge select_n) begin
    bits       = 0;
    page_bytes = 0;
    opcode     = 8'h00;
    address    = '0;
  end

  // MOSI on the rising edge
  always @(posedge clock) if (!select_n) begin
    shift_in = {shift_in[6:0], mosi};
    bits++;
    if (bits == 8) opcode = shift_in;
    else if (has_address(opcode) && bits > 8 && bits <= 32 && bits % 8 == 0)
      address = {address[15:0], shift_in};
    else if (opcode == 8'h02 && bits > 32 && bits % 8 == 0 && page_bytes < 256) begin
      page[page_bytes] = shift_in;
      page_bytes++;
    end
  end

  // MISO after the falling edge
  always @(negedge clock) if (!select_n) begin
    int header;
    header = has_address(opcode) ? 32 : 8;
    if (bits >= header) begin
      if ((bits - header) % 8 == 0) shift_out = read_byte((bits - header) / 8);
      miso      <= shift_out[7];
      shift_out = {shift_out[6:0], 1'b1};
    end
  end

  // execute at deselect
  always @(posedge select_n) if (bits >= 8) begin
    commands++;
    case (opcode)
      8'h06: write_enabled = 1;
      8'h04: write_enabled = 0;
      8'h02: if (write_enabled) begin
        for (int i = 0; i < page_bytes; i++) begin
          logic [22:0] target;
          target = {address[22:8], 8'(address[7:0] + i)};
          memory[target] = (memory[target] === 8'hxx ? 8'hFF : memory[target]) & page[i];
        end
        modified.push_back(address);
        write_enabled = 0;
      end
      8'h20, 8'hD8: if (write_enabled) begin
        int size;
        size = opcode == 8'h20 ? 4096 : 65536;
        for (int i = 0; i < size; i++) memory[23'((address & ~(size - 1)) + i)] = 8'hFF;
        modified.push_back(address);
        write_enabled = 0;
      end
      8'hC7, 8'h60, 8'h01: begin
        modified.push_back(-1);
        write_enabled = 0;
      end
      default: ;
    endcase
  end

endmodule
