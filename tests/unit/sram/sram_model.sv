// =============================================================================
// sram_model.sv : pipelined NoBL 2M x 36 SRAM, timing checked
// =============================================================================

`timescale 1ps/1ps

module sram_model #(
  parameter int SETUP_PS        = 1500,
  parameter int HOLD_PS         = 500,
  parameter int CLOCK_DATA_PS   = 3000,
  parameter int OUTPUT_HOLD_PS  = 1000,
  parameter int LOW_Z_PS        = 1500,
  parameter int HIGH_Z_PS       = 3000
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
  input  logic [35:0] data_in,
  output logic [35:0] data_out,
  output logic        data_driven,
  output int          violations
);

  logic [35:0] memory [0:(1 << 21) - 1];

  // input timing
  realtime control_changed = 0;
  realtime data_changed    = 0;
  realtime last_edge       = -1e9;

  always @(address or chip_enable_n or write_enable_n or advance_load or byte_write_n
           or clock_enable_n or sleep) begin
    control_changed = $realtime;
    if ($realtime - last_edge < HOLD_PS && $realtime > 1e6) begin
      violations++;
      $display("sram: control hold violated at %0t", $time);
    end
  end

  always @(data_in) data_changed = $realtime;

  // pipeline
  logic        stage_valid [2];
  logic        stage_write [2];
  logic [20:0] stage_address [2];
  logic [35:0] output_word;
  bit          driving_next;
  bit          data_edge_write;

  initial begin
    stage_valid[0] = 0;
    stage_valid[1] = 0;
    data_out       = 'z;
    data_driven    = 0;
    violations     = 0;
  end

  always @(posedge clock) begin
    last_edge = $realtime;
    if ($realtime - control_changed < SETUP_PS && $realtime > 1e6) begin
      violations++;
      $display("sram: control setup violated at %0t", $time);
    end
    if (clock_enable_n !== 1'b0 || advance_load !== 1'b0 || sleep !== 1'b0 || byte_write_n !== 4'b0000
        || output_enable_n !== 1'b0) begin
      if ($realtime > 1e6) begin
        violations++;
        $display("sram: static control not in operating state at %0t", $time);
      end
    end

    // write data of the operation two edges back
    if (stage_valid[1] && stage_write[1]) begin
      if ($realtime - data_changed < SETUP_PS || ^data_in === 1'bx) begin
        violations++;
        $display("sram: write data setup violated or undriven at %0t (%h)", $time, data_in);
      end
      memory[stage_address[1]] = data_in;
      fork
        begin
          #(HOLD_PS);
          if ($realtime - data_changed < HOLD_PS) begin
            violations++;
            $display("sram: write data hold violated at %0t", $time);
          end
        end
      join_none
    end

    // read data of the operation one edge back, after this edge's write
    if (stage_valid[0] && !stage_write[0]) begin
      output_word = memory[stage_address[0]];
      data_driven <= #(LOW_Z_PS) 1'b1;
      data_out    <= #(OUTPUT_HOLD_PS) 'x;
      data_out    <= #(CLOCK_DATA_PS) output_word;
    end else if (data_driven) begin
      data_out    <= #(OUTPUT_HOLD_PS) 'x;
      data_driven <= #(HIGH_Z_PS) 1'b0;
    end

    stage_valid[1]   = stage_valid[0];
    stage_write[1]   = stage_write[0];
    stage_address[1] = stage_address[0];
    stage_valid[0]   = chip_enable_n === 1'b0;
    stage_write[0]   = write_enable_n === 1'b0;
    stage_address[0] = address;
    if (chip_enable_n === 1'bx || (chip_enable_n === 1'b0 && ^{write_enable_n, address} === 1'bx)) begin
      if ($realtime > 1e6) begin
        violations++;
        $display("sram: unknown control at %0t: %b %b %h", $time, chip_enable_n, write_enable_n, address);
      end
    end
  end

endmodule
