// =============================================================================
// mac_receive.sv : RGMII receive framing and FCS check
// =============================================================================

module mac_receive (
  input  logic       clk,
  input  logic       reset,

  input  logic [7:0] rx_data,
  input  logic       rx_valid,
  input  logic       rx_error,

  output logic       write_valid,
  output logic [8:0] write_data,
  input  logic       write_ready
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam logic [10:0] MIN_FRAME   = 11'd64;
  localparam logic [10:0] MAX_FRAME   = 11'd1522;

  // input register
  logic [7:0] data;
  logic       valid;
  logic       error;

  always_ff @(posedge clk) begin
    data  <= rx_data;
    valid <= rx_valid;
    error <= rx_error;
  end

  // preamble and SFD
  typedef enum logic [1:0] {IDLE, SEEK, FRAME, DISCARD} state_t;
  state_t state;
  logic   frame_start;
  logic   frame_byte;
  logic   frame_end;

  assign frame_start = valid && data == 8'hD5 && (state == IDLE || state == SEEK);
  assign frame_byte  = valid && state == FRAME;
  assign frame_end   = !valid && state == FRAME;

  always_ff @(posedge clk)
    if (reset)               state <= IDLE;
    else if (!valid)         state <= IDLE;
    else if (frame_start)    state <= FRAME;
    else if (state == IDLE || state == SEEK) begin
      if (data == 8'h55) state <= SEEK;
      else               state <= DISCARD;
    end

  // frame checks
  logic [10:0] length;
  logic        long_enough;
  logic        too_long;
  logic        error_seen;
  logic        overflow;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        crc_ok;
  logic        length_bad;
  logic [7:0]  status;

  crc32_byte crc_step (
    .crc_in  (crc),
    .data    (data),
    .crc_out (crc_next)
  );

  assign length_bad = !long_enough || too_long;
  assign status = {3'b000, length_bad, overflow, error_seen, !crc_ok,
                   !length_bad && !overflow && !error_seen && crc_ok};

  // terminator slot
  // A terminator that finds the FIFO full waits here. Frames ending while it
  // waits are lost whole and flagged in it (status bit 5).
  logic       pending;
  logic [7:0] pending_status;
  logic       byte_write;

  assign byte_write = frame_byte && !overflow && !pending && write_ready;

  always_ff @(posedge clk)
    if (reset) begin
      length         <= '0;
      long_enough    <= 1'b0;
      too_long       <= 1'b0;
      error_seen     <= 1'b0;
      overflow       <= 1'b0;
      crc            <= '1;
      crc_ok         <= 1'b0;
      pending        <= 1'b0;
      pending_status <= '0;
    end else begin
      if (frame_start) begin
        length         <= '0;
        long_enough    <= 1'b0;
        too_long       <= 1'b0;
        error_seen     <= 1'b0;
        overflow       <= 1'b0;
        crc            <= '1;
        crc_ok         <= 1'b0;
      end else if (frame_byte) begin
        crc    <= crc_next;
        crc_ok <= crc_next == CRC_RESIDUE;
        if (!too_long)                   length      <= length + 1'b1;
        if (length == MIN_FRAME - 11'd1) long_enough <= 1'b1;
        if (length == MAX_FRAME)         too_long    <= 1'b1;
        if (error)        error_seen     <= 1'b1;
        if (!byte_write)  overflow       <= 1'b1;
      end

      if (frame_end) begin
        if (pending && !write_ready) begin
          pending_status[5] <= 1'b1;
        end else if (pending || !write_ready) begin
          pending        <= 1'b1;
          pending_status <= status;
        end
      end else if (pending && write_ready) begin
        pending <= 1'b0;
      end
    end

  // FIFO write
  always_comb begin
    write_valid = byte_write;
    write_data  = {1'b0, data};
    if (pending) begin
      write_valid = 1'b1;
      write_data  = {1'b1, pending_status};
    end else if (frame_end) begin
      write_valid = 1'b1;
      write_data  = {1'b1, status};
    end
  end

endmodule
