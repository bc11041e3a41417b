// =============================================================================
// estimator_core.sv : testbench estimator that checks the walked list
// =============================================================================

// Stands in for the estimator in the stripe testbench. It recomputes the moment
// record from the pixels it is given and returns a record holding a hash of the
// pixel list, the pixel count and a moment mismatch flag. estimator_settings[7:0] is the
// chance (of 256) that a ready is withheld in a cycle, estimator_settings[31:16] a delay
// before every start is taken.

module estimator_core (
  input  logic         stripe_clk,
  input  logic         stripe_reset,
  input  logic [191:0] estimator_settings,

  input  logic         start_valid,
  input  logic [251:0] start_moments,
  input  logic [11:0]  start_frame,
  output logic         start_ready,

  input  logic         pixel_valid,
  input  logic [9:0]   pixel_x,
  input  logic [9:0]   pixel_y,
  input  logic [9:0]   pixel_intensity,
  input  logic         pixel_last,
  output logic         pixel_ready,

  output logic         record_valid,
  output logic [63:0]  record_data,
  input  logic         record_ready
);

  typedef enum logic [1:0] {STUB_IDLE, STUB_PIXELS, STUB_RECORD} stub_state_t;

  stub_state_t  state;
  logic [31:0]  lfsr;
  logic         stall;
  logic [15:0]  delay;
  logic [251:0] expected;
  logic [11:0]  blob_frame;
  logic [10:0]  count;
  logic [9:0]   x_min, x_max, y_min, y_max;
  logic [19:0]  sum_i;
  logic [29:0]  sum_ix, sum_iy;
  logic [39:0]  sum_ixx, sum_iyy, sum_ixy;
  logic [38:0]  hash;
  logic [251:0] measured;
  logic [29:0]  key;
  logic [61:0]  mixed;

  assign stall       = lfsr[7:0] < estimator_settings[7:0];
  assign start_ready = state == STUB_IDLE && delay == 16'd0 && !stall;
  assign pixel_ready = state == STUB_PIXELS && !stall;
  assign key         = 30'(({20'd0, pixel_x} * 30'd1031 + 30'(pixel_y)) * 30'd1031 + 30'(pixel_intensity));
  assign mixed       = 62'(key) * 62'h9E3779B1;

  always_comb begin
    measured          = '0;
    measured[10:0]    = count;
    measured[20:11]   = x_min;
    measured[30:21]   = x_max;
    measured[40:31]   = y_min;
    measured[50:41]   = y_max;
    measured[70:51]   = sum_i;
    measured[100:71]  = sum_ix;
    measured[130:101] = sum_iy;
    measured[170:131] = sum_ixx;
    measured[210:171] = sum_iyy;
    measured[250:211] = sum_ixy;
    measured[251]     = expected[251];
  end

  always_ff @(posedge stripe_clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    if (delay != 16'd0) delay <= delay - 16'd1;

    case (state)
      STUB_IDLE:
        if (start_valid && start_ready) begin
          expected   <= start_moments;
          blob_frame <= start_frame;
          count      <= '0;
          x_min      <= 10'h3FF;
          x_max      <= '0;
          y_min      <= 10'h3FF;
          y_max      <= '0;
          sum_i      <= '0;
          sum_ix     <= '0;
          sum_iy     <= '0;
          sum_ixx    <= '0;
          sum_iyy    <= '0;
          sum_ixy    <= '0;
          hash       <= '0;
          state      <= STUB_PIXELS;
        end

      STUB_PIXELS:
        if (pixel_valid && pixel_ready) begin
          count   <= count + 11'd1;
          if (pixel_x < x_min) x_min <= pixel_x;
          if (pixel_x > x_max) x_max <= pixel_x;
          if (pixel_y < y_min) y_min <= pixel_y;
          if (pixel_y > y_max) y_max <= pixel_y;
          sum_i   <= sum_i + 20'(pixel_intensity);
          sum_ix  <= sum_ix + 30'(pixel_intensity * pixel_x);
          sum_iy  <= sum_iy + 30'(pixel_intensity * pixel_y);
          sum_ixx <= sum_ixx + 40'(30'(pixel_intensity * pixel_x) * pixel_x);
          sum_iyy <= sum_iyy + 40'(30'(pixel_intensity * pixel_y) * pixel_y);
          sum_ixy <= sum_ixy + 40'(30'(pixel_intensity * pixel_x) * pixel_y);
          hash    <= hash + mixed[38:0];
          if (pixel_last) state <= STUB_RECORD;
        end

      STUB_RECORD:
        if (record_valid && record_ready) begin
          state <= STUB_IDLE;
          delay <= estimator_settings[31:16];
        end

      default: state <= STUB_IDLE;
    endcase

    if (stripe_reset) begin
      state <= STUB_IDLE;
      lfsr  <= 32'h1234_5678;
      delay <= '0;
    end
  end

  assign record_valid = state == STUB_RECORD && !stall;
  assign record_data  = {hash[23:0], 1'b0, count, blob_frame, measured != expected, hash[38:24]};

  logic unused;
  assign unused = ^{estimator_settings[191:32], estimator_settings[15:8], mixed[61:39]};

endmodule
