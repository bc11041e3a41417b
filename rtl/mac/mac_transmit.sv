// =============================================================================
// mac_transmit.sv : transmit arbiter, UDP and ARP framing
// =============================================================================

module mac_transmit (
  input  logic         clk,
  input  logic         reset,

  // addresses
  input  logic [47:0]  local_mac,
  input  logic [31:0]  local_ip,
  input  logic [47:0]  host_mac,
  input  logic [31:0]  host_ip,
  input  logic [15:0]  host_port,

  // sender of the frame held by the parser
  input  logic [47:0]  peer_mac,
  input  logic [31:0]  peer_ip,
  input  logic [15:0]  peer_port,

  // ARP reply
  input  logic         arp_valid,
  output logic         arp_sent,

  // register reply
  input  logic         reply_valid,
  input  logic         reply_bad,
  input  logic         reply_write,
  input  logic [1:0]   reply_status,
  input  logic [31:0]  reply_address,
  input  logic [31:0]  reply_data,
  input  logic [159:0] command,
  output logic         reply_sent,

  // data packets
  input  logic         packet_valid,
  input  logic [7:0]   packet_data,
  input  logic         packet_last,
  output logic         packet_ready,
  input  logic         packet_hold,

  // accepted data bytes
  output logic         tap_valid,
  output logic [7:0]   tap_data,
  output logic         tap_last,

  // to the pads
  output logic [7:0]   tx_data,
  output logic         tx_enable
);

  localparam logic [15:0] REGISTER_MAGIC   = 16'hBD5C;
  localparam logic [15:0] REGISTER_PORT    = 16'd50000;
  localparam logic [15:0] DATA_SOURCE_PORT = 16'd50001;
  localparam int          RING_BITS        = 12;
  localparam logic [10:0] MAX_PACKET       = 11'd2047;

  // ---------------------------------------------------------------------------
  // data packet ring
  // ---------------------------------------------------------------------------
  // A packet is sent only once all of it is in the ring, so the variant core
  // may pause inside a packet without an underrun on the wire.
  logic [7:0]        ring [2**RING_BITS];
  logic [RING_BITS:0] write_pointer;
  logic [RING_BITS:0] read_pointer;
  logic              ring_full;
  logic [10:0]       packet_count;
  logic              packet_accept;
  logic              packet_close;

  logic [10:0]       lengths [4];
  logic [2:0]        lengths_written;
  logic [2:0]        lengths_read;
  logic              lengths_full;
  logic              lengths_empty;
  logic              lengths_pop;

  assign ring_full     = write_pointer == {~read_pointer[RING_BITS], read_pointer[RING_BITS-1:0]};
  assign lengths_full  = lengths_written == {~lengths_read[2], lengths_read[1:0]};
  assign lengths_empty = lengths_written == lengths_read;
  assign packet_ready  = !reset && !packet_hold && !ring_full && !lengths_full;
  assign packet_accept = packet_valid && packet_ready;
  assign packet_close  = packet_accept && (packet_last || packet_count == MAX_PACKET - 1'b1);

  assign tap_valid = packet_accept;
  assign tap_data  = packet_data;
  assign tap_last  = packet_close;

  always_ff @(posedge clk)
    if (packet_accept) ring[write_pointer[RING_BITS-1:0]] <= packet_data;

  always_ff @(posedge clk)
    if (packet_close) lengths[lengths_written[1:0]] <= packet_count + 1'b1;

  always_ff @(posedge clk)
    if (reset) begin
      write_pointer   <= '0;
      packet_count    <= '0;
      lengths_written <= '0;
    end else if (packet_accept) begin
      write_pointer <= write_pointer + 1'b1;
      packet_count  <= packet_close ? 11'd0 : packet_count + 1'b1;
      if (packet_close) lengths_written <= lengths_written + 1'b1;
    end

  // ---------------------------------------------------------------------------
  // arbiter
  // ---------------------------------------------------------------------------
  // Round robin over ARP replies, register replies and data packets, one whole
  // frame at a time, so a reply never waits behind more than one data frame.
  typedef enum logic [1:0] {SOURCE_ARP, SOURCE_REPLY, SOURCE_DATA} source_t;
  typedef enum logic [2:0] {IDLE, PREAMBLE, BODY, FCS, GAP} state_t;

  state_t      state;
  source_t     source;
  source_t     last_source;
  source_t     next_source;
  logic        next_found;
  logic [2:0]  pending;
  logic [3:0]  gap_count;

  assign pending = {!lengths_empty, reply_valid, arp_valid};

  always_comb begin
    next_found  = pending != 3'd0;
    next_source = SOURCE_ARP;
    case (last_source)
      SOURCE_ARP:
        if (pending[1])      next_source = SOURCE_REPLY;
        else if (pending[2]) next_source = SOURCE_DATA;
      SOURCE_REPLY:
        if (pending[2])      next_source = SOURCE_DATA;
        else if (!pending[0]) next_source = SOURCE_REPLY;
      default:
        if (!pending[0] && pending[1])  next_source = SOURCE_REPLY;
        else if (!pending[0])           next_source = SOURCE_DATA;
    endcase
  end

  // ---------------------------------------------------------------------------
  // frame fields, latched at the start of a frame
  // ---------------------------------------------------------------------------
  logic        is_arp;
  logic        is_data;
  logic [47:0] target_mac;
  logic [31:0] target_ip;
  logic [15:0] source_port;
  logic [15:0] target_port;
  logic [10:0] payload_length;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [10:0] body_end;
  logic [10:0] payload_end;
  logic [15:0] identification;
  logic [16:0] checksum;
  logic [10:0] position;
  logic [2:0]  step;

  logic [10:0] next_payload;
  logic [10:0] next_end;

  always_comb begin
    case (next_source)
      SOURCE_ARP:   next_payload = 11'd0;
      SOURCE_REPLY: next_payload = 11'd20;
      default:      next_payload = lengths[lengths_read[1:0]];
    endcase
    next_end = next_payload < 11'd18 ? 11'd59 : next_payload + 11'd41;
  end

  assign lengths_pop = state == IDLE && next_found && next_source == SOURCE_DATA;

  // checksum terms, one per preamble cycle
  logic [15:0] checksum_term;

  always_comb
    case (step)
      3'd0:    checksum_term = ip_length;
      3'd1:    checksum_term = identification;
      3'd2:    checksum_term = local_ip[31:16];
      3'd3:    checksum_term = local_ip[15:0];
      3'd4:    checksum_term = target_ip[31:16];
      3'd5:    checksum_term = target_ip[15:0];
      default: checksum_term = 16'd0;
    endcase

  always_ff @(posedge clk)
    if (reset) begin
      state          <= GAP;
      gap_count      <= '0;
      last_source    <= SOURCE_DATA;
      lengths_read   <= '0;
      identification <= '0;
      arp_sent       <= 1'b0;
      reply_sent     <= 1'b0;
    end else begin
      arp_sent   <= 1'b0;
      reply_sent <= 1'b0;
      case (state)
        IDLE:
          if (next_found) begin
            state          <= PREAMBLE;
            source         <= next_source;
            last_source    <= next_source;
            is_arp         <= next_source == SOURCE_ARP;
            is_data        <= next_source == SOURCE_DATA;
            target_mac     <= next_source == SOURCE_DATA ? host_mac : peer_mac;
            target_ip      <= next_source == SOURCE_DATA ? host_ip  : peer_ip;
            target_port    <= next_source == SOURCE_DATA ? host_port : peer_port;
            source_port    <= next_source == SOURCE_DATA ? DATA_SOURCE_PORT : REGISTER_PORT;
            payload_length <= next_payload;
            ip_length      <= 16'(next_payload) + 16'd28;
            udp_length     <= 16'(next_payload) + 16'd8;
            body_end       <= next_end;
            payload_end    <= next_payload + 11'd42;
            checksum       <= 17'h0C511;
            step           <= '0;
            if (lengths_pop) lengths_read <= lengths_read + 1'b1;
          end

        PREAMBLE: begin
          step     <= step + 1'b1;
          checksum <= {1'b0, checksum[15:0]} + {16'd0, checksum[16]} + {1'b0, checksum_term};
          position <= '0;
          if (step == 3'd7) state <= BODY;
        end

        BODY: begin
          position <= position + 1'b1;
          if (position == body_end) begin
            state    <= FCS;
            position <= '0;
          end
        end

        FCS: begin
          position <= position + 1'b1;
          if (position == 11'd3) begin
            state      <= GAP;
            gap_count  <= '0;
            arp_sent   <= source == SOURCE_ARP;
            reply_sent <= source == SOURCE_REPLY;
            if (!is_arp) identification <= identification + 1'b1;
          end
        end

        GAP: begin
          gap_count <= gap_count + 1'b1;
          if (gap_count == 4'd11) state <= IDLE;
        end

        default:
          state <= GAP;
      endcase
    end

  // ---------------------------------------------------------------------------
  // payload fetch, two cycles ahead of the body byte
  // ---------------------------------------------------------------------------
  logic        fetch;
  logic [7:0]  ring_word;
  logic [7:0]  ring_byte;
  logic [10:0] fetch_count;

  assign fetch = state == BODY && is_data && position >= 11'd40 && fetch_count != 11'd0;

  always_ff @(posedge clk)
    if (reset)                   read_pointer <= '0;
    else if (fetch)              read_pointer <= read_pointer + 1'b1;

  always_ff @(posedge clk)
    if (state == PREAMBLE) fetch_count <= payload_length;
    else if (fetch)        fetch_count <= fetch_count - 1'b1;

  always_ff @(posedge clk) begin
    ring_word <= ring[read_pointer[RING_BITS-1:0]];
    ring_byte <= ring_word;
  end

  // ---------------------------------------------------------------------------
  // body bytes
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] byte_of48(input logic [47:0] value, input logic [2:0] index);
    return value[47 - 8*index -: 8];
  endfunction

  function automatic logic [7:0] byte_of32(input logic [31:0] value, input logic [1:0] index);
    return value[31 - 8*index -: 8];
  endfunction

  logic [7:0]  header_byte;
  logic [7:0]  reply_byte;
  logic [7:0]  body_byte;
  logic [4:0]  reply_index;
  always_comb begin
    header_byte = 8'h00;
    case (position[5:0])
      6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5:
        header_byte = byte_of48(target_mac, 3'(position[5:0]));
      6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11:
        header_byte = byte_of48(local_mac, 3'(position[5:0] - 6'd6));
      6'd12: header_byte = 8'h08;
      6'd13: header_byte = is_arp ? 8'h06 : 8'h00;
      default:
        if (is_arp)
          case (position[5:0])
            6'd15:        header_byte = 8'h01;
            6'd21:        header_byte = 8'h02;
            6'd16:        header_byte = 8'h08;
            6'd18:        header_byte = 8'h06;
            6'd19:        header_byte = 8'h04;
            6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27:
              header_byte = byte_of48(local_mac, 3'(position[5:0] - 6'd22));
            6'd28, 6'd29, 6'd30, 6'd31:
              header_byte = byte_of32(local_ip, 2'(position[5:0] - 6'd28));
            6'd32, 6'd33, 6'd34, 6'd35, 6'd36, 6'd37:
              header_byte = byte_of48(target_mac, 3'(position[5:0] - 6'd32));
            6'd38, 6'd39, 6'd40, 6'd41:
              header_byte = byte_of32(target_ip, 2'(position[5:0] - 6'd38));
            default:      header_byte = 8'h00;
          endcase
        else
          case (position[5:0])
            6'd14: header_byte = 8'h45;
            6'd16: header_byte = ip_length[15:8];
            6'd17: header_byte = ip_length[7:0];
            6'd18: header_byte = identification[15:8];
            6'd19: header_byte = identification[7:0];
            6'd20: header_byte = 8'h40;
            6'd22: header_byte = 8'd64;
            6'd23: header_byte = 8'd17;
            6'd24: header_byte = ~checksum[15:8];
            6'd25: header_byte = ~checksum[7:0];
            6'd26, 6'd27, 6'd28, 6'd29:
              header_byte = byte_of32(local_ip, 2'(position[5:0] - 6'd26));
            6'd30, 6'd31, 6'd32, 6'd33:
              header_byte = byte_of32(target_ip, 2'(position[5:0] - 6'd30));
            6'd34: header_byte = source_port[15:8];
            6'd35: header_byte = source_port[7:0];
            6'd36: header_byte = target_port[15:8];
            6'd37: header_byte = target_port[7:0];
            6'd38: header_byte = udp_length[15:8];
            6'd39: header_byte = udp_length[7:0];
            default: header_byte = 8'h00;
          endcase
    endcase
  end

  // register reply, from the stored reply or echoing a bad command
  logic [7:0] command_bytes [32];
  logic [7:0] command_byte;

  for (genvar i = 0; i < 32; i++) begin : command_split
    assign command_bytes[i] = i < 20 ? command[8*(19 - i % 20) +: 8] : 8'h00;
  end

  assign reply_index  = 5'(position - 11'd42);
  assign command_byte = command_bytes[reply_index];

  always_comb
    case (reply_index)
      5'd0:  reply_byte = REGISTER_MAGIC[15:8];
      5'd1:  reply_byte = REGISTER_MAGIC[7:0];
      5'd2:  reply_byte = reply_bad ? command_byte + 8'h80 : (reply_write ? 8'h82 : 8'h81);
      5'd3:  reply_byte = reply_bad ? 8'd3 : {6'd0, reply_status};
      5'd12, 5'd13, 5'd14, 5'd15:
             reply_byte = reply_bad ? command_byte : byte_of32(reply_address, 2'(reply_index));
      5'd16, 5'd17, 5'd18, 5'd19:
             reply_byte = reply_bad ? command_byte : byte_of32(reply_data, 2'(reply_index));
      default:
             reply_byte = command_byte;
    endcase

  always_comb
    if (position < 11'd42)                                      body_byte = header_byte;
    else if (position >= payload_end || is_arp)                 body_byte = 8'h00;
    else if (is_data)                                           body_byte = ring_byte;
    else                                                        body_byte = reply_byte;

  // ---------------------------------------------------------------------------
  // stage A: byte and its role
  // ---------------------------------------------------------------------------
  logic       byte_enable;
  logic       byte_start;
  logic       byte_counted;
  logic       byte_fcs;
  logic [1:0] byte_fcs_index;
  logic [7:0] byte_value;

  always_ff @(posedge clk)
    if (reset) begin
      byte_enable  <= 1'b0;
      byte_start   <= 1'b0;
      byte_counted <= 1'b0;
      byte_fcs     <= 1'b0;
    end else begin
      byte_enable    <= state == PREAMBLE || state == BODY || state == FCS;
      byte_start     <= state == PREAMBLE && step == 3'd0;
      byte_counted   <= state == BODY;
      byte_fcs       <= state == FCS;
      byte_fcs_index <= position[1:0];
      byte_value     <= state == PREAMBLE ? (step == 3'd7 ? 8'hD5 : 8'h55) : body_byte;
    end

  // ---------------------------------------------------------------------------
  // stage B: CRC and output
  // ---------------------------------------------------------------------------
  logic [31:0] crc;
  logic [31:0] crc_next;

  crc32_byte crc_step (
    .crc_in  (crc),
    .data    (byte_value),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk)
    if (byte_start)        crc <= '1;
    else if (byte_counted) crc <= crc_next;

  always_ff @(posedge clk)
    if (reset) begin
      tx_enable <= 1'b0;
      tx_data   <= '0;
    end else begin
      tx_enable <= byte_enable;
      tx_data   <= byte_fcs ? ~crc[8*byte_fcs_index +: 8] : byte_value;
    end

endmodule
