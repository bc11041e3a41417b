// =============================================================================
// tb_crossings.sv : testbench of the clock-crossing library
// =============================================================================

`timescale 1ns/1ps

module tb_crossings;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition && $time > 200) begin
      errors++;
      if (errors < 10) $display("error at %0t: %s", $time, message);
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
  // Clocks
  // ---------------------------------------------------------------------------

  logic fast_clk = 0;
  logic slow_clk = 0;
  logic fast_run = 1;
  logic slow_run = 1;

  always #4.0  if (fast_run) fast_clk = ~fast_clk; else fast_clk = 0;
  always #20.3 if (slow_run) slow_clk = ~slow_clk; else slow_clk = 0;

  // ---------------------------------------------------------------------------
  // Domain resets through reset_sync, as the control unit makes them
  // ---------------------------------------------------------------------------

  logic fast_request = 1;
  logic slow_request = 1;
  logic fast_reset;
  logic slow_reset;

  reset_sync fast_reset_sync (.clk(fast_clk), .reset_in(fast_request), .reset_out(fast_reset));
  reset_sync slow_reset_sync (.clk(slow_clk), .reset_in(slow_request), .reset_out(slow_reset));

  // ---------------------------------------------------------------------------
  // FIFO A: fast write, slow read.  FIFO B: slow write, fast read.
  // ---------------------------------------------------------------------------

  localparam int WIDTH = 24;

  logic             a_write_valid, a_write_ready, a_read_valid, a_read_ready;
  logic [WIDTH-1:0] a_write_data, a_read_data;
  logic [4:0]       a_write_level, a_read_level;
  logic             b_write_valid, b_write_ready, b_read_valid, b_read_ready;
  logic [WIDTH-1:0] b_write_data, b_read_data;
  logic [4:0]       b_write_level, b_read_level;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_BITS(4)) fifo_a (
    .write_clk(fast_clk), .write_reset(fast_reset), .write_valid(a_write_valid),
    .write_data(a_write_data), .write_ready(a_write_ready), .write_level(a_write_level),
    .read_clk(slow_clk), .read_reset(slow_reset), .read_valid(a_read_valid),
    .read_data(a_read_data), .read_ready(a_read_ready), .read_level(a_read_level));

  async_fifo #(.WIDTH(WIDTH), .DEPTH_BITS(4)) fifo_b (
    .write_clk(slow_clk), .write_reset(slow_reset), .write_valid(b_write_valid),
    .write_data(b_write_data), .write_ready(b_write_ready), .write_level(b_write_level),
    .read_clk(fast_clk), .read_reset(fast_reset), .read_valid(b_read_valid),
    .read_data(b_read_data), .read_ready(b_read_ready), .read_level(b_read_level));

  // writer and reader models
  // Data is {epoch, sequence}. A writer starts a new epoch at every hold, so a
  // reader must see sequence 0 of a newer epoch first after its own hold.
  int unsigned a_seed = 11, b_seed = 23;
  logic [7:0]  a_epoch = 0, b_epoch = 0;
  logic [15:0] a_sequence = 0, b_sequence = 0;
  logic [7:0]  a_seen_epoch = 8'hFF, b_seen_epoch = 8'hFF;
  logic [15:0] a_expected = 0, b_expected = 0;
  logic        a_resync = 1, b_resync = 1;
  int          a_words = 0, b_words = 0;
  int          a_write_rate = 70, a_read_rate = 90, b_write_rate = 90, b_read_rate = 40;
  logic        a_hold_last = 1, b_hold_last = 1;
  // one word alone: the writer offers exactly one word and stops
  logic        a_one_word = 0, b_one_word = 0;
  logic        a_one_written = 0, b_one_written = 0;

  assign a_write_data = {a_epoch, a_sequence};
  assign b_write_data = {b_epoch, b_sequence};

  always @(posedge fast_clk) begin
    a_write_valid <= a_one_word ? !a_one_written && !(a_write_valid && a_write_ready)
                                : ($urandom(a_seed) % 100) < a_write_rate;
    b_read_ready  <= ($urandom(b_seed) % 100) < b_read_rate;
  end
  always @(posedge slow_clk) begin
    b_write_valid <= b_one_word ? !b_one_written && !(b_write_valid && b_write_ready)
                                : ($urandom(b_seed) % 100) < b_write_rate;
    a_read_ready  <= ($urandom(a_seed) % 100) < a_read_rate;
  end

  // write side A
  always @(posedge fast_clk) begin
    check(!(fast_reset && a_write_ready), "A write ready in reset");
    if (a_hold_last && !fifo_a.write_hold)
      check(a_write_ready, "A not ready in the first cycle after reset");
    a_hold_last <= fifo_a.write_hold;
    if (fifo_a.write_hold) begin
      if (!a_hold_last) begin a_epoch <= a_epoch + 1; end
      a_sequence <= 0;
    end else if (a_write_valid && a_write_ready) begin
      a_sequence <= a_sequence + 1;
      if (a_one_word) a_one_written <= 1;
    end
  end

  // read side A
  always @(posedge slow_clk) begin
    check(!(slow_reset && a_read_valid), "A read valid in reset");
    if (fifo_a.read_hold) a_resync <= 1;
    else if (a_read_valid && a_read_ready) begin
      if (a_resync) begin
        check(a_read_data[15:0] == 0 && a_read_data[23:16] != a_seen_epoch,
              $sformatf("A stale word %h after reset", a_read_data));
        a_resync <= 0;
      end else begin
        check(a_read_data[23:16] == a_seen_epoch && a_read_data[15:0] == a_expected,
              $sformatf("A word %h, expected %h", a_read_data, {a_seen_epoch, a_expected}));
      end
      a_seen_epoch <= a_read_data[23:16];
      a_expected   <= a_read_data[15:0] + 1;
      a_words++;
    end
  end

  // write side B
  always @(posedge slow_clk) begin
    check(!(slow_reset && b_write_ready), "B write ready in reset");
    if (b_hold_last && !fifo_b.write_hold)
      check(b_write_ready, "B not ready in the first cycle after reset");
    b_hold_last <= fifo_b.write_hold;
    if (fifo_b.write_hold) begin
      if (!b_hold_last) b_epoch <= b_epoch + 1;
      b_sequence <= 0;
    end else if (b_write_valid && b_write_ready) begin
      b_sequence <= b_sequence + 1;
      if (b_one_word) b_one_written <= 1;
    end
  end

  // read side B
  always @(posedge fast_clk) begin
    check(!(fast_reset && b_read_valid), "B read valid in reset");
    if (fifo_b.read_hold) b_resync <= 1;
    else if (b_read_valid && b_read_ready) begin
      if (b_resync) begin
        check(b_read_data[15:0] == 0 && b_read_data[23:16] != b_seen_epoch,
              $sformatf("B stale word %h after reset", b_read_data));
        b_resync <= 0;
      end else begin
        check(b_read_data[23:16] == b_seen_epoch && b_read_data[15:0] == b_expected,
              $sformatf("B word %h, expected %h", b_read_data, {b_seen_epoch, b_expected}));
      end
      b_seen_epoch <= b_read_data[23:16];
      b_expected   <= b_read_data[15:0] + 1;
      b_words++;
    end
  end

  // ---------------------------------------------------------------------------
  // Gray counter, fast to slow
  // ---------------------------------------------------------------------------

  logic [11:0] count_source = 0;
  logic [11:0] count_destination;
  logic [11:0] count_last = 0;
  int          count_fresh = 4;
  logic        count_hold;
  logic        count_enable = 1;

  always @(posedge fast_clk)
    if (fast_reset) count_source <= 0;
    else if (count_enable && ($urandom(a_seed) % 4 == 0)) count_source <= count_source + 1;

  gray_sync #(.WIDTH(12)) counter_sync (
    .source_clk(fast_clk), .source_reset(fast_reset), .source_count(count_source),
    .destination_clk(slow_clk), .destination_reset(slow_reset),
    .destination_count(count_destination), .destination_hold(count_hold));

  logic count_hold_last = 0;

  always @(posedge slow_clk) begin
    count_hold_last <= count_hold;
    if (count_hold && count_hold_last) check(count_destination == 0, "gray output not zero in hold");
    else if (count_hold) ;
    else begin
      check(count_destination >= count_last, $sformatf("gray count went back %0d to %0d", count_last, count_destination));
      check(count_destination <= count_source, "gray count ahead of source");
      if (count_fresh == 0)
        check(count_destination - count_last <= 12'd16, $sformatf("gray count jumped %0d to %0d", count_last, count_destination));
    end
    count_last  <= count_destination;
    count_fresh <= count_hold ? 4 : (count_fresh > 0 ? count_fresh - 1 : 0);
  end

  // ---------------------------------------------------------------------------
  // Pulse and word crossings, slow to fast
  // ---------------------------------------------------------------------------

  logic        pulse_request = 0;
  logic        pulse_busy;
  logic        pulse_out;
  int          pulses_sent = 0;
  int          pulses_seen = 0;

  pulse_sync pulses (
    .source_clk(slow_clk), .source_reset(slow_reset), .source_pulse(pulse_request), .source_busy(pulse_busy),
    .destination_clk(fast_clk), .destination_reset(fast_reset), .destination_pulse(pulse_out));

  always @(posedge slow_clk) begin
    pulse_request <= $urandom(b_seed) % 3 == 0;
    if (pulse_request && !pulse_busy) pulses_sent++;
  end
  always @(posedge fast_clk) if (pulse_out) pulses_seen++;

  logic        word_valid = 0;
  logic [31:0] word_data = 0;
  logic        word_ready;
  logic        word_out_valid;
  logic [31:0] word_out;
  logic [31:0] word_expected = 32'h1000;
  logic        word_resync = 1;

  bus_sync #(.WIDTH(32)) words (
    .source_clk(fast_clk), .source_reset(fast_reset), .source_valid(word_valid), .source_data(word_data),
    .source_ready(word_ready), .destination_clk(slow_clk), .destination_reset(slow_reset),
    .destination_valid(word_out_valid), .destination_data(word_out));

  always @(posedge fast_clk) begin
    if (word_valid && word_ready) word_data <= word_data + 32'h1;
    if (!(word_valid && word_ready)) word_valid <= 1;
    if (word_data == 0) word_data <= 32'h1000;
  end
  always @(posedge slow_clk)
    // A word in flight is lost when either side resets.
    if (slow_reset || words.handshake.destination_hold) word_resync <= 1;
    else if (word_out_valid) begin
      check(word_out == word_expected || (word_resync && word_out > word_expected),
            $sformatf("word %h, expected %h", word_out, word_expected));
      word_expected <= word_out + 1;
      word_resync   <= 0;
    end

  // ---------------------------------------------------------------------------
  // Register slice, ready copy against direct ready
  // ---------------------------------------------------------------------------

  localparam int SLICE_WIDTH = 20;

  int unsigned            slice_seed = 37;
  int                     slice_offer_rate = 0, slice_take_rate = 0;
  int                     slice_reset_rate = 0;
  int                     slice_reset_left = 0;
  logic                   slice_reset_request = 1;
  logic                   slice_reset;
  logic                   slice_offer = 0, slice_take = 0;
  logic                   slice_flip_valid = 0, slice_flip_ready = 0;
  logic                   slice_in_valid, slice_out_ready;
  logic [SLICE_WIDTH-1:0] slice_in_data;
  logic [3:0]             slice_epoch = 0;
  logic [15:0]            slice_sequence = 0;

  logic                   copy_in_ready, copy_out_valid;
  logic [SLICE_WIDTH-1:0] copy_out_data;
  logic                   direct_in_ready, direct_out_valid;
  logic [SLICE_WIDTH-1:0] direct_out_data;

  assign slice_reset     = slice_reset_request || slice_reset_left > 0;
  assign slice_in_valid  = slice_offer ^ slice_flip_valid;
  assign slice_out_ready = slice_take ^ slice_flip_ready;
  assign slice_in_data   = {slice_epoch, slice_sequence};

  register_slice #(.WIDTH(SLICE_WIDTH), .READY_COPY(1'b1)) slice_copy (
    .clk(fast_clk), .reset(slice_reset),
    .in_valid(slice_in_valid), .in_data(slice_in_data), .in_ready(copy_in_ready),
    .out_valid(copy_out_valid), .out_data(copy_out_data), .out_ready(slice_out_ready));

  register_slice #(.WIDTH(SLICE_WIDTH), .READY_COPY(1'b0)) slice_direct (
    .clk(fast_clk), .reset(slice_reset),
    .in_valid(slice_in_valid), .in_data(slice_in_data), .in_ready(direct_in_ready),
    .out_valid(direct_out_valid), .out_data(direct_out_data), .out_ready(slice_out_ready));

  // sender and resets
  // The sender follows the copy instance's in_ready. The direct instance sees
  // the same inputs and must match it at every port.
  always @(posedge fast_clk) begin
    slice_offer <= ($urandom(slice_seed) % 100) < slice_offer_rate;
    slice_take  <= ($urandom(slice_seed) % 100) < slice_take_rate;
    if (slice_reset_left > 0) slice_reset_left <= slice_reset_left - 1;
    else if (slice_reset_rate > 0 && $urandom(slice_seed) % slice_reset_rate == 0)
      slice_reset_left <= 1 + $urandom(slice_seed) % 3;

    if (slice_reset) begin
      slice_epoch    <= slice_epoch + 1;
      slice_sequence <= 0;
    end else if (slice_in_valid && copy_in_ready) begin
      slice_sequence <= slice_sequence + 1;
    end
  end

  // scoreboard
  logic [SLICE_WIDTH-1:0] slice_queue[$];
  int                     slice_words_in = 0, slice_words_out = 0;
  int                     slice_resets = 0;
  logic                   slice_reset_last = 1;

  always @(posedge fast_clk) begin
    slice_reset_last <= slice_reset;
    if (slice_reset) begin
      if (!slice_reset_last) slice_resets++;
      slice_queue.delete();
    end else begin
      check(copy_in_ready === direct_in_ready && copy_out_valid === direct_out_valid &&
            copy_out_data === direct_out_data,
            $sformatf("slice copy %b %b %h, direct %b %b %h", copy_in_ready, copy_out_valid,
                      copy_out_data, direct_in_ready, direct_out_valid, direct_out_data));
      if (copy_out_valid && slice_out_ready) begin
        if (slice_queue.size() == 0)
          check(0, $sformatf("slice word %h out with none offered", copy_out_data));
        else begin
          check(copy_out_data === slice_queue[0],
                $sformatf("slice word %h, expected %h", copy_out_data, slice_queue[0]));
          void'(slice_queue.pop_front());
        end
        slice_words_out++;
      end
      if (slice_in_valid && copy_in_ready) begin
        slice_queue.push_back(slice_in_data);
        slice_words_in++;
      end
    end
  end

  // in_ready against in_valid and out_ready
  // Both inputs are flipped for a moment in the low phase of the clock, one
  // at a time and together. in_ready must not move, as it comes from
  // flip-flops only. The probe runs from the release of the first slice reset
  // to keep its errors out of the other cases.
  logic slice_copy_seen, slice_direct_seen;

  task automatic probe_ready(input string inputs);
    #0.4;
    check(copy_in_ready === slice_copy_seen && direct_in_ready === slice_direct_seen,
          $sformatf("slice in_ready moved with %s", inputs));
  endtask

  always @(negedge fast_clk) if (!slice_reset_request) begin
    slice_copy_seen   = copy_in_ready;
    slice_direct_seen = direct_in_ready;
    slice_flip_valid  = 1;
    probe_ready("in_valid");
    slice_flip_ready  = 1;
    probe_ready("in_valid and out_ready");
    slice_flip_valid  = 0;
    probe_ready("out_ready");
    slice_flip_ready  = 0;
  end

  // throughput with out_ready held high
  logic slice_stream = 0;

  always @(posedge fast_clk)
    if (slice_stream && !slice_reset)
      check(slice_in_valid && copy_in_ready && copy_out_valid && slice_out_ready,
            $sformatf("slice bubble, in_ready %b out_valid %b", copy_in_ready, copy_out_valid));

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic run_for(input int nanoseconds);
    #(nanoseconds);
  endtask

  initial begin
    if ($test$plusargs("vcd")) begin $dumpfile("tb_crossings.vcd"); $dumpvars(0, tb_crossings); end
    #100;
    fast_request = 0;
    slow_request = 0;

    // normal traffic
    run_for(40000);
    check(a_words > 400 && b_words > 400, $sformatf("too few words %0d %0d", a_words, b_words));
    check(pulses_seen == pulses_sent || pulses_seen == pulses_sent - 1, $sformatf("pulses %0d sent %0d seen", pulses_sent, pulses_seen));
    check(count_destination > 100, "gray count did not advance");
    close_test("traffic");

    // fast domain alone in mid-traffic, short pulse
    @(posedge fast_clk); #1 fast_request = 1;
    @(posedge fast_clk); #1 fast_request = 0;
    run_for(20000);
    check(a_words > 900 && b_words > 900, "traffic did not resume after fast reset");
    close_test("fast reset alone");

    // slow domain alone in mid-traffic
    @(posedge slow_clk); #1 slow_request = 1;
    @(posedge slow_clk); #1 slow_request = 0;
    run_for(20000);
    close_test("slow reset alone");

    // both at once, released at different times
    #3 slow_request = 1; fast_request = 1;
    run_for(500);
    fast_request = 0;
    run_for(700);
    slow_request = 0;
    run_for(20000);
    close_test("both resets");

    // slow clock stopped, reset asserted while stopped
    // The writer of B and reader of A sit in the stopped domain.
    slow_run = 0;
    run_for(2000);
    slow_request = 1;
    run_for(2000);
    check(!b_read_valid, "B read valid while its writer clock is stopped and reset");
    check(fifo_a.write_hold, "A writer not held while its reader is stopped and reset");
    slow_run = 1;
    run_for(1000);
    slow_request = 0;
    run_for(30000);
    check(b_resync == 0 && a_resync == 0, "traffic did not resume after clock return");
    close_test("stopped clock");

    // full and empty at both ratios
    a_write_rate = 100; a_read_rate = 10; b_write_rate = 100; b_read_rate = 5;
    run_for(20000);
    a_write_rate = 5; a_read_rate = 100; b_write_rate = 10; b_read_rate = 100;
    run_for(20000);
    close_test("full and empty");

    // one word into an empty FIFO reaches the reader on its own, without a
    // second write behind it, also as the first word after a reset: the
    // writers stop, both domains are reset and released, each writer offers
    // one word, and it must be read within about 60 slow clock periods
    a_write_rate = 0; b_write_rate = 0; a_read_rate = 100; b_read_rate = 100;
    run_for(2000);
    slow_request = 1; fast_request = 1;
    run_for(500);
    slow_request = 0; fast_request = 0;
    run_for(5000);
    begin
      int a_before, b_before;
      a_before = a_words; b_before = b_words;
      check(!a_read_valid && !b_read_valid, "FIFOs not drained before the single word");
      a_one_word = 1; b_one_word = 1;
      run_for(2500);
      check(a_one_written && b_one_written, "single word not written");
      check(a_words == a_before + 1, $sformatf("A single word: %0d words read, expected 1", a_words - a_before));
      check(b_words == b_before + 1, $sformatf("B single word: %0d words read, expected 1", b_words - b_before));
    end
    close_test("single word");

    // register slice, random traffic with resets
    @(posedge fast_clk); #1 slice_reset_request = 0;
    slice_reset_rate = 300;
    slice_offer_rate = 60; slice_take_rate = 60;
    repeat (3000) @(posedge fast_clk);
    slice_offer_rate = 90; slice_take_rate = 30;
    repeat (1500) @(posedge fast_clk);
    slice_offer_rate = 30; slice_take_rate = 90;
    repeat (1500) @(posedge fast_clk);

    // drain
    slice_reset_rate = 0;
    slice_offer_rate = 0; slice_take_rate = 100;
    repeat (10) @(posedge fast_clk);
    #1 check(slice_queue.size() == 0 && !copy_out_valid,
             $sformatf("slice kept %0d words after draining", slice_queue.size()));
    check(slice_words_out > 1500 && slice_resets > 10,
          $sformatf("slice moved %0d words through %0d resets", slice_words_out, slice_resets));
    close_test("slice traffic");

    // one word a cycle, from a full stage
    slice_offer_rate = 100; slice_take_rate = 0;
    repeat (10) @(posedge fast_clk);
    slice_take_rate = 100;
    repeat (3) @(posedge fast_clk);
    #1 slice_stream = 1;
    begin
      int in_before, out_before;
      in_before  = slice_words_in;
      out_before = slice_words_out;
      repeat (500) @(posedge fast_clk);
      #1 slice_stream = 0;
      check(slice_words_in - in_before == 500 && slice_words_out - out_before == 500,
            $sformatf("slice passed %0d in, %0d out in 500 cycles", slice_words_in - in_before,
                      slice_words_out - out_before));
    end
    slice_offer_rate = 0;
    repeat (10) @(posedge fast_clk);
    #1 check(slice_queue.size() == 0, $sformatf("slice kept %0d words after the stream", slice_queue.size()));
    close_test("slice throughput");

    $display("words A %0d, B %0d, pulses %0d, count %0d, slice %0d in %0d resets", a_words, b_words,
             pulses_seen, count_destination, slice_words_out, slice_resets);
    $display("crossings: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
