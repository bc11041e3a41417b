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
  logic       byte_valid;
  logic [8:0] byte_data;
  logic       consume;

  assign consume    = byte_valid && !holding && !restart;
  assign fifo_ready = !restart && (!byte_valid || consume);

  always_ff @(posedge clk)
    if (reset || restart)  byte_valid <= 1'b0;
    else if (fifo_ready)   byte_valid <= fifo_valid;
    else if (consume)      byte_valid <= 1'b0;

  always_ff @(posedge clk)
    if (fifo_ready) byte_data <= fifo_data;

  // ---------------------------------------------------------------------------
  // byte position
  // ---------------------------------------------------------------------------
  logic        take;
  logic        terminator;
  logic [7:0]  data;
  logic [10:0] position;
  logic        early;
  logic [5:0]  slot;

  assign terminator = consume && byte_data[8];
  assign take       = consume && !byte_data[8];
  assign data       = byte_data[7:0];
  assign early      = position[10:6] == 5'd0;
  assign slot       = position[5:0];

  always_ff @(posedge clk)
    if (reset || restart || terminator) position <= '0;
    else if (take && position != '1)    position <= position + 1'b1;

  // ---------------------------------------------------------------------------
  // header fields
  // ---------------------------------------------------------------------------
  logic        to_local;
  logic        to_broadcast;
  logic [7:0]  type_high;
  logic        is_arp;
  logic        is_ip;
  logic        arp_ok;
  logic        ip_ok;
  logic        target_ok;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [47:0] ports;
  logic [16:0] checksum;
  logic [7:0]  held_byte;
  logic        checksum_add;
  logic        payload;
  logic [10:0] payload_left;

  // ---------------------------------------------------------------------------
  // field of each header byte
  // ---------------------------------------------------------------------------
  typedef enum logic [3:0] {
    OTHER, DESTINATION, SOURCE, TYPE_HIGH, TYPE_LOW, ARP_FIXED, ARP_SENDER_MAC,
    ARP_SENDER_IP, ARP_TARGET_IP, IP_VERSION, IP_LENGTH, IP_FLAGS, IP_PROTOCOL,
    IP_SOURCE, IP_DESTINATION, UDP_PORTS
  } field_t;

  field_t     field;
  logic [7:0] expected;

  always_comb begin
    field    = OTHER;
    expected = 8'h00;
    case (slot)
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5:       field = DESTINATION;
      6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11:     field = SOURCE;
      6'd12:                                    field = TYPE_HIGH;
      6'd13:                                    field = TYPE_LOW;
      default: ;
    endcase

    // ARP request: htype 1, ptype 0x0800, lengths 6 and 4, operation 1
    if (is_arp)
      case (slot)
        6'd14, 6'd17, 6'd20: field = ARP_FIXED;
        6'd15, 6'd21:        begin field = ARP_FIXED; expected = 8'h01; end
        6'd16:               begin field = ARP_FIXED; expected = 8'h08; end
        6'd18:               begin field = ARP_FIXED; expected = 8'h06; end
        6'd19:               begin field = ARP_FIXED; expected = 8'h04; end
        6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27:
                             field = ARP_SENDER_MAC;
        6'd28, 6'd29, 6'd30, 6'd31:
                             field = ARP_SENDER_IP;
        6'd38, 6'd39, 6'd40, 6'd41:
                             field = ARP_TARGET_IP;
        default: ;
      endcase
    else
      case (slot)
        6'd14:               field = IP_VERSION;
        6'd16, 6'd17:        field = IP_LENGTH;
        6'd20, 6'd21:        field = IP_FLAGS;
        6'd23:               field = IP_PROTOCOL;
        6'd26, 6'd27, 6'd28, 6'd29:
                             field = IP_SOURCE;
        6'd30, 6'd31, 6'd32, 6'd33:
                             field = IP_DESTINATION;
        6'd34, 6'd35, 6'd36, 6'd37, 6'd38, 6'd39:
                             field = UDP_PORTS;
        default: ;
      endcase

    if (!early) field = OTHER;
  end

  // own address bytes
  logic [7:0] local_mac_byte;
  logic [7:0] local_ip_byte;

  always_comb begin
    case (slot[2:0])
      3'd0:    local_mac_byte = local_mac[47:40];
      3'd1:    local_mac_byte = local_mac[39:32];
      3'd2:    local_mac_byte = local_mac[31:24];
      3'd3:    local_mac_byte = local_mac[23:16];
      3'd4:    local_mac_byte = local_mac[15:8];
      default: local_mac_byte = local_mac[7:0];
    endcase
    case (slot[1:0])
      2'd2:    local_ip_byte = local_ip[31:24];
      2'd3:    local_ip_byte = local_ip[23:16];
      2'd0:    local_ip_byte = local_ip[15:8];
      default: local_ip_byte = local_ip[7:0];
    endcase
  end

  // ---------------------------------------------------------------------------
  // header checks
  // ---------------------------------------------------------------------------
  // header checksum over bytes 14 to 33, one 16-bit word per odd byte
  assign checksum_add = early && slot >= 6'd15 && slot <= 6'd33 && slot[0];

  always_ff @(posedge clk)
    if (take) begin
      held_byte <= data;

      case (field)
        DESTINATION: begin
          to_local     <= (slot == 6'd0 || to_local) && data == local_mac_byte;
          to_broadcast <= (slot == 6'd0 || to_broadcast) && data == 8'hFF;
        end
        SOURCE:         source_mac <= {source_mac[39:0], data};
        TYPE_HIGH:      type_high  <= data;
        ARP_FIXED:      if (data != expected) arp_ok <= 1'b0;
        ARP_SENDER_MAC: source_mac <= {source_mac[39:0], data};
        ARP_SENDER_IP:  source_ip  <= {source_ip[23:0], data};
        ARP_TARGET_IP,
        IP_DESTINATION: if (data != local_ip_byte) target_ok <= 1'b0;
        IP_VERSION:     if (data != 8'h45) ip_ok <= 1'b0;
        IP_LENGTH:      ip_length  <= {ip_length[7:0], data};
        IP_FLAGS:       if (data[5:0] != 6'd0 || (slot[0] && data[7:6] != 2'd0)) ip_ok <= 1'b0;
        IP_PROTOCOL:    if (data != 8'd17) ip_ok <= 1'b0;
        IP_SOURCE:      source_ip  <= {source_ip[23:0], data};
        UDP_PORTS:      ports      <= {ports[39:0], data};
        default: ;
      endcase

      // frame type, checks restart at every frame
      if (field == TYPE_LOW) begin
        is_arp    <= type_high == 8'h08 && data == 8'h06;
        is_ip     <= type_high == 8'h08 && data == 8'h00;
        arp_ok    <= 1'b1;
        ip_ok     <= 1'b1;
        target_ok <= 1'b1;
        checksum  <= '0;
      end else if (slot == 6'd0 && early) begin
        is_arp <= 1'b0;
        is_ip  <= 1'b0;
      end

      if (checksum_add)
        checksum <= {1'b0, checksum[15:0]} + {16'd0, checksum[16]} + {1'b0, held_byte, data};
      else if (early && slot == 6'd34)
        checksum <= {1'b0, checksum[15:0]} + {16'd0, checksum[16]};

      // command payload, zero beyond the UDP length
      if (early && slot == 6'd41) begin
        payload_left <= ports[15:11] != 5'd0 ? 11'h7FF : ports[10:0] - 11'd8;
        payload      <= 1'b1;
      end else if (payload && payload_left != 11'd0) begin
        payload_left <= payload_left - 1'b1;
      end
      if (early && slot == 6'd61) payload <= 1'b0;
      if (payload) command <= {command[151:0], payload_left != 11'd0 ? data : 8'h00};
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

  assign good       = byte_data[0];
  assign lengths_ok = ip_length >= 16'd28 && udp_length >= 16'd8 &&
                      {5'd0, position} >= ip_length + 16'd18 &&
                      ip_length >= udp_length + 16'd20;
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
      if (terminator && good && arp_match)     arp_valid     <= 1'b1;
      else if (arp_sent)                       arp_valid     <= 1'b0;
      if (terminator && good && command_match) command_valid <= 1'b1;
      else if (command_done)                   command_valid <= 1'b0;
    end

  assign holding = arp_valid || command_valid;

  always_ff @(posedge clk)
    if (reset) begin
      frame_error    <= 1'b0;
      frame_overflow <= 1'b0;
    end else begin
      frame_error    <= terminator && (byte_data[1] || byte_data[2] || byte_data[4]);
      frame_overflow <= terminator && (byte_data[3] || byte_data[5]);
    end

endmodule
