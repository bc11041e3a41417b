// =============================================================================
// estimator_core.sv : blob axis, profile, entry point and multiplicity
// =============================================================================

module estimator_core (
  input  logic         stripe_clk,
  input  logic         stripe_reset,
  input  logic [191:0] estimator_settings,

  // blob start
  input  logic         start_valid,
  input  logic [251:0] start_moments,
  input  logic [11:0]  start_frame,
  output logic         start_ready,

  // blob pixels
  input  logic         pixel_valid,
  input  logic [9:0]   pixel_x,
  input  logic [9:0]   pixel_y,
  input  logic [9:0]   pixel_intensity,
  input  logic         pixel_last,
  output logic         pixel_ready,

  // electron record
  output logic         record_valid,
  output logic [63:0]  record_data,
  input  logic         record_ready
);

  import readout_pkg::*;

  localparam logic [1:0] MODE_BOX      = 2'd0;
  localparam logic [1:0] MODE_CENTROID = 2'd1;
  localparam logic [1:0] MODE_PROFILE  = 2'd2;

  localparam int SETUP_DONE = 23;
  localparam int FIT_DONE   = 16;

  // tan(j pi / 32) x 2^16
  localparam logic [17:0] TANGENT_1 = 18'd6455;
  localparam logic [17:0] TANGENT_2 = 18'd13036;
  localparam logic [17:0] TANGENT_3 = 18'd19880;
  localparam logic [17:0] TANGENT_4 = 18'd27146;
  localparam logic [17:0] TANGENT_5 = 18'd35030;
  localparam logic [17:0] TANGENT_6 = 18'd43790;
  localparam logic [17:0] TANGENT_7 = 18'd53784;

  // round(256 cos), round(256 sin) of (sector + 0.5) pi / 64, sector 63 first
  localparam logic [64 * 19 - 1:0] DIRECTIONS = {
    -10'sd256, 9'd6, -10'sd255, 9'd19, -10'sd254, 9'd31, -10'sd252, 9'd44,
    -10'sd250, 9'd56, -10'sd247, 9'd68, -10'sd243, 9'd80, -10'sd239, 9'd92,
    -10'sd234, 9'd104, -10'sd229, 9'd115, -10'sd223, 9'd126, -10'sd216, 9'd137,
    -10'sd209, 9'd147, -10'sd202, 9'd157, -10'sd194, 9'd167, -10'sd185, 9'd177,
    -10'sd177, 9'd185, -10'sd167, 9'd194, -10'sd157, 9'd202, -10'sd147, 9'd209,
    -10'sd137, 9'd216, -10'sd126, 9'd223, -10'sd115, 9'd229, -10'sd104, 9'd234,
    -10'sd92, 9'd239, -10'sd80, 9'd243, -10'sd68, 9'd247, -10'sd56, 9'd250,
    -10'sd44, 9'd252, -10'sd31, 9'd254, -10'sd19, 9'd255, -10'sd6, 9'd256,
    10'sd6, 9'd256, 10'sd19, 9'd255, 10'sd31, 9'd254, 10'sd44, 9'd252,
    10'sd56, 9'd250, 10'sd68, 9'd247, 10'sd80, 9'd243, 10'sd92, 9'd239,
    10'sd104, 9'd234, 10'sd115, 9'd229, 10'sd126, 9'd223, 10'sd137, 9'd216,
    10'sd147, 9'd209, 10'sd157, 9'd202, 10'sd167, 9'd194, 10'sd177, 9'd185,
    10'sd185, 9'd177, 10'sd194, 9'd167, 10'sd202, 9'd157, 10'sd209, 9'd147,
    10'sd216, 9'd137, 10'sd223, 9'd126, 10'sd229, 9'd115, 10'sd234, 9'd104,
    10'sd239, 9'd92, 10'sd243, 9'd80, 10'sd247, 9'd68, 10'sd250, 9'd56,
    10'sd252, 9'd44, 10'sd254, 9'd31, 10'sd255, 9'd19, 10'sd256, 9'd6
  };

  // ===========================================================================
  // Setup: mode, multiplicity, axis and centroid
  // ===========================================================================

  logic         setup_busy;
  logic [SETUP_DONE:1] setup_phase;
  logic         setup_dividing, setup_limiting;
  logic [10:0]  setup_n;
  logic [9:0]   setup_x_min, setup_x_max, setup_y_min, setup_y_max;
  logic [19:0]  setup_si;
  logic [17:0]  setup_six, setup_siy, setup_sixx, setup_siyy, setup_sixy;
  logic         setup_oversized;
  logic [11:0]  setup_frame;
  logic [159:0] setup_settings;
  logic [1:0]   setup_mode;
  logic [18:0]  setup_blur;
  logic [2:0]   setup_k;
  logic [15:0]  setup_score;
  logic         setup_score_full;

  logic [14:0]  sum_x, sum_y;
  logic signed [17:0] sum_difference;
  logic signed [28:0] square_difference, cross_term;
  logic signed [28:0] axis_a, axis_half_b;
  logic [27:0]  magnitude_a, magnitude_half_b;
  logic [28:0]  magnitude_b;
  logic [13:0]  scale_factor, scaled_a_high, scaled_b_high;
  logic         a_greater, b_greater;
  logic [1:0]   fold_quadrant;
  logic         fold_turned;
  logic         mirror;
  logic [15:0]  smaller_scaled;
  logic [7:1]   tangent_passed;
  logic [5:0]   sector;
  logic signed [9:0] direction_x;
  logic [8:0]   direction_y;

  logic [10:0]  divide_x_rest, divide_y_rest;
  logic [8:0]   divide_x_bits, divide_y_bits;
  logic [8:0]   centroid_x, centroid_y;

  logic signed [17:0] setup_operand_1a, setup_operand_1b, setup_operand_2a, setup_operand_2b;
  logic signed [31:0] setup_product_1, setup_product_2;

  logic         pass_busy;
  logic         setup_handover;

  assign start_ready    = !setup_busy && !stripe_reset;
  assign setup_handover = setup_phase[SETUP_DONE] && !pass_busy;

  logic [10:0] si_low;
  assign si_low = setup_si[10:0];

  // -- settings fields
  logic [7:0] count_weight, variance;
  logic [3:0] min_pixels;
  assign count_weight = setup_settings[103:96];
  assign variance     = setup_settings[111:104];
  assign min_pixels   = setup_settings[139:136];

  // -- mode
  logic [10:0] width_x, width_y;
  logic        narrow, light, few_pixels;
  logic        mode_narrow, mode_light, mode_few;
  assign width_x    = {1'b0, setup_x_max} - {1'b0, setup_x_min};
  assign width_y    = {1'b0, setup_y_max} - {1'b0, setup_y_min};
  assign narrow     = width_x[10:3] == '0 && width_y[10:3] == '0;
  assign light      = !setup_oversized && setup_si[19:11] == '0 && setup_si[10:0] != '0;

  logic unused_width;
  assign unused_width = ^{width_x[2:0], width_y[2:0]};
  assign few_pixels = setup_n[10:4] == '0 && setup_n[3:0] < min_pixels;

  // -- multiplier operands, loaded one step ahead
  logic [14:0] next_sum_x, next_sum_y;
  logic [17:0] wrap_x, wrap_y, next_sum_xy;
  assign next_sum_x  = setup_six[14:0] - setup_product_1[14:0];
  assign next_sum_y  = setup_siy[14:0] - setup_product_2[14:0];
  assign wrap_x      = setup_six + 18'(next_sum_x);
  assign wrap_y      = setup_siy + 18'(next_sum_y);
  assign next_sum_xy = setup_sixy - setup_product_1[17:0] - setup_product_2[17:0];

  logic [15:0] next_larger_scaled;

  // Operands are loaded from the captured record a step after the start, and
  // each product is arranged so that an operand repeats where it can. Each
  // operand is an AND-OR of its sources under the one-hot step.
  logic [17:0] operand_1a_next, operand_1b_next, operand_2a_next, operand_2b_next;
  logic        operand_1a_load, operand_1b_load, operand_2a_load, operand_2b_load;

  function automatic logic [17:0] when(input logic select, input logic [17:0] value);
    when = {18{select}} & value;
  endfunction

  // The terms taken from registers are ORed on nets of their own, which are
  // kept so that synthesis joins the sums, the larger scaled magnitude and
  // the direction table's output (no output register) only at the last
  // levels, instead of at the far end of one long OR chain.
  (* keep *) logic [17:0] early_1a, early_1b, early_2a, early_2b;
  (* keep *) logic [17:0] larger_term;

  assign early_1a = when(setup_phase[1],  18'(setup_x_min))
                  | when(setup_phase[6],  sum_difference)
                  | when(setup_phase[7],  18'(variance))
                  | when(setup_phase[11], 18'(magnitude_a[27:15]))
                  | when(setup_phase[12], 18'(magnitude_a[14:0]))
                  | when(setup_phase[21], 18'(centroid_x));
  assign early_1b = when(setup_phase[1] || setup_phase[6], 18'(si_low))
                  | when(setup_phase[4],  setup_siy)
                  | when(setup_phase[11], 18'(scale_factor))
                  | when(setup_phase[14], TANGENT_1)
                  | when(setup_phase[15], TANGENT_3)
                  | when(setup_phase[16], TANGENT_5)
                  | when(setup_phase[17], TANGENT_7);
  assign early_2a = when(setup_phase[1] || setup_phase[3], 18'(setup_y_min))
                  | when(setup_phase[2],  18'(count_weight))
                  | when(setup_phase[5],  18'(sum_y))
                  | when(setup_phase[11], 18'(magnitude_b[28:15]))
                  | when(setup_phase[12], 18'(magnitude_b[14:0]))
                  | when(setup_phase[21], 18'(centroid_y));
  assign early_2b = when(setup_phase[1] || setup_phase[6], 18'(si_low))
                  | when(setup_phase[2],  18'(setup_n))
                  | when(setup_phase[4] || setup_phase[5], 18'(sum_x))
                  | when(setup_phase[11], 18'(scale_factor))
                  | when(setup_phase[14], TANGENT_2)
                  | when(setup_phase[15], TANGENT_4)
                  | when(setup_phase[16], TANGENT_6);

  assign larger_term = when(setup_phase[14], 18'(next_larger_scaled));

  assign operand_1a_next = early_1a | larger_term
                         | when(setup_phase[5], 18'($signed({1'b0, sum_x}) - $signed({1'b0, sum_y})));
  assign operand_1b_next = early_1b | when(setup_phase[5], 18'(sum_x) + 18'(sum_y))
                         | when(setup_phase[3], wrap_x) | when(setup_phase[21], 18'(direction_x));
  assign operand_2a_next = early_2a | larger_term | when(setup_phase[6], next_sum_xy);
  assign operand_2b_next = early_2b | when(setup_phase[3], wrap_y) | when(setup_phase[21], 18'(direction_y));

  assign operand_1a_load = |{setup_phase[1], setup_phase[7:5], setup_phase[12:11], setup_phase[14], setup_phase[21]};
  assign operand_1b_load = |{setup_phase[1], setup_phase[6:3], setup_phase[11], setup_phase[17:14], setup_phase[21]};
  assign operand_2a_load = |{setup_phase[3:1], setup_phase[6:5], setup_phase[12:11], setup_phase[14], setup_phase[21]};
  assign operand_2b_load = |{setup_phase[6:1], setup_phase[11], setup_phase[16:14], setup_phase[21]};

  always_ff @(posedge stripe_clk) begin
    if (operand_1a_load) setup_operand_1a <= operand_1a_next;
    if (operand_1b_load) setup_operand_1b <= operand_1b_next;
    if (operand_2a_load) setup_operand_2a <= operand_2a_next;
    if (operand_2b_load) setup_operand_2b <= operand_2b_next;
  end

  always_ff @(posedge stripe_clk) begin
    setup_product_1 <= 32'(setup_operand_1a * setup_operand_1b);
    setup_product_2 <= 32'(setup_operand_2a * setup_operand_2b);
  end

  // centroid on the axis, |cx ux + cy uy| < 2^18
  logic signed [18:0] axis_dot;
  assign axis_dot = setup_product_1[18:0] + setup_product_2[18:0];

  // -- axis fold and scale
  // |a| < 2^28 and |b| = 2 |half b| < 2^29, so the magnitudes are compared
  // and shifted as they stand and swapped only once they are 16 bits wide.
  logic [29:0] magnitude_difference;
  assign magnitude_b          = {magnitude_half_b, 1'b0};
  assign magnitude_difference = {1'b0, magnitude_b} - {2'b0, magnitude_a};

  // The larger of two values has the bit length of their union, which is
  // registered with the magnitudes. The factor 2^(13 - s) is kept rather
  // than s, so it is a one-hot of the union's leading bit and needs no shifter.
  logic [27:0] magnitude_a_next, magnitude_half_b_next;
  logic [12:0] fold_union;
  logic [13:0] scale_next;
  assign magnitude_a_next      = 28'(axis_a[28] ? -axis_a : axis_a);
  assign magnitude_half_b_next = 28'(axis_half_b[28] ? -axis_half_b : axis_half_b);

  always_comb begin
    scale_next[13] = fold_union == '0;
    for (int index = 0; index <= 12; index++)
      scale_next[12 - index] = fold_union[index] && (fold_union >> (index + 1)) == '0;
  end

  // The shift right by s is done on the setup multipliers as two products
  // with 2^(13 - s), of the high and low parts split at bit 15. The high
  // product times 4 has 15 - s low zeros and the low part shifted by s fits
  // in them, so the two are joined by an OR.
  logic [15:0] scaled_a, scaled_b;
  assign scaled_a           = {scaled_a_high, 2'b00} | setup_product_1[28:13];
  assign scaled_b           = {scaled_b_high, 2'b00} | setup_product_2[28:13];
  assign next_larger_scaled = b_greater ? scaled_b : scaled_a;

  // -- tangent tests, smaller x 2^16 >= product
  // Each test is the borrow of an 18-bit subtraction, so its carry chain ends
  // in a sum output and the packer adds no carry cell to bring it out.
  logic [17:0] tangent_difference_1, tangent_difference_2;
  logic        test_1, test_2;
  assign tangent_difference_1 = {1'b0, setup_product_1[31:16], setup_product_1[15:0] != '0} - {1'b0, smaller_scaled, 1'b1};
  assign tangent_difference_2 = {1'b0, setup_product_2[31:16], setup_product_2[15:0] != '0} - {1'b0, smaller_scaled, 1'b1};
  assign test_1 = tangent_difference_1[17];
  assign test_2 = tangent_difference_2[17];

  // passed tests form a prefix, because the tangents rise
  logic [2:0] tangent_count;
  always_comb begin
    tangent_count = '0;
    for (int index = 1; index <= 7; index++)
      if (tangent_passed[index]) tangent_count = 3'(index);
  end

  // Directions are kept in block RAM, addressed by quadrant, mirror and step,
  // so the sector sum is folded into the table.
  (* ram_style = "block" *) logic [18:0] direction_table [64];
  initial
    for (int address = 0; address < 64; address++)
      direction_table[address] = DIRECTIONS[19 * ((address & 48) + ((address & 8) != 0 ? 15 - (address & 7) :
                                                                                           address & 7)) +: 19];

  assign sector = {fold_quadrant, mirror, tangent_count};

  // -- score against the six limits
  logic [20:0] score_sum;
  assign score_sum = 21'(setup_si) + 21'(setup_product_2[18:2]);

  // -- one limit per step from 8 to 13, a score past 16 bits saturates
  // The limit of each step is selected a step ahead.
  logic [15:0] limit;
  logic        limit_reached;
  assign limit_reached = setup_score_full || setup_score >= limit;

  always_ff @(posedge stripe_clk)
    limit <= {16{setup_phase[7]}}  & setup_settings[15:0]
           | {16{setup_phase[8]}}  & setup_settings[31:16]
           | {16{setup_phase[9]}}  & setup_settings[47:32]
           | {16{setup_phase[10]}} & setup_settings[63:48]
           | {16{setup_phase[11]}} & setup_settings[79:64]
           | {16{setup_phase[12]}} & setup_settings[95:80];

  // -- divider step
  // Sx < 8 S_I, so every remainder is below S_I < 2^11
  logic [11:0] trial_x, trial_y;
  logic [12:0] divide_x_difference, divide_y_difference;
  assign trial_x             = {divide_x_rest, divide_x_bits[8]};
  assign trial_y             = {divide_y_rest, divide_y_bits[8]};
  assign divide_x_difference = {1'b0, trial_x} - {2'b0, si_low};
  assign divide_y_difference = {1'b0, trial_y} - {2'b0, si_low};

  // -- step sequence, one-hot
  // Step 1 follows a start and every step the one before, up to the last,
  // which is held until the pass takes the blob.
  always_ff @(posedge stripe_clk) begin
    setup_phase[1]                <= start_valid && start_ready;
    setup_phase[SETUP_DONE - 1:2] <= setup_phase[SETUP_DONE - 2:1];
    setup_phase[SETUP_DONE]       <= setup_phase[SETUP_DONE - 1] || (setup_phase[SETUP_DONE] && pass_busy);

    if (start_valid && start_ready) setup_busy <= 1'b1;
    else if (setup_handover)        setup_busy <= 1'b0;

    if (stripe_reset) begin
      setup_busy  <= 1'b0;
      setup_phase <= '0;
    end
  end

  // steps 5 to 13 and 8 to 13
  always_ff @(posedge stripe_clk) begin
    setup_dividing <= !stripe_reset && |setup_phase[12:4];
    setup_limiting <= !stripe_reset && |setup_phase[12:7];
  end

  // The mode terms are taken from the captured record on every cycle and
  // settle in step 1, so the mode is decided in step 2.
  always_ff @(posedge stripe_clk) begin
    mode_narrow <= narrow;
    mode_light  <= light;
    mode_few    <= few_pixels;
  end

  always_ff @(posedge stripe_clk) begin
    if (start_valid && start_ready) begin
      setup_n         <= start_moments[MOMENT_N_LSB +: 11];
      setup_x_min     <= start_moments[MOMENT_XMIN_LSB +: 10];
      setup_x_max     <= start_moments[MOMENT_XMAX_LSB +: 10];
      setup_y_min     <= start_moments[MOMENT_YMIN_LSB +: 10];
      setup_y_max     <= start_moments[MOMENT_YMAX_LSB +: 10];
      setup_si        <= start_moments[MOMENT_SI_LSB +: 20];
      setup_six       <= start_moments[MOMENT_SIX_LSB +: 18];
      setup_siy       <= start_moments[MOMENT_SIY_LSB +: 18];
      setup_sixx      <= start_moments[MOMENT_SIXX_LSB +: 18];
      setup_siyy      <= start_moments[MOMENT_SIYY_LSB +: 18];
      setup_sixy      <= start_moments[MOMENT_SIXY_LSB +: 18];
      setup_oversized <= start_moments[MOMENT_OVERSIZED];
      setup_frame     <= start_frame;
      setup_settings  <= estimator_settings[159:0];
    end

    if (setup_phase[2]) setup_mode <= !(mode_narrow && mode_light) ? MODE_BOX : mode_few ? MODE_CENTROID : MODE_PROFILE;

    if (setup_phase[3]) begin
      sum_x <= next_sum_x;
      sum_y <= next_sum_y;
    end

    if (setup_phase[4]) begin
      setup_score      <= score_sum[15:0];
      setup_score_full <= score_sum[20:16] != '0;
      divide_x_rest    <= 11'(sum_x[14:3]);
      divide_y_rest    <= 11'(sum_y[14:3]);
      divide_x_bits    <= {sum_x[2:0], 6'd0};
      divide_y_bits    <= {sum_y[2:0], 6'd0};
    end

    if (setup_phase[5]) begin
      sum_difference <= $signed((setup_sixx - setup_product_1[17:0]) - (setup_siyy - setup_product_2[17:0]));
      setup_k        <= 3'd1;
    end

    if (setup_phase[7]) begin
      square_difference <= 29'(setup_product_1);
      cross_term        <= 29'(setup_product_2);
    end

    if (setup_phase[8]) begin
      axis_a      <= 29'(setup_product_1) - square_difference;
      axis_half_b <= 29'(setup_product_2) - cross_term;
    end

    // fold 2 phi into the first octant, folded pair (b, -a) or (-b, a) is turned
    if (setup_phase[9]) begin
      setup_blur       <= setup_product_1[18:0];
      magnitude_a      <= magnitude_a_next;
      magnitude_half_b <= magnitude_half_b_next;
      fold_union       <= {1'b0, magnitude_a_next[27:16]} | magnitude_half_b_next[27:15];
      if (!axis_half_b[28]) begin
        fold_quadrant <= axis_a[28] ? 2'd1 : 2'd0;
        fold_turned   <= axis_a[28];
      end else begin
        fold_quadrant <= axis_a[28] || axis_a == '0 ? 2'd2 : 2'd3;
        fold_turned   <= !(axis_a[28] || axis_a == '0);
      end
    end

    if (setup_phase[10]) begin
      scale_factor <= scale_next;
      b_greater    <= !magnitude_difference[29] && magnitude_difference != '0;
      a_greater    <= magnitude_difference[29];
    end

    if (setup_phase[11]) mirror <= fold_turned ? a_greater : b_greater;

    if (setup_phase[13]) begin
      scaled_a_high <= setup_product_1[13:0];
      scaled_b_high <= setup_product_2[13:0];
    end

    if (setup_phase[14]) smaller_scaled <= b_greater ? scaled_a : scaled_b;

    // tangent tests
    if (setup_phase[16]) tangent_passed[2:1] <= {test_2, test_1};
    if (setup_phase[17]) tangent_passed[4:3] <= {test_2, test_1};
    if (setup_phase[18]) tangent_passed[6:5] <= {test_2, test_1};
    if (setup_phase[19]) tangent_passed[7]   <= test_1;

    if (setup_phase[20]) {direction_x, direction_y} <= direction_table[sector];

    if (setup_limiting) setup_k <= setup_k + 3'(limit_reached);

    // centroid, nine quotient bits from step 5 to step 13
    if (setup_dividing) begin
      divide_x_bits <= divide_x_bits << 1;
      divide_y_bits <= divide_y_bits << 1;
      divide_x_rest <= divide_x_difference[12] ? trial_x[10:0] : divide_x_difference[10:0];
      divide_y_rest <= divide_y_difference[12] ? trial_y[10:0] : divide_y_difference[10:0];
      centroid_x    <= {centroid_x[7:0], !divide_x_difference[12]};
      centroid_y    <= {centroid_y[7:0], !divide_y_difference[12]};
    end
  end

  // ===========================================================================
  // Pass: profile along the axis, one pixel per cycle
  // ===========================================================================

  logic         pass_closing;
  logic [1:0]   pass_mode;
  logic [9:0]   pass_x_min, pass_x_max, pass_y_min, pass_y_max;
  logic [10:0]  pass_si;
  logic [11:0]  pass_intensity;
  logic [2:0]   pass_k;
  logic [11:0]  pass_frame;
  logic [36:0]  pass_fit_settings;
  logic signed [9:0] pass_direction_x;
  logic [8:0]   pass_direction_y;
  logic [5:0]   pass_sector;
  logic [18:0]  pass_blur;
  logic signed [12:0] pass_offset;
  logic [8:0]   pass_centroid_x, pass_centroid_y;

  logic [7:0]   bin_sum [16];
  logic [15:0]  bin_written;
  logic [10:0]  bin_total;
  logic [15:0]  bin_reached;
  logic [7:0]   pass_edge_level;
  logic [23:0]  second;
  logic signed [29:0] third;

  logic         stage_1_valid, stage_2_valid, stage_3_valid, stage_4_valid, stage_5_valid;
  logic signed [12:0] stage_1_along_x, stage_1_along_y;
  logic [9:0]   stage_1_intensity, stage_2_intensity, stage_3_intensity;
  logic signed [12:0] stage_2_along_x, stage_2_along_y;
  logic [3:0]   stage_3_bin;
  logic signed [6:0]  stage_3_moment, stage_4_moment;
  logic [3:0]   stage_4_bin;
  logic [10:0]  stage_4_total;
  logic signed [17:0] stage_4_first;
  logic [11:0]  stage_4_square_moment;
  logic signed [22:0] stage_5_square;
  logic signed [28:0] stage_5_cube;

  logic         fit_busy;
  logic         pass_finished, pass_handover;

  assign pixel_ready   = pass_busy && !pass_closing && !stripe_reset;
  assign pass_finished = pass_busy && pass_closing &&
                         !(stage_1_valid || stage_2_valid || stage_3_valid || stage_4_valid || stage_5_valid);
  assign pass_handover = pass_finished && !fit_busy;

  always_ff @(posedge stripe_clk) begin
    if (stripe_reset) begin
      pass_busy    <= 1'b0;
      pass_closing <= 1'b0;
    end else if (setup_handover) begin
      pass_busy    <= 1'b1;
      pass_closing <= 1'b0;
    end else if (pass_handover) begin
      pass_busy    <= 1'b0;
      pass_closing <= 1'b0;
    end else if (pixel_valid && pixel_ready && pixel_last) begin
      pass_closing <= 1'b1;
    end
  end

  always_ff @(posedge stripe_clk) begin
    if (setup_handover) begin
      pass_mode         <= setup_mode;
      pass_x_min        <= setup_x_min;
      pass_x_max        <= setup_x_max;
      pass_y_min        <= setup_y_min;
      pass_y_max        <= setup_y_max;
      pass_si           <= setup_si[10:0];
      pass_intensity    <= setup_si[19:12] != '0 ? 12'd4095 : setup_si[11:0];
      pass_k            <= setup_k;
      pass_frame        <= setup_frame;
      pass_fit_settings <= {setup_settings[151:144], setup_settings[132:128], setup_settings[127:104]};
      pass_direction_x  <= direction_x;
      pass_direction_y  <= direction_y;
      pass_sector       <= sector;
      pass_blur         <= setup_blur;
      pass_offset       <= 13'(axis_dot >>> 6);
      pass_centroid_x   <= centroid_x;
      pass_centroid_y   <= centroid_y;
    end
  end

  // -- projection table
  // The products of a box offset 0 to 7 with ux (first half) and uy (second
  // half) of every sector are read from block RAM, one port for each axis.
  // The read is started by the pixel itself and registered once more in
  // fabric, because the block RAM output is too slow to feed the adders.
  (* ram_style = "block" *) logic signed [12:0] projection_table [1024];
  initial
    for (int address = 0; address < 1024; address++)
      projection_table[address] = 13'((address & 7) * ((address & 512) != 0 ?
        int'(DIRECTIONS[19 * ((address & 384) / 8 + ((address & 64) != 0 ? 15 - (address / 8 & 7) : address / 8 & 7)) +: 9]) :
        int'($signed(DIRECTIONS[19 * ((address & 384) / 8 + ((address & 64) != 0 ? 15 - (address / 8 & 7) : address / 8 & 7)) + 9 +: 10]))));

  // -- projection and moment coordinate
  logic signed [13:0] along;
  logic signed [6:0]  along_bin;
  logic signed [8:0]  along_fine;
  assign along      = 14'(stage_2_along_x) + 14'(stage_2_along_y) - 14'(pass_offset);
  assign along_bin  = 7'(along >>> 7);
  assign along_fine = 9'(along >>> 5);

  logic [3:0] bin;
  logic signed [5:0] fine;
  // in range when the dropped high bits repeat the sign
  assign bin  = along_bin[6:3] == {4{along_bin[3]}} ? {!along_bin[3], along_bin[2:0]} :
                along_bin[6] ? 4'd0 : 4'd15;
  assign fine = along_fine[8:5] == {4{along_fine[5]}} ? 6'(along_fine) :
                along_fine[8] ? -6'sd32 : 6'sd31;

  always_ff @(posedge stripe_clk) begin
    if (stripe_reset || setup_handover) begin
      stage_1_valid <= 1'b0;
      stage_2_valid <= 1'b0;
      stage_3_valid <= 1'b0;
      stage_4_valid <= 1'b0;
      stage_5_valid <= 1'b0;
    end else begin
      stage_1_valid <= pixel_valid && pixel_ready;
      stage_2_valid <= stage_1_valid;
      stage_3_valid <= stage_2_valid;
      stage_4_valid <= stage_3_valid;
      stage_5_valid <= stage_4_valid;
    end

    stage_1_along_x   <= projection_table[{1'b0, pass_sector, 3'(pixel_x - pass_x_min)}];
    stage_1_along_y   <= projection_table[{1'b1, pass_sector, 3'(pixel_y - pass_y_min)}];
    stage_1_intensity <= pixel_intensity;

    stage_2_along_x   <= stage_1_along_x;
    stage_2_along_y   <= stage_1_along_y;
    stage_2_intensity <= stage_1_intensity;

    stage_3_bin       <= bin;
    stage_3_moment    <= {fine, 1'b1};
    stage_3_intensity <= stage_2_intensity;

    // I c and c^2, then I c^2 and I c^3, on four multipliers
    stage_4_first         <= $signed({1'b0, stage_3_intensity}) * stage_3_moment;
    stage_4_square_moment <= 12'(stage_3_moment * stage_3_moment);
    stage_4_moment        <= stage_3_moment;
    stage_4_bin           <= stage_3_bin;
    stage_4_total         <= bin_total;

    stage_5_square <= 23'(stage_4_first * stage_4_moment);
    stage_5_cube   <= 29'(stage_4_first * $signed({1'b0, stage_4_square_moment}));
  end

  // -- accumulation
  assign pass_edge_level = pass_fit_settings[36:29];
  assign bin_total       = 11'(bin_written[stage_3_bin] ? bin_sum[stage_3_bin] : 8'd0) + 11'(stage_3_intensity);

  logic [8:0] edge_difference;
  logic       edge_reached;
  assign edge_difference = {1'b0, stage_4_total[7:0]} - {1'b0, pass_edge_level};
  assign edge_reached    = stage_4_total[10:8] != '0 || !edge_difference[8];

  // Bin sums are kept to 8 bits in distributed RAM. A sum that passes 255 has
  // already passed the 8-bit edge level, and its flag stays set.
  always_ff @(posedge stripe_clk) begin
    if (stage_3_valid) bin_sum[stage_3_bin] <= bin_total[7:0];
  end

  always_ff @(posedge stripe_clk) begin
    if (setup_handover) begin
      bin_written <= '0;
      bin_reached <= {16{setup_settings[151:144] == 8'd0}};
      second      <= '0;
      third       <= '0;
    end else begin
      if (stage_3_valid) bin_written[stage_3_bin] <= 1'b1;
      if (stage_4_valid && edge_reached) bin_reached[stage_4_bin] <= 1'b1;
      if (stage_5_valid) begin
        second <= second + 24'(stage_5_square);
        third  <= third + 30'(stage_5_cube);
      end
    end
  end

  // -- profile edges, 1/16 pixel from the centroid
  logic [6:0] edge_low, edge_high;
  always_comb begin
    edge_low  = '0;
    edge_high = '0;
    for (int index = 7; index >= 0; index--)
      if (bin_reached[index]) edge_low = 7'((8 - index) * 8);
    for (int index = 8; index <= 15; index++)
      if (bin_reached[index]) edge_high = 7'((index - 7) * 8);
  end

  // ===========================================================================
  // Fit: entry end, reach and head position
  // ===========================================================================

  logic [4:0]   fit_step;
  logic [1:0]   fit_mode;
  logic [9:0]   fit_x_min, fit_x_max, fit_y_min, fit_y_max;
  logic [10:0]  fit_si;
  logic [11:0]  fit_intensity;
  logic [2:0]   fit_k;
  logic [11:0]  fit_frame;
  logic [36:0]  fit_settings;
  logic signed [9:0] fit_direction_x;
  logic [8:0]   fit_direction_y;
  logic [8:0]   fit_centroid_x, fit_centroid_y;
  logic         fit_third_low;
  logic [6:0]   fit_edge_low, fit_edge_high;

  logic         head_low;
  logic [6:0]   entry_edge;
  logic [22:0]  remaining;
  logic [20:0]  search_a, search_b;
  logic [5:0]   distance;
  logic signed [7:0] signed_reach;
  logic signed [13:0] head_x, head_y;

  logic signed [17:0] fit_operand_a, fit_operand_b;
  logic signed [35:0] fit_product;

  logic signed [7:0] bias;
  logic [4:0] edge_weight;
  assign bias        = $signed(fit_settings[23:16]);
  assign edge_weight = fit_settings[28:24];

  // -- multiplier operands, loaded one step ahead
  // The spread R = S2 - VARIANCE S_I is taken as the pass hands over, with
  // VARIANCE S_I from an idle setup multiplier, so GAIN R is the first product.
  logic [24:0] spread;
  assign spread = {1'b0, second} - {6'b0, pass_blur};

  always_ff @(posedge stripe_clk) begin
    if (pass_handover) begin
      fit_operand_a <= 18'(pass_fit_settings[15:8]);
      fit_operand_b <= spread[24] ? '0 : 18'(spread[23:8]);
    end else begin
      case (fit_step)
        5'd9: begin
          fit_operand_a <= 18'(edge_weight);
          fit_operand_b <= 18'($signed({1'b0, entry_edge}) - $signed({2'b0, distance}));
        end
        5'd12: begin
          fit_operand_a <= 18'(signed_reach);
          fit_operand_b <= 18'(fit_direction_x);
        end
        5'd13: begin
          fit_operand_a <= 18'(signed_reach);
          fit_operand_b <= 18'($signed({1'b0, fit_direction_y}));
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge stripe_clk) fit_product <= fit_operand_a * fit_operand_b;

  // -- search step
  // Terms stay below 2^21 and their sum below 2^22. A limit 16 L of 2^23 or
  // more passes every distance, because 63^2 S_I < 2^23, so it is held there.
  logic [21:0] search_sum;
  logic [20:0] search_b_taken;
  logic [23:0] search_difference;
  logic        search_fits;
  assign search_sum        = 22'(search_b) + 22'(search_a);
  assign search_difference = {1'b0, remaining} - 24'(search_sum);
  assign search_fits       = !search_difference[23];
  assign search_b_taken    = (search_b >> 1) + search_a;

  // -- reach and record fields
  logic signed [10:0] reach_sum;
  logic [6:0]         reach;
  assign reach_sum = 11'(distance) + 11'(fit_product >>> 4) + 11'(bias);
  assign reach     = reach_sum[10] ? 7'd0 : reach_sum[9:7] != '0 ? 7'd127 : reach_sum[6:0];

  // head in quarter pixels, 4 min + 2 + floor((4 c + reach u / 16) / 64), x then y
  logic [8:0]         head_centroid;
  logic [9:0]         head_min;
  logic signed [12:0] head_offset;
  logic signed [13:0] head_next;
  assign head_centroid = fit_step[0] ? fit_centroid_y : fit_centroid_x;
  assign head_min      = fit_step[0] ? fit_y_min : fit_x_min;
  assign head_offset   = $signed({2'b0, head_centroid, 2'b0}) + 13'(fit_product >>> 4);
  assign head_next     = $signed({2'b0, head_min, 2'b10}) + 14'(head_offset >>> 6);

  // -- record position, clamped to 0 .. 4095
  logic [11:0] box_x, box_y, clamped_x, clamped_y;
  logic [11:0] record_x, record_y;
  assign box_x     = 12'({1'b0, fit_x_min} + {1'b0, fit_x_max} + 11'd1) << 1;
  assign box_y     = 12'({1'b0, fit_y_min} + {1'b0, fit_y_max} + 11'd1) << 1;
  assign clamped_x = head_x[13] ? 12'd0 : head_x[12] ? 12'd4095 : head_x[11:0];
  assign clamped_y = head_y[13] ? 12'd0 : head_y[12] ? 12'd4095 : head_y[11:0];
  assign record_x  = fit_mode == MODE_BOX ? box_x : clamped_x;
  assign record_y  = fit_mode == MODE_BOX ? box_y : clamped_y;

  always_ff @(posedge stripe_clk) begin
    if (stripe_reset) begin
      fit_busy     <= 1'b0;
      fit_step     <= '0;
      record_valid <= 1'b0;
    end else if (pass_handover) begin
      fit_busy <= 1'b1;
      fit_step <= 5'd1;
    end else if (record_valid && record_ready) begin
      fit_busy     <= 1'b0;
      fit_step     <= '0;
      record_valid <= 1'b0;
    end else if (fit_busy && fit_step == 5'(FIT_DONE)) begin
      record_valid <= 1'b1;
    end else if (fit_busy) begin
      fit_step <= fit_step + 5'd1;
    end
  end

  always_ff @(posedge stripe_clk) begin
    if (pass_handover) begin
      fit_mode        <= pass_mode;
      fit_x_min       <= pass_x_min;
      fit_x_max       <= pass_x_max;
      fit_y_min       <= pass_y_min;
      fit_y_max       <= pass_y_max;
      fit_si          <= pass_si;
      fit_intensity   <= pass_intensity;
      fit_k           <= pass_k;
      fit_frame       <= pass_frame;
      fit_settings    <= pass_fit_settings;
      fit_direction_x <= pass_direction_x;
      fit_direction_y <= pass_direction_y;
      fit_centroid_x  <= pass_centroid_x;
      fit_centroid_y  <= pass_centroid_y;
      fit_third_low   <= third[29] || third == '0;
      fit_edge_low    <= edge_low;
      fit_edge_high   <= edge_high;
    end

    case (fit_step)
      5'd1: begin
        head_low   <= fit_third_low;
        entry_edge <= fit_third_low ? fit_edge_low : fit_edge_high;
      end
      5'd2: begin
        remaining <= fit_product[23:19] != '0 ? '1 : {fit_product[18:0], 4'd0};
        search_a  <= 21'(fit_si) << 10;
        search_b  <= '0;
        distance  <= '0;
      end
      5'd3, 5'd4, 5'd5, 5'd6, 5'd7, 5'd8: begin
        remaining <= search_fits ? search_difference[22:0] : remaining;
        search_b  <= search_fits ? search_b_taken : search_b >> 1;
        search_a  <= search_a >> 2;
        distance  <= {distance[4:0], search_fits};
      end
      5'd11: signed_reach <= fit_mode != MODE_PROFILE ? 8'sd0 : head_low ? -$signed({1'b0, reach}) :
                                                                           $signed({1'b0, reach});
      5'd14: head_x <= head_next;
      5'd15: head_y <= head_next;
      default: ;
    endcase
  end

  assign record_data = {record_x, record_y, fit_intensity, fit_frame, 13'd0, fit_k};

  // reserved word, and the fields that earlier stages use
  logic unused;
  assign unused = ^{estimator_settings[191:160], setup_settings[159:152], setup_settings[143:140],
                    setup_settings[135:133], fit_settings[36:29], fit_settings[15:0], spread[7:0],
                    tangent_difference_1[16:0], tangent_difference_2[16:0], edge_difference[7:0],
                    divide_x_difference[11], divide_y_difference[11]};

endmodule
