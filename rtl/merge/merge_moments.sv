// =============================================================================
// merge_moments.sv : moment record of a pixel stream
// =============================================================================

module merge_moments (
  input  logic         clk,
  input  logic         clear,

  // pixels at least two cycles apart
  input  logic         pixel_valid,
  input  logic [9:0]   pixel_x,
  input  logic [9:0]   pixel_y,
  input  logic [9:0]   pixel_intensity,

  output logic         busy,
  output logic [10:0]  count,
  output logic         count_over,
  output logic [250:0] sums
);

  // input register
  logic        p_valid;
  logic [9:0]  p_x;
  logic [9:0]  p_y;
  logic [9:0]  p_i;

  always_ff @(posedge clk) begin
    p_valid <= pixel_valid && !clear;
    if (pixel_valid) begin
      p_x <= pixel_x;
      p_y <= pixel_y;
      p_i <= pixel_intensity;
    end
  end

  // stage A: I x and I y
  logic        a_valid;
  logic [19:0] a_ix;
  logic [19:0] a_iy;
  logic [9:0]  a_x;
  logic [9:0]  a_y;
  logic [9:0]  a_i;

  always_ff @(posedge clk) begin
    a_valid <= p_valid && !clear;
    if (p_valid) begin
      a_ix <= p_i * p_x;
      a_iy <= p_i * p_y;
      a_x  <= p_x;
      a_y  <= p_y;
      a_i  <= p_i;
    end
  end

  // stages B and C: one multiplier forms I x x, then I x y
  // The 20-bit factor is split at bit 18, so each part uses one 18x18
  // multiplier. The top two bits give a 12-bit partial from a multiplier of
  // its own, registered beside the low product and added in at the
  // accumulation.
  logic        b_valid;
  logic        c_valid;
  logic [9:0]  shared_factor;
  logic [39:0] shared_product;
  logic [39:0] yy_product;
  logic [39:0] shared_q;
  logic [39:0] b_yy;

  // {high partial, 28-bit product}
  function automatic logic [39:0] split_product(input logic [19:0] wide, input logic [9:0] narrow);
    return {12'(wide[19:18] * narrow), 28'(wide[17:0] * narrow)};
  endfunction

  function automatic logic [39:0] joined(input logic [39:0] split);
    return 40'({12'(split[27:18]) + split[39:28], split[17:0]});
  endfunction

  assign shared_factor  = b_valid ? a_y : a_x;
  assign shared_product = split_product(a_ix, shared_factor);
  assign yy_product     = split_product(a_iy, a_y);

  always_ff @(posedge clk) begin
    b_valid <= a_valid && !clear;
    c_valid <= b_valid && !clear;
    if (a_valid) b_yy <= yy_product;
    if (a_valid) shared_q <= shared_product;
    if (b_valid) shared_q <= shared_product;
  end

  // accumulation
  // I x x and I x y share one adder. The pair swaps at each of the two adds,
  // so the adder always takes the front word, and it is back in order once
  // I x y is added. Pixels at least two cycles apart keep the adds apart.
  logic [10:0] n;
  logic [9:0]  x_min;
  logic [9:0]  x_max;
  logic [9:0]  y_min;
  logic [9:0]  y_max;
  logic [19:0] s_i;
  logic [29:0] s_ix;
  logic [29:0] s_iy;
  logic [39:0] pair_front;
  logic [39:0] pair_back;
  logic [39:0] s_iyy;
  logic        over;

  always_ff @(posedge clk)
    if (clear) begin
      n          <= '0;
      over       <= 1'b0;
      s_i        <= '0;
      s_ix       <= '0;
      s_iy       <= '0;
      pair_front <= '0;
      pair_back  <= '0;
      s_iyy      <= '0;
      x_min      <= '1;
      x_max      <= '0;
      y_min      <= '1;
      y_max      <= '0;
    end else begin
      if (b_valid) begin
        if (n == 11'd1024) over <= 1'b1;
        n     <= n == 11'd1024 ? n : n + 11'd1;
        s_i   <= s_i + 20'(a_i);
        s_ix  <= s_ix + 30'(a_ix);
        s_iy  <= s_iy + 30'(a_iy);
        s_iyy <= s_iyy + joined(b_yy);
        if (a_x < x_min) x_min <= a_x;
        if (a_x > x_max) x_max <= a_x;
        if (a_y < y_min) y_min <= a_y;
        if (a_y > y_max) y_max <= a_y;
      end
      if (b_valid || c_valid) begin
        pair_front <= pair_back;
        pair_back  <= pair_front + joined(shared_q);
      end
    end

  assign busy       = p_valid || a_valid || b_valid || c_valid;
  assign count      = n;
  assign count_over = over;
  assign sums       = {pair_back, s_iyy, pair_front, s_iy, s_ix, s_i, y_max, y_min, x_max, x_min, n};

endmodule
