// =============================================================================
// ooc_pads.sv : fabric stand-in for sram_pads, out-of-context timing
// =============================================================================

// Same ports as sram_pads with the I/O primitives left out, so the controller
// logic can be placed and timed without package pins. The file keeps the
// module's name, and the pad registers it leaves out make two inputs unused.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
module sram_pads #(
  parameter int INPUT_DELAY = 0
) (
  input  logic        sys_clk,
  input  logic [20:0] address,
  input  logic        chip_enable_n,
  input  logic        write_enable_n,
  input  logic [35:0] write_data,
  input  logic        drive_next,
  output logic [35:0] read_data,
  output logic        sram_clock,
  output logic [20:0] sram_address,
  inout  wire  [35:0] sram_data,
  output logic        sram_chip_enable_n,
  output logic        sram_write_enable_n,
  output logic        sram_advance_load,
  output logic        sram_output_enable_n,
  output logic [3:0]  sram_byte_write_n,
  output logic        sram_clock_enable_n,
  output logic        sram_sleep
);

  // The bus is only read here, because out-of-context runs have no tristate
  // buffers. The write and drive registers are kept so their paths are timed.
  (* keep *) logic [35:0] write_register;
  (* keep *) logic        drive_register;

  assign sram_clock           = 1'b0;
  assign sram_advance_load    = 1'b0;
  assign sram_output_enable_n = 1'b0;
  assign sram_byte_write_n    = 4'b0000;
  assign sram_clock_enable_n  = 1'b0;
  assign sram_sleep           = 1'b0;

  always_ff @(posedge sys_clk) begin
    sram_address        <= address;
    sram_chip_enable_n  <= chip_enable_n;
    sram_write_enable_n <= write_enable_n;
    write_register      <= write_data;
    drive_register      <= drive_next;
    read_data           <= sram_data;
  end

  logic unused;
  assign unused = ^INPUT_DELAY;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
