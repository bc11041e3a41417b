// =============================================================================
// tb_rx.sv : receivers and stripe sequencer, bit-level lanes
// =============================================================================
`timescale 1ps / 1ps

module tb_rx;

  localparam int MAX_ROWS   = 4096;
  localparam int MAX_FRAMES = 512;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic ref_clk    = 1'b0;
  logic stripe_clk = 1'b0;
  logic ref_reset  = 1'b1;
  logic stripe_reset = 1'b1;
  logic [1:0] rx_reset = 2'b11;

  always #20000 ref_clk = ~ref_clk;

  // 90 MHz, 11111 ps, alternating half periods
  int stripe_high_ps = 5556;
  int stripe_low_ps  = 5555;

  initial forever begin
    #(stripe_low_ps)  stripe_clk = 1'b1;
    #(stripe_high_ps) stripe_clk = 1'b0;
  end

  // ===========================================================================
  // Scenario state
  // ===========================================================================

  string scenario;
  int    passed = 0;
  int    failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("pass: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  // sensor settings per side
  int        lane_skew_ps [2][8];
  bit [7:0]  lane_swapped [2];
  bit [55:0] lane_delay   [2];
  bit [7:0]  lane_invert  [2];
  bit        clock_running [2];
  int        drift_ps = 2;

  // ===========================================================================
  // Row schedule, shared by both sides
  // ===========================================================================

  // A row time k is a frame sync or a pixel row. The schedule is filled in
  // order, on demand, from the frame length and the position of the next sync.
  int frame_length  = 12;
  int row_base      = 500;
  int next_sync_k   = 8;
  int filled_upto   = -1;
  int current_frame = 0;
  int last_sync_k   = -1;

  bit sched_is_sync [MAX_ROWS];
  int sched_row     [MAX_ROWS];
  int sched_frame   [MAX_ROWS];
  int frame_sync_k  [MAX_FRAMES];
  int frame_rows    [MAX_FRAMES];

  function automatic void fill_upto(input int k);
    while (filled_upto < k) begin
      int n;
      n = filled_upto + 1;
      if (n == next_sync_k) begin
        if (current_frame > 0) frame_rows[current_frame] = n - last_sync_k - 1;
        current_frame++;
        frame_sync_k[current_frame] = n;
        frame_rows[current_frame]   = 0;
        last_sync_k       = n;
        next_sync_k       = n + frame_length + 1;
        sched_is_sync[n]  = 1'b1;
        sched_row[n]      = 0;
      end else begin
        sched_is_sync[n]  = 1'b0;
        sched_row[n]      = (last_sync_k < 0) ? row_base + n : row_base + (n - last_sync_k - 1);
      end
      sched_frame[n] = current_frame;
      filled_upto    = n;
    end
  endfunction

  // pixel values carry the sensor frame in column 0 of every stripe
  function automatic int pixel_at(input int frame, input int row, input int column);
    bit [31:0] h;
    if (column % 128 == 0) return 4 + (frame % 1000);
    h = frame * 32'd7919 + row * 32'd104729 + column * 32'd1299709;
    h = h ^ (h >> 13);
    h = h * 32'd2654435761;
    h = h ^ (h >> 16);
    return 4 + int'(h % 32'd1016);
  endfunction

  // word errors injected at the sensor
  int inject_count = 0;
  int inject_side  [16];
  int inject_lane  [16];
  int inject_k     [16];
  int inject_word  [16];
  bit [9:0] inject_mask [16];

  task automatic inject(input int side, input int lane, input int k, input int word, input bit [9:0] mask);
    inject_side[inject_count] = side;
    inject_lane[inject_count] = lane;
    inject_k[inject_count]    = k;
    inject_word[inject_count] = word;
    inject_mask[inject_count] = mask;
    inject_count++;
  endtask

  function automatic bit [9:0] word_at(input int side, input int lane, input int k, input int w);
    bit [9:0] value;
    int row;
    row = sched_row[k];
    case (w)
      0:       value = 10'h3FF;
      1, 2:    value = 10'h000;
      3:       value = sched_is_sync[k] ? 10'h30F : 10'h0F0;
      4:       value = 10'h200 | 10'(row >> 5);
      5:       value = 10'h200 | 10'(row & 31);
      default: value = 10'h155;
    endcase
    if (w >= 14 && !sched_is_sync[k])
      value = 10'(pixel_at(sched_frame[k], row, side * 512 + lane * 64 + (w - 14)));
    for (int i = 0; i < inject_count; i++)
      if (inject_side[i] == side && inject_lane[i] == lane && inject_k[i] == k && inject_word[i] == w)
        value = value ^ inject_mask[i];
    return value;
  endfunction

  // ===========================================================================
  // Sensor sides
  // ===========================================================================

  // Both sides run from one sensor clock: the same bit period sequence, the
  // right side a fixed 1.3 ns behind. Data is centred on the forwarded clock.
  logic [1:0]  pad_clock = 2'b00;
  logic [15:0] pad_lane  = '0;
  int          side_row  [2];

  function automatic int bit_period(input longint n);
    longint phase;
    phase = (n / 1000) % 8;
    case (int'(phase))
      0, 4:    return 2500;
      1, 2, 3: return 2500 + drift_ps;
      default: return 2500 - drift_ps;
    endcase
  endfunction

  for (genvar s = 0; s < 2; s++) begin : sensor
    initial begin
      bit [9:0] words [8][78];
      longint   n;
      int       period;
      n = 0;
      side_row[s] = 0;
      #(1000 + 1300 * s);
      for (int k = 0; k < MAX_ROWS; k++) begin
        side_row[s] = k;
        fill_upto(k);
        for (int l = 0; l < 8; l++)
          for (int w = 0; w < 78; w++)
            words[l][w] = word_at(s, l, k, w);
        for (int w = 0; w < 78; w++)
          for (int b = 9; b >= 0; b--) begin
            period = bit_period(n);
            if (clock_running[s])
              for (int l = 0; l < 8; l++)
                pad_lane[8*s+l] <= #(lane_skew_ps[s][l]) words[l][w][b] ^ lane_swapped[s][l];
            #(period / 2);
            if (clock_running[s]) pad_clock[s] = ~pad_clock[s];
            #(period - period / 2);
            n++;
          end
      end
    end
  end

  // ===========================================================================
  // Devices under test
  // ===========================================================================

  logic [1:0]  rx_clk;
  logic [1:0]  trained;
  logic [15:0] lane_locked;
  logic [31:0] row_error_count;
  logic [31:0] row_overflow_count;
  logic [31:0] training_loss_count;
  logic [1:0]  row_available;
  logic [3:0]  row_kind;
  logic [19:0] row_number_side;
  logic [13:0] row_read_column;
  logic [79:0] row_read_pixels;
  logic [1:0]  row_release;
  logic [1:0]  side_trained;

  for (genvar s = 0; s < 2; s++) begin : side
    sensor_receiver receiver (
      .pad_clock           (pad_clock[s]),
      .pad_lane            (pad_lane[8*s +: 8]),
      .ref_clk             (ref_clk),
      .ref_reset           (ref_reset),
      .rx_clk              (rx_clk[s]),
      .rx_reset            (rx_reset[s]),
      .lane_delay          (lane_delay[s]),
      .lane_invert         (lane_invert[s]),
      .trained             (trained[s]),
      .lane_locked         (lane_locked[8*s +: 8]),
      .row_error_count     (row_error_count[16*s +: 16]),
      .row_overflow_count  (row_overflow_count[16*s +: 16]),
      .training_loss_count (training_loss_count[16*s +: 16]),
      .stripe_clk          (stripe_clk),
      .stripe_reset        (stripe_reset),
      .row_available       (row_available[s]),
      .row_kind            (row_kind[2*s +: 2]),
      .row_number          (row_number_side[10*s +: 10]),
      .row_read_column     (row_read_column[7*s +: 7]),
      .row_read_pixels     (row_read_pixels[40*s +: 40]),
      .row_release         (row_release[s]),
      .side_trained        (side_trained[s])
    );
  end

  logic        frame_start;
  logic [31:0] frame_number;
  logic        row_start;
  logic [9:0]  row_number;
  logic        pixel_valid;
  logic [6:0]  pixel_column;
  logic [79:0] pixel_value;
  logic        frame_end;
  logic [3:0]  frame_flags;
  logic [9:0]  first_lost_row;
  logic [31:0] frame_count;
  logic        acquire = 1'b1;

  stripe_sequencer sequencer (
    .stripe_clk            (stripe_clk),
    .stripe_reset          (stripe_reset),
    .acquire               (acquire),
    .left_row_available    (row_available[0]),
    .left_row_kind         (row_kind[1:0]),
    .left_row_number       (row_number_side[9:0]),
    .left_row_read_column  (row_read_column[6:0]),
    .left_row_read_pixels  (row_read_pixels[39:0]),
    .left_row_release      (row_release[0]),
    .left_side_trained     (side_trained[0]),
    .right_row_available   (row_available[1]),
    .right_row_kind        (row_kind[3:2]),
    .right_row_number      (row_number_side[19:10]),
    .right_row_read_column (row_read_column[13:7]),
    .right_row_read_pixels (row_read_pixels[79:40]),
    .right_row_release     (row_release[1]),
    .right_side_trained    (side_trained[1]),
    .frame_start           (frame_start),
    .frame_number          (frame_number),
    .row_start             (row_start),
    .row_number            (row_number),
    .pixel_valid           (pixel_valid),
    .pixel_column          (pixel_column),
    .pixel_value           (pixel_value),
    .frame_end             (frame_end),
    .frame_flags           (frame_flags),
    .first_lost_row        (first_lost_row),
    .frame_count           (frame_count)
  );

  // ===========================================================================
  // Stripe bus monitor
  // ===========================================================================

  int  frames_closed = 0;
  bit  frame_open    = 1'b0;
  int  open_number;
  int  open_sensor;
  int  open_rows;
  bit  open_rows_ok;
  int  open_last_row;
  int  closed_number [MAX_FRAMES];
  int  closed_sensor [MAX_FRAMES];
  int  closed_rows   [MAX_FRAMES];
  bit  closed_rows_ok[MAX_FRAMES];
  int  closed_flags  [MAX_FRAMES];
  int  closed_lost   [MAX_FRAMES];
  time closed_time   [MAX_FRAMES];

  int  pixel_errors    = 0;
  int  pairing_errors  = 0;
  int  spacing_errors  = 0;
  int  protocol_errors = 0;
  int  gap_errors      = 0;
  int  back_to_back    = 0;
  int  unknown_errors  = 0;
  int  idle_starts     = 0;

  // head fields are only defined while a row is available
  function automatic bit [1:0] heads_unknown;
    bit [1:0] unknown;
    unknown = 2'b00;
    for (int s = 0; s < 2; s++)
      if (row_available[s] && ($isunknown(row_kind[2*s +: 2]) || $isunknown(row_number_side[10*s +: 10])))
        unknown[s] = 1'b1;
    return unknown;
  endfunction
  int  next_number     = 0;
  longint cycle        = 0;
  longint last_row_start = -1000;
  int  row_sensor;
  int  expected_column;
  int  bursts          = 0;
  bit  reset_seen      = 1'b0;
  longint frame_start_cycle = 0;
  longint last_pixel_cycle  = 0;

  always @(posedge stripe_clk) begin
    cycle++;
    if (stripe_reset) begin
      if (reset_seen && (frame_start || row_start || pixel_valid || frame_end)) protocol_errors++;
      if (reset_seen && (row_available != 2'b00 || row_release != 2'b00)) protocol_errors++;
      reset_seen  = 1'b1;
      frame_open  = 1'b0;
      next_number = 0;
    end else begin
      reset_seen = 1'b0;
      // one call per signal, because Icarus misreads some concatenations here
      if ($isunknown(frame_start) || $isunknown(row_start) || $isunknown(pixel_valid) ||
          $isunknown(frame_end) || $isunknown(row_release) || $isunknown(row_available) ||
          heads_unknown() != 2'b00)
        unknown_errors++;
      if (pixel_valid && $isunknown(pixel_value)) unknown_errors++;
      if ((frame_start || frame_end) &&
          ($isunknown(frame_number) || $isunknown(frame_flags) || $isunknown(first_lost_row)))
        unknown_errors++;
      if (int'(frame_start) + int'(row_start) + int'(frame_end) > 1) protocol_errors++;

      if (frame_start) begin
        if (!acquire) idle_starts++;
        if (frame_open) protocol_errors++;
        if (frame_number != next_number || frame_count != next_number + 1) protocol_errors++;
        next_number   = frame_number + 1;
        frame_start_cycle = cycle;
        frame_open    = 1'b1;
        open_number   = frame_number;
        open_sensor   = -1;
        open_rows     = 0;
        open_rows_ok  = 1'b1;
        open_last_row = -1;
      end

      if (row_start) begin
        if (!frame_open) protocol_errors++;
        if (cycle - last_row_start < 175) spacing_errors++;
        if (cycle - last_row_start == 175) back_to_back++;
        if (frame_open && open_rows == 0 && cycle - frame_start_cycle < 3) gap_errors++;
        last_row_start  = cycle;
        expected_column = 0;
        row_sensor      = -1;
        open_rows++;
        if (int'(row_number) <= open_last_row) open_rows_ok = 1'b0;
        open_last_row = row_number;
      end

      if (pixel_valid) begin
        if (pixel_column != expected_column) protocol_errors++;
        if (pixel_column == 0 && cycle - last_row_start != 3) gap_errors++;
        last_pixel_cycle = cycle;
        expected_column = pixel_column + 1;
        for (int s = 0; s < 8; s++) begin
          int value;
          value = pixel_value[10*s +: 10];
          if (pixel_column == 0) begin
            if (s == 0) row_sensor = value - 4;
            else if (value - 4 != row_sensor) pairing_errors++;
          end else if (value != pixel_at(row_sensor, row_number, 128 * s + pixel_column)) begin
            pixel_errors++;
          end
        end
        if (pixel_column == 0) begin
          if (open_sensor < 0) open_sensor = row_sensor;
          else if (open_sensor != row_sensor) pairing_errors++;
        end
        if (pixel_column == 127) bursts++;
      end

      if (frame_end) begin
        if (!frame_open) protocol_errors++;
        if (frame_open && open_rows > 0 && cycle - last_pixel_cycle < 4) gap_errors++;
        frame_open = 1'b0;
        closed_number[frames_closed]  = open_number;
        closed_sensor[frames_closed]  = open_sensor;
        closed_rows[frames_closed]    = open_rows;
        closed_rows_ok[frames_closed] = open_rows_ok;
        closed_flags[frames_closed]   = frame_flags;
        closed_lost[frames_closed]    = first_lost_row;
        closed_time[frames_closed]    = $time;
        $display("%0t frame %0d sensor %0d rows %0d flags %b first lost %0d",
                 $time, open_number, open_sensor, open_rows, frame_flags, first_lost_row);
        frames_closed++;
      end
    end
  end

  // a complete frame holds every row of its sensor frame in order
  function automatic bit frame_complete(input int i);
    int f;
    f = closed_sensor[i];
    return closed_flags[i] == 0 && f > 0 && closed_rows_ok[i] && closed_rows[i] == frame_rows[f];
  endfunction

  // ===========================================================================
  // Sequences
  // ===========================================================================

  task automatic release_rx(input int s);
    @(posedge rx_clk[s]);
    rx_reset[s] <= 1'b0;
  endtask

  task automatic start_all;
    #200000;
    ref_reset = 1'b0;
    @(posedge stripe_clk);
    stripe_reset <= 1'b0;
  endtask

  // Polled, because a wait on an array word does not wake up in every
  // simulator.
  task automatic wait_row(input int s, input int k);
    while (side_row[s] < k) @(posedge ref_clk);
  endtask

  task automatic wait_rows(input int count);
    wait_row(0, side_row[0] + count);
  endtask

  task automatic wait_trained(input int s, input int limit_rows, output bit ok);
    int target;
    target = side_row[0] + limit_rows;
    ok = 1'b0;
    while (side_row[0] < target && !ok) begin
      @(posedge stripe_clk);
      ok = trained[s];
    end
  endtask

  // row time of pixel row `offset` in the first frame that starts after k
  function automatic int row_after(input int k, input int offset);
    fill_upto(k + 2 * (frame_length + 1));
    k = k + 1;
    while (!sched_is_sync[k]) k++;
    return k + 1 + offset;
  endfunction

  task automatic basic_checks;
    check(pixel_errors == 0,    "pixels match the sensor");
    check(pairing_errors == 0,  "left and right rows come from one sensor frame");
    check(spacing_errors == 0,  "row_start pulses at least 175 cycles apart");
    check(protocol_errors == 0, "stripe bus order and frame numbering");
    check(gap_errors == 0,      "stripe bus gaps around rows and frames");
    check(unknown_errors == 0,  "no unknown value on the stripe bus or the heads");
    check(!($isunknown(trained) || $isunknown(lane_locked) || $isunknown(row_error_count) ||
            $isunknown(row_overflow_count) || $isunknown(training_loss_count) ||
            $isunknown(side_trained)), "receiver status known");
    check(row_overflow_count == 0, "no row buffer overflow");
  endtask

  task automatic count_complete(input int from, output int count);
    count = 0;
    for (int i = from; i < frames_closed; i++) if (frame_complete(i)) count++;
  endtask

  // default side setup: skews of whole and part bits up to two word times,
  // swapped pairs on two lanes, one lane whose eye needs the input delay
  task automatic default_sides;
    int skews [8] = '{0, 700, 2600, 9100, 25000, 31250, 3750, 50000};
    for (int s = 0; s < 2; s++) begin
      for (int l = 0; l < 8; l++) lane_skew_ps[s][l] = skews[(l + 3 * s) % 8];
      lane_swapped[s]  = (s == 0) ? 8'b0000_0101 : 8'b1000_0010;
      lane_invert[s]   = lane_swapped[s];
      lane_delay[s]    = '0;
      for (int l = 0; l < 8; l++)
        if (lane_skew_ps[s][l] % 2500 == 1250) lane_delay[s][7*l +: 7] = 7'd50;
      clock_running[s] = 1'b1;
    end
  endtask

  // ===========================================================================
  // Scenarios
  // ===========================================================================

  // Both sides train, frames pair and every pixel arrives in column order.
  task automatic scenario_basic;
    bit ok;
    int complete;
    time released;
    default_sides();
    start_all();
    release_rx(0);
    release_rx(1);
    released = $time;
    wait_trained(0, 40, ok);
    check(ok, "left side trains");
    wait_trained(1, 40, ok);
    check(ok, "right side trains");
    $display("both sides trained %0t ps after rx_reset ended", $time - released);
    check(lane_locked == 16'hFFFF, "all sixteen lanes locked");
    wait_rows(8 * (frame_length + 1));
    count_complete(0, complete);
    check(complete >= 6, $sformatf("six complete frames after training (%0d)", complete));
    check(frame_complete(frames_closed - 1) && frame_complete(frames_closed - 2),
          "last frames complete");
    check(row_error_count == 0, "no row errors");
    check(training_loss_count == 0, "training never lost");
    basic_checks();
  endtask

  // A lane whose eye sits on the sampling edge samples noise at every bit
  // change without its delay. It can still find the sync now and then (a sync
  // has only two bit changes), but the left side never gives a whole frame.
  task automatic scenario_delay;
    bit ok;
    int complete;
    default_sides();
    lane_delay[0][7*6 +: 7] = 7'd0;
    start_all();
    release_rx(0);
    release_rx(1);
    wait_trained(1, 40, ok);
    check(ok, "right side trains with its delays");
    wait_rows(6 * (frame_length + 1));
    count_complete(0, complete);
    check(complete == 0, "no whole frame with left lane 6 on the sampling edge");
    ok = frames_closed >= 5;
    for (int i = 0; i < frames_closed; i++)
      if ((closed_flags[i] & 4'b0100) == 0) ok = 1'b0;
    check(ok, "every frame closes with the left side missing");
    check((lane_locked[7:0] & 8'b1011_1111) == 8'b1011_1111, "the other left lanes lock");
    basic_checks();
  endtask

  // Word errors in the overhead end a frame as partial, and a lane that misses
  // two syncs in a row drops training and rejoins at a later frame sync.
  task automatic scenario_errors;
    bit ok;
    int k;
    int f;
    int first;
    int complete;
    int index;
    default_sides();
    start_all();
    release_rx(0);
    release_rx(1);
    wait_trained(0, 40, ok);
    wait_trained(1, 40, ok);
    wait_rows(3 * (frame_length + 1));

    // row number error, left lane 3, fifth row of a frame
    k = row_after(side_row[0] + 2, 4);
    f = sched_frame[k];
    inject(0, 3, k, 5, 10'h004);
    first = frames_closed;
    wait_row(0, k + 3 * (frame_length + 1));
    index = -1;
    for (int i = first; i < frames_closed; i++) if (closed_sensor[i] == f) index = i;
    check(index >= 0 && closed_flags[index] == 4'b0110 && closed_lost[index] == sched_row[k],
          "row number error: partial, left missing, first lost row");
    check(index >= 0 && closed_rows[index] == 4, "row number error: rows before it kept");
    check(row_error_count[15:0] == 1, "row number error counted once");
    check(index >= 0 && index + 1 < frames_closed && frame_complete(index + 1),
          "row number error: next frame complete");

    // one sync word lost on right lane 5: lane stays locked, row flagged
    k = row_after(side_row[0] + 2, 2);
    f = sched_frame[k];
    inject(1, 5, k, 0, 10'h020);
    first = frames_closed;
    wait_row(0, k + 3 * (frame_length + 1));
    index = -1;
    for (int i = first; i < frames_closed; i++) if (closed_sensor[i] == f) index = i;
    check(index >= 0 && closed_flags[index] == 4'b1010 && closed_lost[index] == sched_row[k],
          "single sync loss: partial, right missing, first lost row");
    check(training_loss_count[31:16] == 0, "single sync loss keeps training");

    // two syncs lost on left lane 2: lock lost, frame partial, rejoin
    k = row_after(side_row[0] + 2, 3);
    f = sched_frame[k];
    inject(0, 2, k, 1, 10'h001);
    inject(0, 2, k + 1, 1, 10'h001);
    first = frames_closed;
    wait_row(0, k + 5 * (frame_length + 1));
    index = -1;
    for (int i = first; i < frames_closed; i++) if (closed_sensor[i] == f) index = i;
    check(training_loss_count[15:0] == 1, "two sync losses drop left training once");
    check(index >= 0 && (closed_flags[index] & 4'b0110) == 4'b0110,
          "two sync losses: partial, left missing");
    count_complete(first, complete);
    check(complete >= 2, "two sync losses: left side rejoins");
    basic_checks();
  endtask

  // The right clock stops for five frames. The stall ends the frame as partial
  // before the clock monitor's rx_reset (6 us later) arrives, every left frame
  // sync in the outage gives a dropped frame, and the right side rejoins.
  task automatic scenario_stop;
    bit ok;
    int k;
    int f;
    int first;
    int index;
    int dropped;
    int rejoin;
    int return_frame;
    time reset_time;
    default_sides();
    start_all();
    release_rx(0);
    release_rx(1);
    wait_trained(0, 40, ok);
    wait_trained(1, 40, ok);
    wait_rows(3 * (frame_length + 1));

    k = row_after(side_row[0] + 2, 6);
    f = sched_frame[k];
    wait_row(1, k);
    first = frames_closed;
    clock_running[1] = 1'b0;
    #6000000;
    reset_time = $time;
    rx_reset[1] = 1'b1;
    wait_row(0, k + 5 * (frame_length + 1));
    clock_running[1] = 1'b1;
    return_frame = sched_frame[side_row[0]];
    #10000000;
    release_rx(1);
    wait_row(0, k + 16 * (frame_length + 1));

    index = -1;
    for (int i = first; i < frames_closed; i++) if (closed_sensor[i] == f) index = i;
    check(index >= 0 && closed_flags[index] == 4'b1010, "stopped clock: partial, right missing");
    check(index >= 0 && closed_time[index] < reset_time, "stopped clock: stall found before rx_reset");
    check(index >= 0 && closed_lost[index] >= sched_row[k] - 1 && closed_lost[index] <= sched_row[k] + 1,
          $sformatf("stopped clock: first lost row near %0d", sched_row[k]));
    dropped = 0;
    rejoin  = -1;
    for (int i = index + 1; i < frames_closed; i++) begin
      if (closed_flags[i] == 4'b1001 && closed_rows[i] == 0) dropped++;
      if (rejoin < 0 && frame_complete(i)) rejoin = closed_sensor[i];
    end
    check(dropped >= 5, $sformatf("stopped clock: left frame syncs give dropped frames (%0d)", dropped));
    check(rejoin > 0 && rejoin - return_frame <= 10,
          $sformatf("stopped clock: right side rejoins within ten frames (%0d)", rejoin - return_frame));
    for (int i = index + 1; i < frames_closed; i++)
      if (closed_sensor[i] > rejoin && rejoin > 0 && !frame_complete(i)) ok = 1'b0;
    check(ok, "stopped clock: frames after the rejoin complete");
    basic_checks();
  endtask

  // Left trains 20 rows before a frame sync, right 30 rows after it. Frame n
  // is dropped with the right side missing and frame n+1 is the first pair.
  task automatic scenario_stagger;
    bit ok;
    int k_left;
    int k_right;
    int latency;
    int sync_k;
    int n;
    int index;
    frame_length = 48;
    next_sync_k  = 4000;
    default_sides();
    start_all();
    release_rx(0);
    k_left = side_row[0];
    wait_trained(0, 60, ok);
    check(ok, "left side trains");
    latency = side_row[0] - k_left;
    sync_k  = side_row[0] + 20;
    next_sync_k = sync_k;
    fill_upto(sync_k + 2 * (frame_length + 1));
    n = sched_frame[sync_k];
    wait_row(0, sync_k + 30 - latency);
    release_rx(1);
    wait_trained(1, 60, ok);
    k_right = side_row[0];
    $display("left trained %0d rows before the sync, right %0d rows after it",
             sync_k - (k_left + latency), k_right - sync_k);
    check(k_right - sync_k >= 28 && k_right - sync_k <= 32, "right trains about 30 rows after the sync");
    wait_row(0, sync_k + 3 * (frame_length + 1) + 2);
    index = -1;
    for (int i = 0; i < frames_closed; i++) if (closed_flags[i] == 4'b1001 && index < 0 && closed_time[i] > 0) index = i;
    ok = 1'b0;
    for (int i = 0; i < frames_closed; i++)
      if (frame_complete(i) && closed_sensor[i] == n + 1) ok = 1'b1;
    check(ok, "frame n+1 is the first paired frame");
    ok = 1'b1;
    for (int i = 0; i < frames_closed; i++)
      if (closed_sensor[i] == n) ok = 1'b0;
    check(ok, "no frame carries rows of sensor frame n");
    check(index >= 0, "frame n closes dropped with the right side missing");
    basic_checks();
  endtask

  // Each reset alone in mid-frame. An rx_reset with the clock running ends the
  // frame as partial and the side rejoins. A stripe_reset restarts the frame
  // count, and the first frame after it is whole.
  task automatic scenario_resets;
    bit ok;
    int k;
    int f;
    int first;
    int index;
    int complete;
    default_sides();
    start_all();
    release_rx(0);
    release_rx(1);
    wait_trained(0, 40, ok);
    wait_trained(1, 40, ok);
    wait_rows(2 * (frame_length + 1));

    // rx reset alone
    k = row_after(side_row[0] + 2, 5);
    f = sched_frame[k];
    wait_row(0, k);
    first = frames_closed;
    rx_reset[0] = 1'b1;
    #3000000;
    release_rx(0);
    wait_row(0, k + 6 * (frame_length + 1));
    index = -1;
    for (int i = first; i < frames_closed; i++) if (closed_sensor[i] == f) index = i;
    check(index >= 0 && (closed_flags[index] & 4'b0110) == 4'b0110,
          "rx reset: partial, left missing");
    count_complete(first, complete);
    check(complete >= 3, "rx reset: left side rejoins");
    check(training_loss_count[15:0] == 0 && row_error_count[15:0] == 0,
          "rx reset: left counters restart from zero");

    // stripe reset alone
    k = row_after(side_row[0] + 2, 7);
    wait_row(0, k);
    @(posedge stripe_clk);
    stripe_reset <= 1'b1;
    repeat (20) @(posedge stripe_clk);
    stripe_reset <= 1'b0;
    first = frames_closed;
    wait_row(0, k + 4 * (frame_length + 1));
    check(frames_closed > first && closed_number[first] == 0,
          "stripe reset: frame numbers restart at 0");
    check(frames_closed > first && frame_complete(first),
          "stripe reset: first frame after the reset is whole");
    check(trained == 2'b11 && training_loss_count == 0,
          "stripe reset: receivers stay trained");
    basic_checks();
  endtask

  // Acquire falls in mid-frame: that frame completes and no later frame
  // starts, also while the right clock stops and returns. Acquire rises in
  // mid-frame: the next frame is the first one, whole, and numbers continue.
  task automatic scenario_acquire;
    bit ok;
    int k;
    int f;
    int first;
    int index;
    int count;
    default_sides();
    start_all();
    release_rx(0);
    release_rx(1);
    wait_trained(0, 40, ok);
    wait_trained(1, 40, ok);
    wait_rows(2 * (frame_length + 1));

    // fall in mid-frame
    k = row_after(side_row[0] + 2, 4);
    f = sched_frame[k];
    wait_row(0, k);
    @(posedge stripe_clk);
    acquire <= 1'b0;
    first = frames_closed;
    count = frame_count;
    wait_row(0, k + 3 * (frame_length + 1));
    check(frames_closed == first + 1 && closed_sensor[first] == f && frame_complete(first),
          "acquire fall: the frame in progress completes");
    check(frame_count == count && idle_starts == 0, "acquire low: no frame starts");

    // right clock lost and back while acquire is low
    first = frames_closed;
    clock_running[1] = 1'b0;
    #6000000;
    rx_reset[1] = 1'b1;
    wait_rows(3 * (frame_length + 1));
    clock_running[1] = 1'b1;
    #10000000;
    release_rx(1);
    wait_trained(1, 40, ok);
    check(ok, "acquire low: right side retrains");
    wait_rows(2 * (frame_length + 1));
    check(frames_closed == first && frame_count == count && idle_starts == 0,
          "acquire low: no dropped frames while a side is down");

    // rise in mid-frame
    k = row_after(side_row[0] + 2, 5);
    f = sched_frame[k];
    wait_row(0, k);
    @(posedge stripe_clk);
    acquire <= 1'b1;
    first = frames_closed;
    wait_row(0, k + 4 * (frame_length + 1));
    index = frames_closed > first ? first : -1;
    check(index >= 0 && closed_sensor[index] == f + 1 && frame_complete(index),
          "acquire rise: the next frame is the first one and whole");
    check(index >= 0 && closed_number[index] == count, "acquire rise: frame numbers continue");
    count_complete(first, index);
    check(index >= 3, $sformatf("acquire rise: later frames complete (%0d)", index));
    basic_checks();
  endtask

  // The stripe clock runs at 75 MHz for three frames, slower than the rows
  // arrive, so the row buffers fill. Back at 90 MHz the sequencer drains them
  // with the next head waiting at every release. A row error on the last row
  // of a frame makes the sequencer discard slots while the frame sync behind
  // them is already buffered, and acquire is low for one frame of the drain.
  task automatic scenario_backlog;
    bit ok;
    int k;
    int f;
    int first;
    int index;
    int complete;
    default_sides();
    start_all();
    release_rx(0);
    release_rx(1);
    wait_trained(0, 40, ok);
    wait_trained(1, 40, ok);
    wait_rows(2 * (frame_length + 1));

    // fill
    stripe_low_ps  = 6667;
    stripe_high_ps = 6666;
    wait_rows(3 * (frame_length + 1));
    stripe_low_ps  = 5555;
    stripe_high_ps = 5556;
    first = frames_closed;

    // row error at the end of a frame
    k = row_after(side_row[0] + 2, frame_length - 1);
    f = sched_frame[k];
    inject(0, 3, k, 5, 10'h004);
    wait_row(0, k + 2 * (frame_length + 1));
    check(back_to_back >= 20,
          $sformatf("rows start back to back from the filled buffers (%0d)", back_to_back));
    index = -1;
    for (int i = first; i < frames_closed; i++) if (closed_sensor[i] == f) index = i;
    check(index >= 0 && closed_flags[index] == 4'b0110 && closed_lost[index] == sched_row[k],
          "row error in a full buffer: partial, left missing, first lost row");
    check(index >= 0 && index + 1 < frames_closed && closed_sensor[index + 1] == f + 1 &&
          frame_complete(index + 1), "row error in a full buffer: next frame complete");

    // discard
    @(posedge stripe_clk);
    acquire <= 1'b0;
    wait_rows(frame_length + 1);
    @(posedge stripe_clk);
    acquire <= 1'b1;
    wait_rows(4 * (frame_length + 1));

    ok = frames_closed >= first + 6;
    for (int i = first; i < frames_closed; i++) if (i != index && !frame_complete(i)) ok = 1'b0;
    count_complete(first, complete);
    check(ok, $sformatf("every other frame complete through the drain (%0d)", complete));
    basic_checks();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "basic";
    if (scenario == "basic")        scenario_basic();
    else if (scenario == "delay")   scenario_delay();
    else if (scenario == "errors")  scenario_errors();
    else if (scenario == "stop")    scenario_stop();
    else if (scenario == "stagger") scenario_stagger();
    else if (scenario == "resets")  scenario_resets();
    else if (scenario == "acquire") scenario_acquire();
    else if (scenario == "backlog") scenario_backlog();
    else                            check(1'b0, {"known scenario ", scenario});
    $display("rx %s: %0d passed, %0d failed", scenario, passed, failed);
    $finish;
  end

  // time limit
  initial begin
    #60000000000;
    check(1'b0, "scenario finished within the time limit");
    $display("rx %s: %0d passed, %0d failed", scenario, passed, failed);
    $finish;
  end

endmodule
