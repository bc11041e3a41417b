// =============================================================================
// readout_pkg.sv : shared word formats and sizes
// =============================================================================

package readout_pkg;

  // -- sensor link
  localparam int LINK_WORD_BITS     = 10;
  localparam int LANES_PER_SIDE     = 8;
  localparam int COLUMNS_PER_LANE   = 64;
  localparam int ROW_WORDS          = 78;
  localparam int ROW_OVERHEAD_WORDS = 14;
  localparam logic [9:0] SYNC_WORD_0     = 10'h3FF;
  localparam logic [9:0] SYNC_WORD_1     = 10'h000;
  localparam logic [9:0] SYNC_WORD_2     = 10'h000;
  localparam logic [9:0] CODE_ROW        = 10'h0F0;
  localparam logic [9:0] CODE_FRAME      = 10'h30F;
  localparam logic [9:0] ROW_NUMBER_BASE = 10'h200;
  localparam logic [9:0] TRAINING_WORD   = 10'h155;

  // -- stripes
  localparam int STRIPES            = 8;
  localparam int STRIPE_COLUMNS     = 128;
  localparam int ROW_SPACING_CYCLES = 175;
  localparam int LABEL_BITS         = 9;
  localparam int GENERATION_BITS    = 4;
  localparam int FRAGMENT_ID_BITS   = LABEL_BITS + GENERATION_BITS;

  // -- electron record
  localparam int RECORD_X_MSB         = 63;
  localparam int RECORD_X_LSB         = 52;
  localparam int RECORD_Y_MSB         = 51;
  localparam int RECORD_Y_LSB         = 40;
  localparam int RECORD_INTENSITY_MSB = 39;
  localparam int RECORD_INTENSITY_LSB = 28;
  localparam int RECORD_FRAME_MSB     = 27;
  localparam int RECORD_FRAME_LSB     = 16;
  localparam int RECORD_K_MSB         = 2;
  localparam int RECORD_K_LSB         = 0;
  localparam int MARKER_WORDS         = 9;

  // -- frame flags
  localparam int FLAG_DROPPED       = 0;
  localparam int FLAG_PARTIAL       = 1;
  localparam int FLAG_LEFT_MISSING  = 2;
  localparam int FLAG_RIGHT_MISSING = 3;

  // -- moment record
  localparam int MOMENT_BITS      = 252;
  localparam int MOMENT_N_LSB     = 0;
  localparam int MOMENT_XMIN_LSB  = 11;
  localparam int MOMENT_XMAX_LSB  = 21;
  localparam int MOMENT_YMIN_LSB  = 31;
  localparam int MOMENT_YMAX_LSB  = 41;
  localparam int MOMENT_SI_LSB    = 51;
  localparam int MOMENT_SIX_LSB   = 71;
  localparam int MOMENT_SIY_LSB   = 101;
  localparam int MOMENT_SIXX_LSB  = 131;
  localparam int MOMENT_SIYY_LSB  = 171;
  localparam int MOMENT_SIXY_LSB  = 211;
  localparam int MOMENT_OVERSIZED = 251;

  // -- seam ports
  localparam logic [3:0] FRAGMENT_EDGE      = 4'd1;
  localparam logic [3:0] FRAGMENT_MERGE     = 4'd2;
  localparam logic [3:0] FRAGMENT_COMPLETE  = 4'd3;
  localparam logic [3:0] FRAGMENT_MOMENT    = 4'd4;
  localparam logic [3:0] FRAGMENT_FRAME_END = 4'd5;
  localparam logic [2:0] PIXEL_ENTRY        = 3'd1;
  localparam logic [2:0] PIXEL_END          = 3'd2;

  // -- fraction
  localparam int FRACTION_COUNT_BITS = 9;
  localparam int FRACTION_WORD_BITS  = 36;
  localparam int SRAM_ADDRESS_BITS   = 21;

  // -- host link
  localparam logic [15:0] DATA_MAGIC          = 16'hBD5D;
  localparam logic [15:0] REGISTER_MAGIC      = 16'hBD5C;
  localparam logic [15:0] REGISTER_PORT       = 16'd50000;
  localparam logic [15:0] DATA_SOURCE_PORT    = 16'd50001;
  localparam logic [7:0]  PACKET_FRACTION     = 8'd1;
  localparam logic [7:0]  PACKET_EVENT        = 8'd2;
  localparam logic [7:0]  PACKET_MARKER       = 8'd3;
  localparam int          FRACTION_PACKET_WORDS = 320;
  localparam int          EVENT_PACKET_WORDS    = 180;

endpackage
