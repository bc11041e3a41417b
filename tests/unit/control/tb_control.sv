// =============================================================================
// tb_control.sv : testbench of resets, monitors, frame table and flash
// =============================================================================

`timescale 1ps/1ps

module tb_control;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 12) $display("error at %0t: %s", $time, message);
    end
  endtask

  task automatic close_test(input string name);
    if (errors == 0) passed++;
    else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks, the sensor clocks drift and can stop
  // ---------------------------------------------------------------------------

  logic ref_clk = 0, sys_clk = 0, stripe_clk = 0, rx_left_clk = 0, rx_right_clk = 0, rgmii_rx_clk = 0;
  bit   left_running = 1, right_running = 1;
  int   left_half_ps = 5025, right_half_ps = 4975;

  always #20000 ref_clk    = ~ref_clk;
  always #4000  sys_clk    = ~sys_clk;
  always #5556  stripe_clk = ~stripe_clk;
  always #4050  rgmii_rx_clk = ~rgmii_rx_clk;
  always begin #(left_half_ps);  if (left_running)  rx_left_clk  = ~rx_left_clk;  end
  always begin #(right_half_ps); if (right_running) rx_right_clk = ~rx_right_clk; end

  logic sys_pll_locked = 0, stripe_pll_locked = 0;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic        ref_reset, sys_reset, stripe_reset, rx_left_reset, rx_right_reset, rgmii_rx_reset;
  logic        sys_reset_mac, sys_reset_sram;
  logic [7:0]  stripe_reset_channel;
  logic        stripe_reset_merge, stripe_reset_shell;
  logic        stripe_reset_request = 0, left_reset_request = 0, right_reset_request = 0, acquire = 0;
  logic        left_clock_present, right_clock_present, rgmii_clock_present;
  logic [31:0] frame_count_gray = 0, frame_count;
  logic [11:0] frame_table_frame = 0;
  logic [47:0] frame_table_timestamp;
  logic [15:0] frame_table_scan;
  logic        flash_register_write = 0, flash_register_read = 0;
  logic [2:0]  flash_register_address = 0;
  logic [31:0] flash_register_write_data = 0, flash_register_read_data;
  logic        scan_pixel = 0, scan_line = 0, scan_frame = 0;
  logic        flash_clock, flash_select_n, flash_mosi, flash_miso, reconfigure;
  logic        sensor_spi_clock, sensor_spi_select_n, sensor_spi_mosi, sensor_spi_miso;
  logic        sensor_reset_n, sensor_trigger, sensor_protection = 0, phy_reset_n;
  logic [1:0]  led;

  localparam int STABLE_WINDOWS = 4;

  control #(
    .POWER_UP_BITS  (6),
    .STABLE_WINDOWS (STABLE_WINDOWS)
  ) dut (.*);

  spi_flash_model flash (
    .clock    (flash_clock),
    .select_n (flash_select_n),
    .mosi     (flash_mosi),
    .miso     (flash_miso)
  );

  // the sensor answers with the inverted command bits
  assign sensor_spi_miso = !sensor_spi_mosi;

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task automatic register_write(input logic [2:0] address, input logic [31:0] data);
    @(negedge sys_clk);
    flash_register_write      = 1;
    flash_register_address    = address;
    flash_register_write_data = data;
    @(negedge sys_clk);
    flash_register_write = 0;
  endtask

  task automatic register_read(input logic [2:0] address, output logic [31:0] data);
    @(negedge sys_clk);
    flash_register_read    = 1;
    flash_register_address = address;
    @(negedge sys_clk);
    flash_register_read = 0;
    data = flash_register_read_data;
  endtask

  task automatic wait_idle;
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      register_read(3, status);
      polls++;
    end while (status[0] && polls < 2000);
    check(!status[0], "flash controller stays busy");
  endtask

  // command: opcode, address phase, byte count, read, sensor bus
  function automatic logic [31:0] command(input logic [7:0] opcode, input bit with_address,
                                          input int count, input bit read, input bit sensor);
    return {1'b1, 11'd0, sensor, read, 9'(count), with_address, opcode};
  endfunction

  task automatic flash_command(input logic [7:0] opcode, input logic [23:0] address,
                               input bit with_address, input int count, input bit read,
                               output bit refused);
    logic [31:0] status;
    register_write(1, {8'd0, address});
    register_write(0, command(opcode, with_address, count, read, 0));
    wait_idle();
    register_read(3, status);
    refused = status[1];
  endtask

  // ---------------------------------------------------------------------------
  // Monitors that run throughout
  // ---------------------------------------------------------------------------

  // a present clock never drops unless it was stopped or the PLLs unlocked
  bit left_loss_expected = 0;
  bit plls_dropped = 0;
  always @(negedge left_clock_present)
    if (!left_loss_expected && !plls_dropped && !ref_reset && $time > 0)
      check(0, "left clock declared lost while running");
  always @(negedge right_clock_present)
    if (!plls_dropped && !ref_reset && $time > 0) check(0, "right clock declared lost while running");

  // the copies of sys_reset for the MAC and the SRAM controller, and the one
  // the control unit keeps, assert and release with sys_reset
  always @(negedge sys_clk)
    if ($time > 0 && (sys_reset_mac !== sys_reset || sys_reset_sram !== sys_reset ||
                      dut.sys_reset_local !== sys_reset))
      check(0, "a copy of sys_reset differs from sys_reset");

  // the copies of stripe_reset for the channels, the merge unit, the shell
  // and this unit assert and release with stripe_reset
  always @(negedge stripe_clk)
    if ($time > 0 && (stripe_reset_channel !== {8{stripe_reset}} ||
                      stripe_reset_merge !== stripe_reset || stripe_reset_shell !== stripe_reset ||
                      dut.stripe_reset_local !== stripe_reset))
      check(0, "a copy of stripe_reset differs from stripe_reset");

  // the engine's buffer copy has no collision bypass, so no write may hit the
  // word it reads while it shifts
  always @(posedge sys_clk)
    if (dut.flash.buffer_write && dut.flash.state == 3'd2 &&
        dut.flash.buffer_word == dut.flash.engine_read_word)
      check(0, $sformatf("buffer write collides with the engine read of word %0d",
                         dut.flash.buffer_word));

  // stripe frame counter, Gray register in stripe_clk
  logic [31:0] stripe_count = 0;
  bit          frames_running = 0;
  int          frame_spacing = 300;
  int          spacing_left = 0;
  logic [47:0] advance_stamp [0:255];
  logic [15:0] advance_scan [0:255];
  int          last_frame;
  logic [15:0] last_scan;
  bit          advance_seen [0:255];

  task automatic clear_advances;
    for (int i = 0; i < 256; i++) advance_seen[i] = 0;
  endtask

  initial clear_advances();

  always @(posedge stripe_clk) begin
    if (stripe_reset) stripe_count <= 0;
    else if (frames_running) begin
      if (spacing_left == 0) begin
        stripe_count <= stripe_count + 1;
        spacing_left <= frame_spacing;
      end else spacing_left <= spacing_left - 1;
    end
    frame_count_gray <= stripe_reset ? 32'd0 : (stripe_count ^ (stripe_count >> 1));
  end

  // reference values: timestamp and scan position when sys sees each advance
  always @(posedge sys_clk)
    if (dut.table_of_frames.advance && dut.table_of_frames.started < 256) begin
      advance_stamp[dut.table_of_frames.started] = dut.timestamp;
      advance_scan[dut.table_of_frames.started]  = dut.scan_position;
      advance_seen[dut.table_of_frames.started]  = 1;
    end

  task automatic table_lookup(input int frame);
    @(negedge sys_clk) frame_table_frame = 12'(frame);
    repeat (2) @(negedge sys_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [31:0] value;
  bit          refused;
  int          start_modified;
  realtime     stop_time;

  initial begin
    if ($test$plusargs("vcd")) begin $dumpfile("tb_control.vcd"); $dumpvars(0, tb_control); end

    // ---- power-up: nothing leaves reset before both PLLs lock
    #2_000_000;
    check(sys_reset && stripe_reset && rx_left_reset && rx_right_reset && rgmii_rx_reset,
          "a domain left reset before PLL lock");
    check(!phy_reset_n && !sensor_reset_n, "PHY or sensor released before PLL lock");
    sys_pll_locked = 1;
    #1_000_000;
    check(sys_reset, "sys left reset with one PLL locked");
    stripe_pll_locked = 1;
    wait (!sys_reset);
    #100_000;
    check(!stripe_reset, "stripe still in reset after sys release");
    check(phy_reset_n && sensor_reset_n, "PHY or sensor still in reset");
    check(rx_left_reset && rx_right_reset, "receivers left reset before their clocks were declared present");
    wait (!rx_left_reset && !rx_right_reset && !rgmii_rx_reset);
    check(left_clock_present && right_clock_present && rgmii_clock_present, "clock not present after release");
    check(^{frame_count, frame_table_timestamp, frame_table_scan, flash_register_read_data,
            flash_clock, flash_select_n, flash_mosi, reconfigure, sensor_spi_clock, sensor_spi_select_n,
            sensor_spi_mosi, sensor_reset_n, sensor_trigger, phy_reset_n, led} !== 1'bx,
          "unknown output after reset");
    close_test("power-up sequence");

    // ---- monitors hold with drifting clocks for 50 windows
    repeat (100) begin
      #5_120_000;
      left_half_ps  = 4950 + ($urandom % 100);
      right_half_ps = 4950 + ($urandom % 100);
    end
    check(left_clock_present && right_clock_present, "drifting clock declared lost");
    close_test("monitors with drift");

    // ---- stopped left clock: its domain alone goes to reset and comes back
    left_loss_expected = 1;
    left_running = 0;
    stop_time = $realtime;
    wait (!left_clock_present);
    #1;
    check($realtime - stop_time < 2 * 10_240_000 + 1_000_000, "loss declared later than two windows");
    check(rx_left_reset, "left domain not in reset while its clock is lost");
    check(!rx_right_reset && !sys_reset && !stripe_reset, "another domain reset by the left loss");
    #5_000_000;
    left_running = 1;
    stop_time = $realtime;
    wait (left_clock_present);
    left_loss_expected = 0;
    check($realtime - stop_time < (STABLE_WINDOWS + 1) * 10_240_000 + 100_000, "return declared late");
    check($realtime - stop_time > (STABLE_WINDOWS - 1) * 10_240_000, "return declared early");
    wait (!rx_left_reset);
    check(!rx_right_reset, "right domain disturbed");
    close_test("lost clock and return");

    // ---- wrong frequency is not present
    left_loss_expected = 1;
    left_half_ps = 6250;
    #(4 * 10_240_000);
    check(!left_clock_present && rx_left_reset, "an 80 MHz clock counted as present");
    left_half_ps = 5000;
    wait (left_clock_present);
    left_loss_expected = 0;
    wait (!rx_left_reset);
    close_test("wrong frequency");

    // ---- window limits, 112 to 144 divided edges, tested two edges inside and outside
    left_loss_expected = 1;
    left_half_ps = 4507;
    #(4 * 10_240_000);
    check(left_clock_present, "142 edges a window not counted as present");
    left_half_ps = 5614;
    #(4 * 10_240_000);
    check(left_clock_present, "114 edges a window not counted as present");
    left_half_ps = 5818;
    #(4 * 10_240_000);
    check(!left_clock_present, "110 edges a window counted as present");
    left_half_ps = 5000;
    wait (left_clock_present);
    left_half_ps = 4384;
    #(4 * 10_240_000);
    check(!left_clock_present, "146 edges a window counted as present");
    left_half_ps = 5000;
    wait (left_clock_present);
    left_loss_expected = 0;
    wait (!rx_left_reset);
    close_test("window limits");

    // ---- reset requests from the register file reset one domain each
    @(negedge sys_clk) stripe_reset_request = 1;
    #200_000;
    check(stripe_reset && !rx_left_reset && !rx_right_reset && !sys_reset, "stripe request");
    @(negedge sys_clk) stripe_reset_request = 0;
    @(negedge sys_clk) left_reset_request = 1;
    #200_000;
    check(rx_left_reset && !stripe_reset && !rx_right_reset, "left request");
    @(negedge sys_clk) left_reset_request = 0;
    @(negedge sys_clk) right_reset_request = 1;
    #200_000;
    check(rx_right_reset && !rx_left_reset, "right request");
    @(negedge sys_clk) right_reset_request = 0;
    #200_000;
    check(!stripe_reset && !rx_left_reset && !rx_right_reset, "requests not released");
    close_test("reset requests");

    // ---- scan position: pixel strobes count, a frame strobe clears
    repeat (3) @(negedge sys_clk);
    scan_frame = 1; scan_pixel = 1; #40_000; scan_frame = 0; scan_pixel = 0; #40_000;
    check(dut.scan_position == 0, "pixel strobe with the frame strobe counted");
    for (int i = 0; i < 37; i++) begin
      scan_pixel = 1; #24_000; scan_pixel = 0; #24_000;
      if (i % 10 == 9) begin scan_line = 1; #24_000; scan_line = 0; #24_000; end
    end
    #100_000;
    check(dut.scan_position == 37, $sformatf("scan position %0d, expected 37", dut.scan_position));
    register_read(6, value);
    check(value == {16'd3, 16'd37}, $sformatf("scan register %h", value));
    close_test("scan position");

    // ---- strobes that rise together, resolved on either side of a clock edge
    for (int order = 0; order < 2; order++) begin
      @(posedge sys_clk) #7_800;
      if (order == 0) begin scan_frame = 1; #400; scan_pixel = 1; scan_line = 1; end
      else            begin scan_pixel = 1; scan_line = 1; #400; scan_frame = 1; end
      #40_000; scan_frame = 0; scan_pixel = 0; scan_line = 0;
      for (int i = 0; i < 3; i++) begin
        #60_000; scan_pixel = 1; scan_line = 1; #40_000; scan_pixel = 0; scan_line = 0;
      end
      #100_000;
      register_read(6, value);
      check(value == {16'd3, 16'd3}, $sformatf("strobes with the frame strobe, order %0d: scan register %h",
                                               order, value));
    end
    close_test("coincident scan strobes");

    // ---- frame table: each frame gets the timestamp and position of its start
    // nothing written yet since the sys reset
    for (int f = 0; f < 64; f++) begin
      table_lookup(f);
      check(frame_table_timestamp == 0 && frame_table_scan == 0,
            $sformatf("frame %0d found before any frame start: scan %0d, timestamp %0d",
                      f, frame_table_scan, frame_table_timestamp));
    end

    // 140 frame starts, then the table is read with the frames stopped
    frame_spacing  = 100;
    frames_running = 1;
    fork
      forever begin
        scan_pixel = 1; #32_000; scan_pixel = 0; #200_000;
      end
    join_none
    wait (frame_count >= 140);
    frames_running = 0;
    #1_000_000;
    check(frame_count >= 140 && frame_count < 256, $sformatf("frame count %0d", frame_count));

    // The newest 64 frames hit, up to 63 starts old. An older frame, one not
    // yet started and one 2048 frames away share an index with a newer entry.
    for (int f = 0; f < int'(frame_count) + 4; f++) begin
      table_lookup(f);
      if (f < int'(frame_count) && int'(frame_count) - 1 - f < 64) begin
        check(advance_seen[f], $sformatf("frame %0d start not seen", f));
        check(frame_table_scan == advance_scan[f] && frame_table_timestamp == advance_stamp[f],
              $sformatf("frame %0d, %0d starts old: scan %0d, timestamp %0d, expected %0d and %0d", f,
                        int'(frame_count) - 1 - f, frame_table_scan, frame_table_timestamp, advance_scan[f],
                        advance_stamp[f]));
      end else begin
        check(frame_table_timestamp == 0 && frame_table_scan == 0,
              $sformatf("frame %0d, %0d starts old, not zero: scan %0d, timestamp %0d", f,
                        int'(frame_count) - 1 - f, frame_table_scan, frame_table_timestamp));
      end
      if (f >= int'(frame_count) - 64 && f < int'(frame_count)) begin
        table_lookup(f + 2048);
        check(frame_table_timestamp == 0 && frame_table_scan == 0,
              $sformatf("frame %0d found in the entry of frame %0d", f + 2048, f));
      end
    end
    close_test("frame table");
    frame_spacing  = 300;
    frames_running = 1;

    // ---- stripe reset in mid-frame: count restarts, no entry is made by the reset
    last_frame = frame_count - 1;
    last_scan  = advance_scan[last_frame];
    @(negedge sys_clk) stripe_reset_request = 1;
    #300_000;
    check(frame_count == 0, "sys frame count not cleared by the stripe reset");

    // a marker in flight across the reset still finds its entry
    @(negedge sys_clk) frame_table_frame = 12'(last_frame);
    repeat (2) @(negedge sys_clk);
    check(frame_table_scan == last_scan && frame_table_timestamp != 0,
          $sformatf("frame %0d entry lost at the stripe reset: scan %0d, timestamp %0d",
                    last_frame, frame_table_scan, frame_table_timestamp));
    @(negedge sys_clk) stripe_reset_request = 0;
    clear_advances();
    #(5 * 300 * 11_111);
    check(frame_count >= 4 && frame_count <= 6, $sformatf("frame count %0d after restart", frame_count));
    check(advance_seen[0] && advance_seen[1], "frames after a stripe reset not from 0");
    close_test("stripe reset and frame table");
    frames_running = 0;

    // ---- sys reset: the entries written before it read zeros
    last_frame = frame_count - 1;
    check(last_frame >= 3, $sformatf("frame count %0d before the sys reset", frame_count));
    plls_dropped = 1;
    sys_pll_locked = 0;
    wait (sys_reset);
    #1_000_000;
    sys_pll_locked = 1;
    wait (!sys_reset);
    wait (!rx_left_reset && !rx_right_reset && !rgmii_rx_reset);
    plls_dropped = 0;
    for (int f = 0; f <= last_frame; f++) begin
      table_lookup(f);
      check(frame_table_timestamp == 0 && frame_table_scan == 0,
            $sformatf("frame %0d written before the sys reset found after it: scan %0d, timestamp %0d",
                      f, frame_table_scan, frame_table_timestamp));
    end
    close_test("frame table after a sys reset");

    // ---- flash: identification, program and read back in the primary region
    register_write(4, 0);
    flash_command(8'h9F, 0, 0, 3, 1, refused);
    register_write(4, 0);
    register_read(2, value);
    check(!refused && value[31:8] == 24'hEF4018, $sformatf("JEDEC id %h", value));

    register_write(4, 0);
    for (int i = 0; i < 8; i++) register_write(2, 32'hC0DE_0000 + i);
    start_modified = flash.modified.size();
    flash_command(8'h06, 0, 0, 0, 0, refused);
    flash_command(8'h02, 24'h00_0100, 1, 32, 0, refused);
    check(!refused && flash.modified.size() == start_modified + 1, "page program in the primary region");
    register_write(4, 0);
    flash_command(8'h03, 24'h00_0100, 1, 32, 1, refused);
    register_write(4, 0);
    for (int i = 0; i < 8; i++) begin
      register_read(2, value);
      check(value == 32'hC0DE_0000 + i, $sformatf("read back word %0d: %h", i, value));
    end
    register_write(4, 0);
    flash_command(8'h03, 24'h00_0102, 1, 3, 1, refused);
    register_write(4, 0);
    register_read(2, value);
    check(value == 32'h0000_C000, $sformatf("partial read %h", value));
    close_test("flash program and read");

    // ---- flash: writes outside the primary region and unsafe commands are refused
    start_modified = flash.modified.size();
    flash_command(8'h06, 0, 0, 0, 0, refused);
    flash_command(8'h02, 24'h40_0100, 1, 4, 0, refused);
    check(refused, "page program in the golden image not refused");
    flash_command(8'h20, 24'h40_0000, 1, 0, 0, refused);
    check(refused, "sector erase just above the primary region not refused");
    flash_command(8'hD8, 24'hFF_0000, 1, 0, 0, refused);
    check(refused, "block erase of the jump sector not refused");
    flash_command(8'hC7, 0, 0, 0, 0, refused);
    check(refused, "chip erase not refused");
    flash_command(8'h01, 0, 0, 1, 0, refused);
    check(refused, "status register write not refused");
    flash_command(8'h02, 24'h00_0000, 0, 4, 0, refused);
    check(refused, "program without address phase not refused");
    check(flash.modified.size() == start_modified, "a refused command reached the flash");
    flash_command(8'h20, 24'h3F_F000, 1, 0, 0, refused);
    check(!refused && flash.modified.size() == start_modified + 1, "sector erase at the top of the primary region");
    close_test("flash protection");

    // ---- sensor bus: only the sensor pins move
    register_write(4, 0);
    register_write(2, 32'hA5A5_0000);
    begin
      int flash_commands;
      flash_commands = flash.commands;
      register_write(0, command(8'h3C, 0, 2, 1, 1));
      wait_idle();
      check(flash.commands == flash_commands, "sensor transfer reached the flash");
    end
    register_write(4, 0);
    register_read(2, value);
    check(value[31:16] == 16'h5A5A, $sformatf("sensor read %h", value));
    close_test("sensor bus");

    // ---- reconfiguration needs its key
    register_write(7, 32'h1234_5678);
    check(!reconfigure, "reconfigure without the key");
    register_write(7, 32'h5052_4F47);
    @(negedge sys_clk);
    check(reconfigure, "reconfigure with the key");
    close_test("reconfiguration");

    $display("control: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // hard time limit
  initial begin
    #3_000_000_000;
    $display("control: time limit reached");
    $display("control: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
