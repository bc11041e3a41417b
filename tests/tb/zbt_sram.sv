// =============================================================================
// zbt_sram.sv : pipelined NoBL 2M x 36 SRAM board model
// =============================================================================
`timescale 1ps / 1ps

module zbt_sram #(
  parameter int CLOCK_DATA_PS  = 3000,
  parameter int OUTPUT_HOLD_PS = 1000,
  parameter int LOW_Z_PS       = 1500,
  parameter int HIGH_Z_PS      = 3000,
  parameter int ROUND_TRIP_PS  = 4300
) (
  input  logic        clock,
  input  logic [20:0] address,
  input  logic        chip_enable_n,
  input  logic        write_enable_n,
  input  logic        advance_load,
  input  logic        output_enable_n,
  input  logic [3:0]  byte_write_n,
  input  logic        clock_enable_n,
  input  logic        sleep,
  input  logic [35:0] bus_in,
  input  logic        fpga_driving,
  output logic [35:0] bus_out,
  output logic        bus_visible,
  output int          errors
);

  // ===========================================================================
  // Contents
  // ===========================================================================

  logic [35:0] memory [0:(1 << 21) - 1];
  int unsigned seed;
  int          corrupt_read = -1;
  int          reads = 0;
  logic        bus_driven;

  initial begin
    errors     = 0;
    bus_out     = '0;
    bus_visible = 1'b0;
    bus_driven  = 1'b0;
    void'($value$plusargs("sram_corrupt=%d", corrupt_read));
    if ($value$plusargs("sram_random=%d", seed)) begin
      void'($urandom(seed));
      for (int i = 0; i < (1 << 21); i++) memory[i] = {4'($urandom), $urandom};
    end else begin
      for (int i = 0; i < (1 << 21); i++) memory[i] = '0;
    end
  end

  // ===========================================================================
  // Bus pipeline
  // ===========================================================================

  // Stage 0 holds the access sampled at the last edge, stage 1 the one before.
  // A read is driven after the edge that follows its address and a write takes
  // its data two edges after its address.
  logic        stage_valid   [2];
  logic        stage_write   [2];
  logic [20:0] stage_address [2];
  logic        driving;

  initial begin
    stage_valid[0] = 1'b0;
    stage_valid[1] = 1'b0;
    driving        = 1'b0;
  end

  // Clock, address and write data leave the FPGA through equal output cells, so
  // the SRAM side is modelled without board delay. Read data reach the FPGA
  // input registers after the round trip (output cell, flight both ways, input
  // cell), which the capture edge of the memory interface budget relies on.
  always @(posedge clock) begin
    if (clock_enable_n || advance_load || sleep || output_enable_n || byte_write_n != 4'b0000) begin
      errors++;
      $display("zbt_sram: static control out of its operating state at %0t", $time);
    end

    if (stage_valid[1] && stage_write[1]) begin
      if (!fpga_driving) begin
        errors++;
        $display("zbt_sram: write data not driven at %0t", $time);
      end
      memory[stage_address[1]] = bus_in;
    end

    // between the output hold and the clock-to-data time the bus carries junk
    if (stage_valid[0] && !stage_write[0]) begin
      bus_out     <= #(OUTPUT_HOLD_PS + ROUND_TRIP_PS) {4'($urandom), $urandom};
      bus_out     <= #(CLOCK_DATA_PS + ROUND_TRIP_PS) memory[stage_address[0]] ^ 36'(reads == corrupt_read);
      reads++;
      bus_visible <= #(LOW_Z_PS + ROUND_TRIP_PS) 1'b1;
      bus_driven  <= #(LOW_Z_PS) 1'b1;
      driving      = 1'b1;
    end else if (driving) begin
      bus_out     <= #(OUTPUT_HOLD_PS + ROUND_TRIP_PS) {4'($urandom), $urandom};
      bus_visible <= #(HIGH_Z_PS + ROUND_TRIP_PS) 1'b0;
      bus_driven  <= #(HIGH_Z_PS) 1'b0;
      driving      = 1'b0;
    end

    stage_valid[1]   = stage_valid[0];
    stage_write[1]   = stage_write[0];
    stage_address[1] = stage_address[0];
    stage_valid[0]   = !chip_enable_n;
    stage_write[0]   = !write_enable_n;
    stage_address[0] = address;
  end

  // ===========================================================================
  // Contention
  // ===========================================================================

  always @(bus_driven or fpga_driving)
    if (bus_driven && fpga_driving) begin
      errors++;
      $display("zbt_sram: bus contention at %0t", $time);
    end

endmodule
