// =============================================================================
// register_file.sv : sys_clk registers of the host interface
// =============================================================================

module register_file #(
  parameter logic [31:0]  BUILD_VERSION     = 32'h0000_0001,
  parameter logic [47:0]  DEFAULT_LOCAL_MAC = 48'h02_42_44_45_44_00,
  parameter logic [31:0]  DEFAULT_LOCAL_IP  = 32'hC0A8_0164,
  parameter logic [31:0]  DEFAULT_HOST_IP   = 32'hC0A8_0101,
  parameter logic [47:0]  DEFAULT_HOST_MAC  = 48'hFF_FF_FF_FF_FF_FF,
  parameter logic [15:0]  DEFAULT_HOST_PORT = 16'd50002,
  parameter logic [11:0]  DEFAULT_THRESHOLD = 12'd20,
  parameter logic [11:0]  DEFAULT_HIT_LEVEL = 12'd20,
  parameter logic [191:0] DEFAULT_ESTIMATOR = {32'h00000000, 32'h00080302, 32'h004521A5,
                                                32'h0F300C98, 32'h0A480820, 32'h05C00368}
) (
  input  logic         clk,
  input  logic         reset,
  output logic         busy,

  // access from the bridge
  input  logic         access_read,
  input  logic         access_write,
  input  logic [15:0]  access_address,
  input  logic [31:0]  access_write_data,
  output logic         access_done,
  output logic [31:0]  access_read_data,
  output logic [1:0]   access_status,

  // host link
  output logic [47:0]  local_mac,
  output logic [31:0]  local_ip,
  output logic [31:0]  host_ip,
  output logic [47:0]  host_mac,
  output logic [15:0]  host_port,

  // control
  output logic         acquire,
  output logic         stripe_reset_request,
  output logic         left_reset_request,
  output logic         right_reset_request,

  // status, already in sys_clk
  input  logic [31:0]  variant_status,
  input  logic         left_trained,
  input  logic         right_trained,
  input  logic         left_clock_present,
  input  logic         right_clock_present,
  input  logic         stripe_in_reset,
  input  logic         left_in_reset,
  input  logic         right_in_reset,
  input  logic [15:0]  lane_locked,
  input  logic [31:0]  frame_count,
  input  logic [95:0]  receiver_counts_gray,

  // setting shadows
  output logic [11:0]  threshold,
  output logic [11:0]  hit_level,
  output logic [191:0] estimator_settings,
  output logic [111:0] lane_delay,
  output logic [15:0]  lane_invert,
  output logic         stripe_written,
  output logic         left_written,
  output logic         right_written,

  // table writes
  input  logic         table_ready,
  output logic         table_start,
  output logic         table_hot_pixel,
  output logic [17:0]  table_value,
  output logic [10:0]  table_address,
  input  logic [1:0]   offset_status,
  input  logic [1:0]   hot_pixel_status,

  // loss totals
  output logic         totals_read,
  output logic [5:0]   totals_index,
  input  logic [31:0]  totals_data,

  // variant window
  output logic         variant_register_write,
  output logic         variant_register_read,
  output logic [5:0]   variant_register_address,
  output logic [31:0]  variant_register_write_data,
  input  logic [31:0]  variant_register_read_data,

  // flash window
  output logic         flash_register_write,
  output logic         flash_register_read,
  output logic [2:0]   flash_register_address,
  output logic [31:0]  flash_register_write_data,
  input  logic [31:0]  flash_register_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h4244_4544;

  localparam logic [1:0] STATUS_DONE    = 2'd0;
  localparam logic [1:0] STATUS_ADDRESS = 2'd1;
  localparam logic [1:0] STATUS_RESET   = 2'd2;

  typedef enum logic [2:0] {LOCAL, TOTALS, VARIANT, FLASH, UNMAPPED} region_t;

  // local word index
  localparam logic [6:0] ID               = 7'h00;
  localparam logic [6:0] VERSION          = 7'h01;
  localparam logic [6:0] VARIANT_KIND     = 7'h02;
  localparam logic [6:0] SCRATCH          = 7'h03;
  localparam logic [6:0] CONTROL          = 7'h04;
  localparam logic [6:0] STATUS           = 7'h05;
  localparam logic [6:0] FRAME_COUNT      = 7'h06;
  localparam logic [6:0] LANE_LOCKED      = 7'h07;
  localparam logic [6:0] LOCAL_MAC_LOW    = 7'h08;
  localparam logic [6:0] LOCAL_MAC_HIGH   = 7'h09;
  localparam logic [6:0] LOCAL_IP         = 7'h0A;
  localparam logic [6:0] HOST_IP          = 7'h0B;
  localparam logic [6:0] HOST_MAC_LOW     = 7'h0C;
  localparam logic [6:0] HOST_MAC_HIGH    = 7'h0D;
  localparam logic [6:0] HOST_PORT        = 7'h0E;
  localparam logic [6:0] THRESHOLD        = 7'h10;
  localparam logic [6:0] HIT_LEVEL        = 7'h11;
  localparam logic [6:0] ESTIMATOR        = 7'h12;
  localparam logic [6:0] RECEIVER_COUNT   = 7'h18;
  localparam logic [6:0] LANE_DELAY       = 7'h20;
  localparam logic [6:0] LANE_INVERT      = 7'h30;
  localparam logic [6:0] OFFSET_ADDRESS   = 7'h40;
  localparam logic [6:0] OFFSET_DATA      = 7'h41;
  localparam logic [6:0] OFFSET_STATUS    = 7'h42;
  localparam logic [6:0] HOT_PIXEL_ADDR   = 7'h44;
  localparam logic [6:0] HOT_PIXEL_DATA   = 7'h45;
  localparam logic [6:0] HOT_PIXEL_STATUS = 7'h46;
  localparam logic [6:0] HOT_PIXEL_SPARE  = 7'h47;

  // ---------------------------------------------------------------------------
  // stage 0: access registered beside the decode
  // ---------------------------------------------------------------------------
  logic        read_0;
  logic        write_0;
  logic [15:0] address_0;
  logic [31:0] data_0;

  always_ff @(posedge clk)
    if (reset) begin
      read_0  <= 1'b0;
      write_0 <= 1'b0;
    end else begin
      read_0  <= access_read;
      write_0 <= access_write;
    end

  // The kind of a local register is decoded from the bridge's address, so
  // that the write mask does not share the fanout of the stage 1 decode.
  logic [6:0]  access_index;
  logic        known;
  logic        writable;
  logic        mirrored;
  logic [31:0] mask;
  logic        known_0;
  logic        writable_0;
  logic        mirrored_0;
  logic [31:0] mask_0;

  // kind of each local register and the bits it keeps
  // The kind is a constant function of the 7-bit index, read from constant
  // tables by the index, which synthesis builds in fewer LUT levels than the
  // case statement with its ranges in the default branch.
  // ESTIMATOR is 0x12 to 0x17 and the receiver counts 0x18 to 0x1D.
  function automatic logic [34:0] kind_of(input logic [6:0] word);
    logic        word_known, word_writable, word_mirrored;
    logic [31:0] word_mask;
    word_known    = 1'b1;
    word_writable = 1'b1;
    word_mirrored = 1'b1;
    word_mask     = '1;
    case (word)
      ID, VERSION, VARIANT_KIND, STATUS, FRAME_COUNT, LANE_LOCKED,
      OFFSET_STATUS, HOT_PIXEL_STATUS: begin
        word_writable = 1'b0;
        word_mirrored = 1'b0;
      end
      OFFSET_DATA, HOT_PIXEL_DATA, HOT_PIXEL_SPARE:
        word_mirrored = 1'b0;
      SCRATCH, LOCAL_MAC_LOW, LOCAL_IP, HOST_IP, HOST_MAC_LOW: ;
      CONTROL:                                      word_mask = 32'h0000_000F;
      LOCAL_MAC_HIGH, HOST_MAC_HIGH, HOST_PORT,
      LANE_INVERT:                                  word_mask = 32'h0000_FFFF;
      THRESHOLD, HIT_LEVEL:                         word_mask = 32'h0000_0FFF;
      OFFSET_ADDRESS:                               word_mask = 32'h0000_03FF;
      HOT_PIXEL_ADDR:                               word_mask = 32'h0000_07FF;
      default:
        if (word[6:4] == LANE_DELAY[6:4]) begin
          word_mask = 32'h0000_007F;
        end else if (word[6:3] == 4'b0010 && word[2:1] != 2'b00) begin
        end else if (word[6:3] == 4'b0011 && word[2:1] != 2'b11) begin
          word_writable = 1'b0;
          word_mirrored = 1'b0;
        end else begin
          word_known    = 1'b0;
          word_writable = 1'b0;
          word_mirrored = 1'b0;
        end
    endcase
    return {word_known, word_writable, word_mirrored, word_mask};
  endfunction

  // Each bit of the kind is a 128-bit constant indexed by the word, a shift
  // that synthesis builds in LUTs; an array of 128 kinds read by the word
  // became a ROM in a block RAM.
  logic [34:0][127:0] kind_columns;
  logic [34:0]        kind_bits;

  for (genvar word = 0; word < 128; word++) begin : kind_entry
    logic [34:0] kind;

    assign kind = kind_of(7'(word));
    for (genvar position = 0; position < 35; position++) begin : kind_entry_bit
      assign kind_columns[position][word] = kind[position];
    end
  end

  for (genvar position = 0; position < 35; position++) begin : kind_bit
    assign kind_bits[position] = kind_columns[position][access_index];
  end

  assign access_index = access_address[8:2];
  assign {known, writable, mirrored, mask} = kind_bits;

  always_ff @(posedge clk) begin
    address_0  <= access_address;
    data_0     <= access_write_data;
    known_0    <= known;
    writable_0 <= writable;
    mirrored_0 <= mirrored;
    mask_0     <= mask;
  end

  // ---------------------------------------------------------------------------
  // stage 1: decode
  // ---------------------------------------------------------------------------
  region_t     region;
  logic [6:0]  index;

  assign index = address_0[8:2];

  always_comb
    if (address_0[15:9] == 7'd0)         region = LOCAL;
    else if (address_0[15:8] == 8'h02)   region = TOTALS;
    else if (address_0[15:8] == 8'h04)   region = VARIANT;
    else if (address_0[15:5] == 11'h040) region = FLASH;
    else                                      region = UNMAPPED;

  // ESTIMATOR is 0x12 to 0x17
  logic estimator_word;

  assign estimator_word = index[6:3] == 4'b0010 && index[2:1] != 2'b00;

  region_t     region_1;
  logic        read_1;
  logic        write_1;
  logic [6:0]  index_1;
  logic [31:0] data_1;
  logic        known_1;
  logic        writable_1;
  logic        mirrored_1;
  logic [31:0] mask_1;
  logic [5:0]  estimator_1;
  logic [5:0]  receiver_1;
  logic        stripe_1;
  logic        left_1;
  logic        right_1;
  logic        table_1;
  logic        local_write_1;
  logic [15:0] lane_1;
  logic        local_write_0;
  logic [12:0] word_write_1;

  typedef enum logic [2:0] {READ_ID, READ_VERSION, READ_VARIANT, READ_STATUS,
                            READ_FRAME_COUNT, READ_LANE_LOCKED, READ_OFFSET_STATUS,
                            READ_HOT_PIXEL_STATUS} read_only_t;
  logic [7:0]  read_only_1;

  // The write data to the variant core and to the flash controller are copies
  // of data_1 kept as registers of their own, so each is placed by the unit
  // it feeds rather than by the register file.
  (* own_register *) logic [31:0] variant_write_data;
  (* own_register *) logic [31:0] flash_write_data;

  assign variant_register_write_data = variant_write_data;
  assign flash_register_write_data   = flash_write_data;

  always_ff @(posedge clk)
    if (reset) begin
      read_1                 <= 1'b0;
      write_1                <= 1'b0;
      local_write_1          <= 1'b0;
      variant_register_read  <= 1'b0;
      variant_register_write <= 1'b0;
      flash_register_read    <= 1'b0;
      flash_register_write   <= 1'b0;
      totals_read            <= 1'b0;
    end else begin
      read_1                 <= read_0;
      write_1                <= write_0;
      local_write_1          <= local_write_0;
      variant_register_read  <= read_0  && region == VARIANT;
      variant_register_write <= write_0 && region == VARIANT;
      flash_register_read    <= read_0  && region == FLASH;
      flash_register_write   <= write_0 && region == FLASH;
      totals_read            <= read_0  && region == TOTALS;
    end

  // Each local register's write is decoded into a flip-flop of its own, so its
  // enable is one LUT from that flip-flop, which is placed by the register.
  typedef enum logic [3:0] {WORD_CONTROL, WORD_LOCAL_MAC_LOW, WORD_LOCAL_MAC_HIGH, WORD_LOCAL_IP,
                            WORD_HOST_IP, WORD_HOST_MAC_LOW, WORD_HOST_MAC_HIGH, WORD_HOST_PORT,
                            WORD_THRESHOLD, WORD_HIT_LEVEL, WORD_LANE_INVERT, WORD_OFFSET_ADDRESS,
                            WORD_HOT_PIXEL_ADDR} local_word_t;

  assign local_write_0 = write_0 && region == LOCAL && writable_0;

  always_ff @(posedge clk)
    if (reset) begin
      word_write_1 <= '0;
    end else begin
      word_write_1[WORD_CONTROL]        <= local_write_0 && index == CONTROL;
      word_write_1[WORD_LOCAL_MAC_LOW]  <= local_write_0 && index == LOCAL_MAC_LOW;
      word_write_1[WORD_LOCAL_MAC_HIGH] <= local_write_0 && index == LOCAL_MAC_HIGH;
      word_write_1[WORD_LOCAL_IP]       <= local_write_0 && index == LOCAL_IP;
      word_write_1[WORD_HOST_IP]        <= local_write_0 && index == HOST_IP;
      word_write_1[WORD_HOST_MAC_LOW]   <= local_write_0 && index == HOST_MAC_LOW;
      word_write_1[WORD_HOST_MAC_HIGH]  <= local_write_0 && index == HOST_MAC_HIGH;
      word_write_1[WORD_HOST_PORT]      <= local_write_0 && index == HOST_PORT;
      word_write_1[WORD_THRESHOLD]      <= local_write_0 && index == THRESHOLD;
      word_write_1[WORD_HIT_LEVEL]      <= local_write_0 && index == HIT_LEVEL;
      word_write_1[WORD_LANE_INVERT]    <= local_write_0 && index == LANE_INVERT;
      word_write_1[WORD_OFFSET_ADDRESS] <= local_write_0 && index == OFFSET_ADDRESS;
      word_write_1[WORD_HOT_PIXEL_ADDR] <= local_write_0 && index == HOT_PIXEL_ADDR;
    end

  always_ff @(posedge clk) begin
    region_1   <= region;
    index_1    <= index;
    data_1     <= data_0;
    known_1    <= known_0;
    writable_1 <= writable_0;
    mirrored_1 <= mirrored_0;
    mask_1     <= mask_0;
    stripe_1   <= index == CONTROL || index == THRESHOLD || index == HIT_LEVEL ||
                  estimator_word;
    left_1     <= index == LANE_INVERT || index[6:3] == LANE_DELAY[6:3];
    right_1    <= index == LANE_INVERT || index[6:3] == LANE_DELAY[6:3] + 4'd1;
    table_1    <= index == OFFSET_DATA || index == HOT_PIXEL_DATA;
    for (int lane = 0; lane < 16; lane++)
      lane_1[lane] <= local_write_0 && index == LANE_DELAY + 7'(lane);
    read_only_1[READ_ID]               <= index == ID;
    read_only_1[READ_VERSION]          <= index == VERSION;
    read_only_1[READ_VARIANT]          <= index == VARIANT_KIND;
    read_only_1[READ_STATUS]           <= index == STATUS;
    read_only_1[READ_FRAME_COUNT]      <= index == FRAME_COUNT;
    read_only_1[READ_LANE_LOCKED]      <= index == LANE_LOCKED;
    read_only_1[READ_OFFSET_STATUS]    <= index == OFFSET_STATUS;
    read_only_1[READ_HOT_PIXEL_STATUS] <= index == HOT_PIXEL_STATUS;
    for (int word = 0; word < 6; word++) begin
      estimator_1[word] <= local_write_0 && index == ESTIMATOR + 7'(word);
      receiver_1[word]  <= index == RECEIVER_COUNT + 7'(word);
    end
    variant_register_address    <= address_0[7:2];
    variant_write_data          <= data_0;
    flash_register_address      <= address_0[4:2];
    flash_write_data            <= data_0;
    totals_index                <= address_0[7:2];
  end

  // ---------------------------------------------------------------------------
  // stage 2: local registers
  // ---------------------------------------------------------------------------
  logic [3:0]  control;
  logic [6:0]  lane_delays [16];
  logic [9:0]  offset_column;
  logic [10:0] hot_pixel_address;
  logic        local_write;
  logic        table_write;

  assign local_write = local_write_1;
  assign table_write = local_write && table_1;

  assign acquire              = control[0];
  assign stripe_reset_request = control[1];
  assign left_reset_request   = control[2];
  assign right_reset_request  = control[3];

  for (genvar lane = 0; lane < 16; lane++) begin : delays
    assign lane_delay[7*lane +: 7] = lane_delays[lane];
  end

  // writes
  always_ff @(posedge clk)
    if (reset) begin
      control            <= '0;
      local_mac          <= DEFAULT_LOCAL_MAC;
      local_ip           <= DEFAULT_LOCAL_IP;
      host_ip            <= DEFAULT_HOST_IP;
      host_mac           <= DEFAULT_HOST_MAC;
      host_port          <= DEFAULT_HOST_PORT;
      threshold          <= DEFAULT_THRESHOLD;
      hit_level          <= DEFAULT_HIT_LEVEL;
      estimator_settings <= DEFAULT_ESTIMATOR;
      lane_invert        <= '0;
      offset_column      <= '0;
      hot_pixel_address  <= '0;
      for (int lane = 0; lane < 16; lane++) lane_delays[lane] <= '0;
    end else begin
      if (word_write_1[WORD_CONTROL])        control           <= data_1[3:0];
      if (word_write_1[WORD_LOCAL_MAC_LOW])  local_mac[31:0]   <= data_1;
      if (word_write_1[WORD_LOCAL_MAC_HIGH]) local_mac[47:32]  <= data_1[15:0];
      if (word_write_1[WORD_LOCAL_IP])       local_ip          <= data_1;
      if (word_write_1[WORD_HOST_IP])        host_ip           <= data_1;
      if (word_write_1[WORD_HOST_MAC_LOW])   host_mac[31:0]    <= data_1;
      if (word_write_1[WORD_HOST_MAC_HIGH])  host_mac[47:32]   <= data_1[15:0];
      if (word_write_1[WORD_HOST_PORT])      host_port         <= data_1[15:0];
      if (word_write_1[WORD_THRESHOLD])      threshold         <= data_1[11:0];
      if (word_write_1[WORD_HIT_LEVEL])      hit_level         <= data_1[11:0];
      if (word_write_1[WORD_LANE_INVERT])    lane_invert       <= data_1[15:0];
      if (word_write_1[WORD_OFFSET_ADDRESS]) offset_column     <= data_1[9:0];
      if (word_write_1[WORD_HOT_PIXEL_ADDR]) hot_pixel_address <= data_1[10:0];
      for (int word = 0; word < 6; word++)
        if (estimator_1[word]) estimator_settings[32*word +: 32] <= data_1;
      for (int lane = 0; lane < 16; lane++)
        if (lane_1[lane]) lane_delays[lane] <= data_1[6:0];
    end

  // changes to copy out
  always_ff @(posedge clk)
    if (reset) begin
      stripe_written <= 1'b0;
      left_written   <= 1'b0;
      right_written  <= 1'b0;
    end else begin
      stripe_written <= local_write && stripe_1;
      left_written   <= local_write && left_1;
      right_written  <= local_write && right_1;
    end

  // table writes
  always_ff @(posedge clk)
    if (reset) table_start <= 1'b0;
    else       table_start <= table_write && table_ready;

  // The request's fields are taken on every table write, accepted or not:
  // the crossing holds its own copy from the start it accepts, so a refused
  // write leaves nothing behind, and the fields' 30 enables do not wait for
  // the crossing's ready (stripe_in_reset, request_ready, outstanding).
  always_ff @(posedge clk)
    if (table_write) begin
      table_hot_pixel <= index_1 == HOT_PIXEL_DATA;
      table_address   <= index_1 == HOT_PIXEL_DATA ? hot_pixel_address : {1'b0, offset_column};
      table_value     <= index_1 == HOT_PIXEL_DATA ? data_1[17:0] : {8'd0, data_1[9:0]};
    end

  // read-only registers, one select each
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    if (read_only_1[READ_ID])          local_data |= ID_VALUE;
    if (read_only_1[READ_VERSION])     local_data |= BUILD_VERSION;
    if (read_only_1[READ_VARIANT])     local_data |= {16'd0, variant_status[31:16]};
    if (read_only_1[READ_STATUS])      local_data |= {variant_status[15:0], 9'd0, right_in_reset,
                                                      left_in_reset, stripe_in_reset,
                                                      right_clock_present, left_clock_present,
                                                      right_trained, left_trained};
    if (read_only_1[READ_FRAME_COUNT]) local_data |= frame_count;
    if (read_only_1[READ_LANE_LOCKED]) local_data |= {16'd0, lane_locked};
    if (read_only_1[READ_OFFSET_STATUS])
      local_data |= {30'd0, offset_status};
    if (read_only_1[READ_HOT_PIXEL_STATUS])
      local_data |= {30'd0, hot_pixel_status};
  end

  // receiver counts, Gray until selected
  logic [15:0] receiver_gray;

  always_comb begin
    receiver_gray = '0;
    for (int word = 0; word < 6; word++)
      if (receiver_1[word]) receiver_gray |= receiver_counts_gray[16*word +: 16];
  end

  // ---------------------------------------------------------------------------
  // read-back mirror of the read-write registers
  // ---------------------------------------------------------------------------
  // Every read-write register is also written into one block RAM and read
  // back from there, so only the read-only registers need a read multiplexer.
  // The reset values sit in the upper half of the same block RAM from
  // configuration on, and after reset a sweep copies them into the lower half.
  // Commands wait for the sweep. A write reads its own word in the same
  // cycle, but the reply to a write carries the written data, so the
  // collision bypass is left out.
  (* ram_style = "block", no_rw_check *)
  logic [31:0] mirror [256];
  logic [6:0]  sweep_index;
  logic        sweeping;
  logic [1:0]  sweep_write;
  logic [6:0]  sweep_target [2];
  logic [31:0] sweep_word;
  logic [7:0]  mirror_address;
  logic [31:0] mirror_word;

  // Written with if statements, because read_slang evaluates a case
  // statement in an initial block to zero.
  function automatic logic [31:0] reset_value(input logic [6:0] word);
    reset_value = '0;
    if (word == LOCAL_MAC_LOW)  reset_value = DEFAULT_LOCAL_MAC[31:0];
    if (word == LOCAL_MAC_HIGH) reset_value = {16'd0, DEFAULT_LOCAL_MAC[47:32]};
    if (word == LOCAL_IP)       reset_value = DEFAULT_LOCAL_IP;
    if (word == HOST_IP)        reset_value = DEFAULT_HOST_IP;
    if (word == HOST_MAC_LOW)   reset_value = DEFAULT_HOST_MAC[31:0];
    if (word == HOST_MAC_HIGH)  reset_value = {16'd0, DEFAULT_HOST_MAC[47:32]};
    if (word == HOST_PORT)      reset_value = {16'd0, DEFAULT_HOST_PORT};
    if (word == THRESHOLD)      reset_value = {20'd0, DEFAULT_THRESHOLD};
    if (word == HIT_LEVEL)      reset_value = {20'd0, DEFAULT_HIT_LEVEL};
    for (int part = 0; part < 6; part++)
      if (word == ESTIMATOR + 7'(part)) reset_value = DEFAULT_ESTIMATOR[32*part +: 32];
  endfunction

  initial
    for (int word = 0; word < 256; word++) mirror[word] = word >= 128 ? reset_value(7'(word)) : 32'd0;

  assign busy           = sweeping || sweep_write != 2'b00;
  assign mirror_address = sweeping ? {1'b1, sweep_index} : {1'b0, index_1};

  always_ff @(posedge clk)
    if (reset) begin
      sweeping    <= 1'b1;
      sweep_index <= '0;
      sweep_write <= '0;
    end else begin
      sweep_write <= {sweep_write[0], sweeping};
      if (sweeping) begin
        sweep_index <= sweep_index + 1'b1;
        if (sweep_index == '1) sweeping <= 1'b0;
      end
    end

  // The copied word is registered once in fabric, because the block RAM
  // output is too late in the cycle to reach its own write port.
  always_ff @(posedge clk) begin
    sweep_target[0] <= sweep_index;
    sweep_target[1] <= sweep_target[0];
    sweep_word      <= mirror_word;
  end

  always_ff @(posedge clk) begin
    mirror_word <= mirror[mirror_address];
    if (sweep_write[1])                 mirror[{1'b0, sweep_target[1]}] <= sweep_word;
    else if (local_write && mirrored_1) mirror[{1'b0, index_1}]         <= data_1 & mask_1;
  end

  // status and local read data
  region_t     region_2;
  logic        mirrored_2;
  logic        done_2;
  logic [31:0] local_data_2;
  logic [15:0] receiver_gray_2;
  logic [1:0]  status_2;

  always_ff @(posedge clk) begin
    region_2     <= region_1;
    mirrored_2   <= mirrored_1;
    local_data_2    <= local_data;
    receiver_gray_2 <= receiver_gray;
    case (region_1)
      LOCAL:   status_2 <= !known_1 || (write_1 && !writable_1) ? STATUS_ADDRESS
                         : table_write && !table_ready ? STATUS_RESET : STATUS_DONE;
      TOTALS:  status_2 <= write_1 ? STATUS_ADDRESS : STATUS_DONE;
      VARIANT,
      FLASH:   status_2 <= STATUS_DONE;
      default: status_2 <= STATUS_ADDRESS;
    endcase
  end

  always_ff @(posedge clk)
    if (reset) done_2 <= 1'b0;
    else       done_2 <= read_1 || write_1;

  // ---------------------------------------------------------------------------
  // stage 3: read data registered
  // ---------------------------------------------------------------------------
  // Block RAM outputs arrive late in the cycle, so every source is registered
  // before the reply. A source that does not answer is cleared in its
  // register, which takes the flip-flops' own reset, and the reply is the OR
  // of all of them. The totals come from block RAM through a LUT, so they are
  // registered plainly and masked in the OR instead.
  logic [1:0]  status_3;
  logic        done_3;
  logic [15:0] receiver_binary_2;
  logic        local_answers_2;

  for (genvar i = 0; i < 16; i++) begin : receiver_decode
    assign receiver_binary_2[i] = ^receiver_gray_2[15:i];
  end

  assign local_answers_2 = region_2 == LOCAL && status_2 != STATUS_ADDRESS;

  logic [31:0] local_data_3;
  logic [31:0] mirror_data_3;
  logic [31:0] totals_data_3;
  logic        totals_3;
  logic [31:0] variant_data_3;
  logic [31:0] flash_data_3;

  always_ff @(posedge clk) begin
    status_3       <= status_2;
    local_data_3   <= local_answers_2 && !mirrored_2 ? local_data_2 | {16'd0, receiver_binary_2} : '0;
    mirror_data_3  <= local_answers_2 && mirrored_2 ? mirror_word : '0;
    totals_data_3  <= totals_data;
    totals_3       <= region_2 == TOTALS;
    variant_data_3 <= region_2 == VARIANT ? variant_register_read_data : '0;
    flash_data_3   <= region_2 == FLASH ? flash_register_read_data : '0;
  end

  // ---------------------------------------------------------------------------
  // stage 4: reply
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk)
    if (reset) begin
      done_3      <= 1'b0;
      access_done <= 1'b0;
    end else begin
      done_3      <= done_2;
      access_done <= done_3;
    end

  always_ff @(posedge clk) begin
    access_status    <= status_3;
    access_read_data <= local_data_3 | mirror_data_3 | variant_data_3 | flash_data_3 |
                        (totals_3 ? totals_data_3 : '0);
  end

  logic unused;
  assign unused = ^address_0[1:0];

endmodule
