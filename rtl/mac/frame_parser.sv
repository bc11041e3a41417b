// =============================================================================
// frame_parser.sv : ARP and UDP command receive filter
// =============================================================================

module frame_parser (
  input  logic         clk,
  input  logic         reset,
  input  logic         restart,

  // receive FIFO
  input  logic         fifo_valid,
  input  logic [8:0]   fifo_data,
  output logic         fifo_ready,

  // own address
  input  logic [47:0]  local_mac,
  input  logic [31:0]  local_ip,

  // sender of the frame held
  output logic [47:0]  source_mac,
  output logic [31:0]  source_ip,
  output logic [15:0]  source_port,

  // ARP request held until its reply is sent
  output logic         arp_valid,
  input  logic         arp_sent,

  // register command held until its reply is sent
  output logic         command_valid,
  output logic         command_length_ok,
  output logic [159:0] command,
  input  logic         command_done,

  // receive losses
  output logic         frame_error,
  output logic         frame_overflow
);

  localparam logic [15:0] REGISTER_PORT = 16'd50000;

  // ---------------------------------------------------------------------------
  // input register
  // ---------------------------------------------------------------------------
  // The FIFO output comes straight from block RAM, so it is registered before
  // any decoding. The receive FIFO is emptied whenever the receive domain is
  // reset, and the parser restarts with it at the first byte of a frame.
  logic       holding;
  logic       pause;
  logic       byte_valid;
  logic [8:0] byte_data;
  logic       consume;

  assign consume    = byte_valid && !holding && !pause && !restart;
  assign fifo_ready = !restart && (!byte_valid || consume);

  always_ff @(posedge clk)
    if (reset || restart)  byte_valid <= 1'b0;
    else if (fifo_ready)   byte_valid <= fifo_valid;
    else if (consume)      byte_valid <= 1'b0;

  always_ff @(posedge clk)
    if (fifo_ready) byte_data <= fifo_data;

  // ---------------------------------------------------------------------------
  // decode stage: field of each byte from its position
  // ---------------------------------------------------------------------------
  // The position of the first 64 bytes is also kept one-hot, so every header
  // field is found from one or a few flip-flops.
  typedef enum logic [3:0] {
    OTHER, DESTINATION, SOURCE, TYPE_HIGH, ARP_FIXED, ARP_SENDER_MAC,
    ARP_SENDER_IP, ARP_TARGET_IP, IP_VERSION, IP_LENGTH, IP_FLAGS, IP_PROTOCOL,
    IP_SOURCE, IP_DESTINATION, UDP_PORTS
  } field_t;

  logic        take;
  logic        terminator;
  logic [7:0]  data;
  logic [10:0] position;
  logic [63:0] slot;
  logic [7:0]  type_high;
  logic        is_arp;
  logic        is_ip;
  field_t      field;
  logic [7:0]  expected;

  assign terminator = consume && byte_data[8];
  assign take       = consume && !byte_data[8];
  assign data       = byte_data[7:0];

  // After a terminator the decode stage waits one cycle, so the decision on
  // the frame is made before the next frame's first byte is decoded.
  always_ff @(posedge clk)
    if (reset || restart) pause <= 1'b0;
    else                  pause <= terminator;

  always_ff @(posedge clk)
    if (reset || restart || terminator) begin
      position <= '0;
      slot     <= 64'd1;
    end else if (take) begin
      if (position != '1) position <= position + 1'b1;
      slot <= slot << 1;
    end

  // frame type, known from byte 14 on
  always_ff @(posedge clk)
    if (take) begin
      if (slot[0]) begin
        is_arp <= 1'b0;
        is_ip  <= 1'b0;
      end
      if (slot[12]) type_high <= data;
      if (slot[13]) begin
        is_arp <= type_high == 8'h08 && data == 8'h06;
        is_ip  <= type_high == 8'h08 && data == 8'h00;
      end
    end

  always_comb begin
    field    = OTHER;
    expected = 8'h00;
    if (|slot[5:0])  field = DESTINATION;
    if (|slot[11:6]) field = SOURCE;
    if (slot[12])    field = TYPE_HIGH;

    // ARP request: htype 1, ptype 0x0800, lengths 6 and 4, operation 1
    if (is_arp) begin
      if (|slot[21:14])                    field = ARP_FIXED;
      if (slot[15] || slot[21])            expected = 8'h01;
      if (slot[16])                        expected = 8'h08;
      if (slot[18])                        expected = 8'h06;
      if (slot[19])                        expected = 8'h04;
      if (|slot[27:22])                    field = ARP_SENDER_MAC;
      if (|slot[31:28])                    field = ARP_SENDER_IP;
      if (|slot[41:38])                    field = ARP_TARGET_IP;
    end else begin
      if (slot[14])                        begin field = IP_VERSION; expected = 8'h45; end
      if (slot[16] || slot[17])            field = IP_LENGTH;
      if (slot[20] || slot[21])            field = IP_FLAGS;
      if (slot[23])                        begin field = IP_PROTOCOL; expected = 8'd17; end
      if (|slot[29:26])                    field = IP_SOURCE;
      if (|slot[33:30])                    field = IP_DESTINATION;
      if (|slot[39:34])                    field = UDP_PORTS;
    end
  end

  // length reached, registered ahead of the check stage
  // The check stage writes the frame's needed length at byte 34 and this
  // stage takes it at byte 41, so bytes up to 41 are still compared with the
  // previous frame's length. A length above 2047 is never reached.
  logic [15:0] frame_needed_new;
  logic [10:0] frame_needed;
  logic        frame_needed_short;

  always_ff @(posedge clk)
    if (take && slot[41]) begin
      frame_needed       <= frame_needed_new[10:0];
      frame_needed_short <= frame_needed_new[15:11] == 5'd0;
    end

  // decoded byte
  logic        byte_take;
  logic        byte_terminator;
  logic [5:0]  byte_status;
  field_t      byte_field;
  logic [7:0]  byte_value;
  logic [5:0]  byte_mac_equal;
  logic [3:0]  byte_ip_equal;
  logic [5:0]  byte_mac_slot;
  logic [3:0]  byte_ip_slot;
  logic        byte_is_mac;
  logic        byte_is_ip;
  logic        byte_at_needed;
  logic        byte_is_broadcast;
  logic        byte_is_expected;
  logic        byte_first;
  logic        byte_odd;
  logic        byte_sum;
  logic        byte_fold;
  logic        byte_payload_start;
  logic        byte_payload_stop;

  always_ff @(posedge clk)
    if (reset) begin
      byte_take       <= 1'b0;
      byte_terminator <= 1'b0;
    end else begin
      byte_take       <= take;
      byte_terminator <= terminator;
    end

  always_ff @(posedge clk) begin
    byte_status        <= byte_data[5:0];
    byte_field         <= field;
    byte_value         <= data;
    byte_first         <= slot[0];
    byte_odd           <= position[0];
    byte_sum           <= |{slot[33], slot[31], slot[29], slot[27], slot[25], slot[23],
                            slot[21], slot[19], slot[17], slot[15]};
    byte_fold          <= slot[34];
    byte_payload_start <= slot[41];
    byte_payload_stop  <= slot[61];
    byte_mac_slot      <= slot[5:0];
    byte_ip_slot       <= slot[33:30] | slot[41:38];
    byte_at_needed     <= position == frame_needed && frame_needed_short;
    byte_is_broadcast  <= data == 8'hFF;
    byte_is_expected   <= data == expected;
  end

  // own address compares
  // Every byte is compared with all ten address bytes, and the check stage
  // picks the result by slot.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) byte_mac_equal[i] <= data == local_mac[47 - 8*i -: 8];
    for (int i = 0; i < 4; i++) byte_ip_equal[i]  <= data == local_ip[31 - 8*i -: 8];
  end

  assign byte_is_mac = |(byte_mac_slot & byte_mac_equal);
  assign byte_is_ip  = |(byte_ip_slot & byte_ip_equal);

  // ---------------------------------------------------------------------------
  // check stage
  // ---------------------------------------------------------------------------
  logic        to_local;
  logic        to_broadcast;
  logic        arp_ok;
  logic        ip_ok;
  logic        target_ok;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [47:0] ports;
  logic [16:0] checksum;
  logic [7:0]  held_byte;
  logic        payload;
  logic [10:0] payload_left;
  logic        frame_long_enough;
  logic        header_lengths_ok;

  // Length limits as one subtraction and bit tests, which saves carry chains.
  // An IP length of at least 28 follows from the other two limits.
  logic        udp_at_least_8;
  logic [16:0] length_spread;

  assign udp_at_least_8 = ports[15:3] != 13'd0;
  assign length_spread  = {1'b0, ip_length} - {1'b0, ports[15:0]};

  logic unused;
  assign unused = ^length_spread[1:0];

  always_ff @(posedge clk)
    if (byte_take) begin
      held_byte <= byte_value;

      case (byte_field)
        DESTINATION: begin
          to_local     <= (byte_first || to_local) && byte_is_mac;
          to_broadcast <= (byte_first || to_broadcast) && byte_is_broadcast;
        end
        SOURCE,
        ARP_SENDER_MAC: source_mac <= {source_mac[39:0], byte_value};
        ARP_SENDER_IP,
        IP_SOURCE:      source_ip  <= {source_ip[23:0], byte_value};
        ARP_FIXED:      if (!byte_is_expected) arp_ok    <= 1'b0;
        ARP_TARGET_IP,
        IP_DESTINATION: if (!byte_is_ip)       target_ok <= 1'b0;
        IP_VERSION,
        IP_PROTOCOL:    if (!byte_is_expected) ip_ok     <= 1'b0;
        IP_LENGTH:      ip_length  <= {ip_length[7:0], byte_value};
        IP_FLAGS:       if (byte_value[5:0] != 6'd0 || (byte_odd && byte_value[7:6] != 2'd0))
                          ip_ok <= 1'b0;
        UDP_PORTS:      ports      <= {ports[39:0], byte_value};
        default: ;
      endcase

      // checks restart at every frame
      if (byte_field == TYPE_HIGH) begin
        arp_ok    <= 1'b1;
        ip_ok     <= 1'b1;
        target_ok <= 1'b1;
        checksum  <= '0;
      end

      // IP length against the bytes received, counted as they arrive
      if (byte_fold)
        frame_needed_new <= ip_length + 16'd17;
      if (byte_payload_start)
        header_lengths_ok <= udp_at_least_8 && !length_spread[16] &&
                             (length_spread[15:5] != 11'd0 ||
                              (length_spread[4] && length_spread[3:2] != 2'd0));
      if (byte_first)
        frame_long_enough <= 1'b0;
      else if (byte_at_needed)
        frame_long_enough <= 1'b1;

      // header checksum over bytes 14 to 33, one 16-bit word per odd byte
      if (byte_sum)
        checksum <= {1'b0, checksum[15:0]} + {16'd0, checksum[16]} + {1'b0, held_byte, byte_value};
      else if (byte_fold)
        checksum <= {1'b0, checksum[15:0]} + {16'd0, checksum[16]};

      // command payload, zero beyond the UDP length
      if (byte_payload_start) begin
        payload_left <= ports[15:11] != 5'd0 ? 11'h7FF : ports[10:0] - 11'd8;
        payload      <= 1'b1;
      end else if (payload && payload_left != 11'd0) begin
        payload_left <= payload_left - 1'b1;
      end
      if (byte_payload_stop) payload <= 1'b0;
      if (payload) command <= {command[151:0], payload_left != 11'd0 ? byte_value : 8'h00};
    end

  assign udp_length  = ports[15:0];
  assign source_port = ports[47:32];

  // ---------------------------------------------------------------------------
  // frame decision at the terminator
  // ---------------------------------------------------------------------------
  logic good;
  logic lengths_ok;
  logic arp_match;
  logic command_match;

  assign good       = byte_status[0];
  assign lengths_ok = header_lengths_ok && frame_long_enough;
  assign arp_match  = is_arp && arp_ok && target_ok && (to_local || to_broadcast);
  assign command_match = is_ip && ip_ok && target_ok && to_local && lengths_ok &&
                         ports[31:16] == REGISTER_PORT && checksum[15:0] == 16'hFFFF;

  assign command_length_ok = udp_length == 16'd28;

  // The frame's fields are held, and the FIFO waits, until the reply is sent.
  always_ff @(posedge clk)
    if (reset) begin
      arp_valid     <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      if (byte_terminator && good && arp_match)     arp_valid     <= 1'b1;
      else if (arp_sent)                            arp_valid     <= 1'b0;
      if (byte_terminator && good && command_match) command_valid <= 1'b1;
      else if (command_done)                        command_valid <= 1'b0;
    end

  assign holding = arp_valid || command_valid;

  always_ff @(posedge clk)
    if (reset) begin
      frame_error    <= 1'b0;
      frame_overflow <= 1'b0;
    end else begin
      frame_error    <= byte_terminator && (byte_status[1] || byte_status[2] || byte_status[4]);
      frame_overflow <= byte_terminator && (byte_status[3] || byte_status[5]);
    end

endmodule
