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
  logic [10:0]       packet_count;
  logic              packet_accept;
  logic              packet_close;

  logic [10:0]       lengths [4];
  logic [2:0]        lengths_written;
  logic [2:0]        lengths_read;
  logic              lengths_empty;
  logic              lengths_pop;

  // Space is checked one cycle ahead with one byte and one packet in hand,
  // so packet_ready comes from registers. The ring never holds more than
  // 2**RING_BITS bytes, so it is short of space only when it holds that many
  // or one less. Both are pointer equalities, which need no subtraction.
  logic [RING_BITS:0] write_next;
  logic               ring_full;
  logic               ring_full_next;
  logic [2:0]         lengths_count;
  logic               space;

  assign write_next     = write_pointer + 1'b1;
  assign ring_full      = write_pointer[RING_BITS-1:0] == read_pointer[RING_BITS-1:0] &&
                          write_pointer[RING_BITS] != read_pointer[RING_BITS];
  assign ring_full_next = write_next[RING_BITS-1:0] == read_pointer[RING_BITS-1:0] &&
                          write_next[RING_BITS] != read_pointer[RING_BITS];
  assign lengths_count  = lengths_written - lengths_read;
  assign lengths_empty  = lengths_written == lengths_read;
  assign packet_ready   = space && !packet_hold && !reset;

  always_ff @(posedge clk)
    if (reset) space <= 1'b0;
    else       space <= !ring_full && !ring_full_next && lengths_count < 3'd3;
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
      write_pointer <= write_next;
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

  // Requests are registered. They are read only in IDLE, at least twelve
  // cycles after the frame that served the previous request.
  always_ff @(posedge clk)
    if (reset) pending <= '0;
    else       pending <= {!lengths_empty, reply_valid, arp_valid};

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
  logic [47:0] frame_mac;
  logic [31:0] frame_ip;
  logic [47:0] target_mac;
  logic [31:0] target_ip;
  logic [15:0] source_port;
  logic [15:0] target_port;
  logic [10:0] payload_length;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [10:0] body_end;
  logic [10:0] payload_last;
  logic [15:0] identification;
  logic [16:0] checksum;
  logic [10:0] position;
  logic [2:0]  step;

  logic [10:0] next_payload;

  always_comb
    case (next_source)
      SOURCE_ARP:   next_payload = 11'd0;
      SOURCE_REPLY: next_payload = 11'd20;
      default:      next_payload = lengths[lengths_read[1:0]];
    endcase

  assign lengths_pop = state == IDLE && next_found && next_source == SOURCE_DATA;

  // The lengths derived from the payload take one adder in turn, in the
  // first preamble cycles. The IP length is needed first, for the checksum.
  logic [5:0]  length_offset;
  logic [11:0] length_sum;

  always_comb
    case (step)
      3'd0:    length_offset = 6'd28;
      3'd1:    length_offset = 6'd8;
      default: length_offset = 6'd41;
    endcase

  assign length_sum = {1'b0, payload_length} + {6'd0, length_offset};

  // payload below 18 bytes, padded to the minimum frame, decoded without a comparator
  logic short_payload;

  assign short_payload = payload_length[10:5] == 6'd0 &&
                         (!payload_length[4] || payload_length[3:1] == 3'd0);

  // checksum terms, registered one preamble cycle before they are added
  logic [15:0] checksum_term;

  always_ff @(posedge clk)
    case (step)
      3'd0:    checksum_term <= identification;
      3'd1:    checksum_term <= ip_length;
      3'd2:    checksum_term <= frame_ip[31:16];
      3'd3:    checksum_term <= frame_ip[15:0];
      3'd4:    checksum_term <= target_ip[31:16];
      3'd5:    checksum_term <= target_ip[15:0];
      default: checksum_term <= 16'd0;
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
            frame_mac      <= local_mac;
            frame_ip       <= local_ip;
            target_mac     <= next_source == SOURCE_DATA ? host_mac : peer_mac;
            target_ip      <= next_source == SOURCE_DATA ? host_ip  : peer_ip;
            target_port    <= next_source == SOURCE_DATA ? host_port : peer_port;
            source_port    <= next_source == SOURCE_DATA ? DATA_SOURCE_PORT : REGISTER_PORT;
            payload_length <= next_payload;
            checksum       <= 17'h0C511;
            step           <= '0;
            if (lengths_pop) lengths_read <= lengths_read + 1'b1;
          end

        PREAMBLE: begin
          case (step)
            3'd0:    ip_length <= 16'(length_sum);
            3'd1:    udp_length <= 16'(length_sum);
            3'd2: begin
              body_end     <= short_payload ? 11'd59 : length_sum[10:0];
              payload_last <= length_sum[10:0];
            end
            default: ;
          endcase
          step <= step + 1'b1;
          if (step != 3'd0)
            checksum <= {1'b0, checksum[15:0]} + {16'd0, checksum[16]} + {1'b0, checksum_term};
          position <= '0;
          if (step == 3'd7) state <= BODY;
        end

        BODY: begin
          position <= position + 1'b1;
          if (position == 11'd0)
            checksum <= {1'b0, checksum[15:0]} + {16'd0, checksum[16]};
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

  logic        fetching;

  assign fetch = state == BODY && fetching;

  always_ff @(posedge clk)
    if (reset || state == PREAMBLE)
      fetching <= 1'b0;
    else if (state == BODY && position == 11'd39 && is_data && payload_length != 11'd0)
      fetching <= 1'b1;
    else if (fetch && fetch_count == 11'd1)
      fetching <= 1'b0;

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

  logic [7:0]  reply_bytes [20];

  // header bytes
  // The fields are fixed for the whole header, so each position only picks
  // one of 32 field bytes or a constant. The pick is looked up a cycle ahead,
  // stage A selects one byte in each group of eight, and stage B picks the
  // group.
  logic [7:0] header_sources [32];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      header_sources[i]     = byte_of48(target_mac, 3'(i));
      header_sources[6 + i] = byte_of48(frame_mac, 3'(i));
    end
    for (int i = 0; i < 4; i++) begin
      header_sources[12 + i] = byte_of32(frame_ip, 2'(i));
      header_sources[16 + i] = byte_of32(target_ip, 2'(i));
    end
    header_sources[20] = ip_length[15:8];
    header_sources[21] = ip_length[7:0];
    header_sources[22] = identification[15:8];
    header_sources[23] = identification[7:0];
    header_sources[24] = ~checksum[15:8];
    header_sources[25] = ~checksum[7:0];
    header_sources[26] = source_port[15:8];
    header_sources[27] = source_port[7:0];
    header_sources[28] = target_port[15:8];
    header_sources[29] = target_port[7:0];
    header_sources[30] = udp_length[15:8];
    header_sources[31] = udp_length[7:0];
  end

  // Position to field byte or constant, one table for each frame kind. The
  // table is read with the current position and gives the entry of the next,
  // and the first entry is loaded before the body starts.
  logic [13:0] pick;
  logic [13:0] pick_now;
  logic        pick_field;
  logic [4:0]  pick_source;
  logic [7:0]  pick_constant;
  logic [5:0]  header_position;

  assign header_position = position[5:0];
  assign {pick_field, pick_source, pick_constant} = pick_now;

  always_comb begin
    pick = '0;
    case (header_position)
      6'd0:  pick = {1'b1, 5'd1,  8'h00};
      6'd1:  pick = {1'b1, 5'd2,  8'h00};
      6'd2:  pick = {1'b1, 5'd3,  8'h00};
      6'd3:  pick = {1'b1, 5'd4,  8'h00};
      6'd4:  pick = {1'b1, 5'd5,  8'h00};
      6'd5:  pick = {1'b1, 5'd6,  8'h00};
      6'd6:  pick = {1'b1, 5'd7,  8'h00};
      6'd7:  pick = {1'b1, 5'd8,  8'h00};
      6'd8:  pick = {1'b1, 5'd9,  8'h00};
      6'd9:  pick = {1'b1, 5'd10, 8'h00};
      6'd10: pick = {1'b1, 5'd11, 8'h00};
      default:
        if (is_arp)
          case (header_position)
            6'd11: pick = {1'b0, 5'd0,  8'h08};
            6'd12: pick = {1'b0, 5'd0,  8'h06};
            6'd14: pick = {1'b0, 5'd0,  8'h01};
            6'd15: pick = {1'b0, 5'd0,  8'h08};
            6'd17: pick = {1'b0, 5'd0,  8'h06};
            6'd18: pick = {1'b0, 5'd0,  8'h04};
            6'd20: pick = {1'b0, 5'd0,  8'h02};
            6'd21: pick = {1'b1, 5'd6,  8'h00};
            6'd22: pick = {1'b1, 5'd7,  8'h00};
            6'd23: pick = {1'b1, 5'd8,  8'h00};
            6'd24: pick = {1'b1, 5'd9,  8'h00};
            6'd25: pick = {1'b1, 5'd10, 8'h00};
            6'd26: pick = {1'b1, 5'd11, 8'h00};
            6'd27: pick = {1'b1, 5'd12, 8'h00};
            6'd28: pick = {1'b1, 5'd13, 8'h00};
            6'd29: pick = {1'b1, 5'd14, 8'h00};
            6'd30: pick = {1'b1, 5'd15, 8'h00};
            6'd31: pick = {1'b1, 5'd0,  8'h00};
            6'd32: pick = {1'b1, 5'd1,  8'h00};
            6'd33: pick = {1'b1, 5'd2,  8'h00};
            6'd34: pick = {1'b1, 5'd3,  8'h00};
            6'd35: pick = {1'b1, 5'd4,  8'h00};
            6'd36: pick = {1'b1, 5'd5,  8'h00};
            6'd37: pick = {1'b1, 5'd16, 8'h00};
            6'd38: pick = {1'b1, 5'd17, 8'h00};
            6'd39: pick = {1'b1, 5'd18, 8'h00};
            6'd40: pick = {1'b1, 5'd19, 8'h00};
            default: ;
          endcase
        else
          case (header_position)
            6'd11: pick = {1'b0, 5'd0,  8'h08};
            6'd13: pick = {1'b0, 5'd0,  8'h45};
            6'd15: pick = {1'b1, 5'd20, 8'h00};
            6'd16: pick = {1'b1, 5'd21, 8'h00};
            6'd17: pick = {1'b1, 5'd22, 8'h00};
            6'd18: pick = {1'b1, 5'd23, 8'h00};
            6'd19: pick = {1'b0, 5'd0,  8'h40};
            6'd21: pick = {1'b0, 5'd0,  8'h40};
            6'd22: pick = {1'b0, 5'd0,  8'h11};
            6'd23: pick = {1'b1, 5'd24, 8'h00};
            6'd24: pick = {1'b1, 5'd25, 8'h00};
            6'd25: pick = {1'b1, 5'd12, 8'h00};
            6'd26: pick = {1'b1, 5'd13, 8'h00};
            6'd27: pick = {1'b1, 5'd14, 8'h00};
            6'd28: pick = {1'b1, 5'd15, 8'h00};
            6'd29: pick = {1'b1, 5'd16, 8'h00};
            6'd30: pick = {1'b1, 5'd17, 8'h00};
            6'd31: pick = {1'b1, 5'd18, 8'h00};
            6'd32: pick = {1'b1, 5'd19, 8'h00};
            6'd33: pick = {1'b1, 5'd26, 8'h00};
            6'd34: pick = {1'b1, 5'd27, 8'h00};
            6'd35: pick = {1'b1, 5'd28, 8'h00};
            6'd36: pick = {1'b1, 5'd29, 8'h00};
            6'd37: pick = {1'b1, 5'd30, 8'h00};
            6'd38: pick = {1'b1, 5'd31, 8'h00};
            default: ;
          endcase
    endcase
  end

  always_ff @(posedge clk)
    if (state != BODY) pick_now <= {1'b1, 5'd0, 8'h00};
    else               pick_now <= pick;

  // register reply, from the stored reply or echoing a bad command
  always_comb begin
    reply_bytes[0] = REGISTER_MAGIC[15:8];
    reply_bytes[1] = REGISTER_MAGIC[7:0];
    reply_bytes[2] = reply_bad ? command[143:136] + 8'h80 : (reply_write ? 8'h82 : 8'h81);
    reply_bytes[3] = reply_bad ? 8'd3 : {6'd0, reply_status};
    for (int i = 4; i < 20; i++)
      reply_bytes[i] = command[159 - 8*i -: 8];
    if (!reply_bad)
      for (int i = 0; i < 4; i++) begin
        reply_bytes[12 + i] = reply_address[31 - 8*i -: 8];
        reply_bytes[16 + i] = reply_data[31 - 8*i -: 8];
      end
  end

  // region of the current position
  logic in_header;
  logic in_payload;

  always_ff @(posedge clk)
    if (state == PREAMBLE) begin
      in_header  <= 1'b1;
      in_payload <= 1'b0;
    end else if (state == BODY) begin
      if (position == 11'd41) begin
        in_header  <= 1'b0;
        in_payload <= payload_length != 11'd0;
      end else if (position == payload_last) begin
        in_payload <= 1'b0;
      end
    end

  // The reply occupies positions 42 to 61. Its bytes are counted from 0 and
  // selected in groups of four.
  logic [4:0] reply_index;
  logic [7:0] reply_groups [5];

  always_ff @(posedge clk)
    if (state == PREAMBLE)             reply_index <= '0;
    else if (state == BODY && !in_header) reply_index <= reply_index + 1'b1;

  always_comb
    for (int group = 0; group < 5; group++)
      reply_groups[group] = reply_bytes[4*group + int'(reply_index[1:0])];

  // ---------------------------------------------------------------------------
  // stage A: candidate bytes and the role of the byte
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {ROLE_IDLE, ROLE_PREAMBLE, ROLE_SFD, ROLE_HEADER,
                            ROLE_REPLY, ROLE_DATA, ROLE_PAD, ROLE_FCS} role_t;

  role_t      role_early;
  logic [1:0] index_early;
  logic       pick_field_early;
  logic [1:0] pick_group_early;
  logic [7:0] pick_constant_early;
  logic [7:0] header_groups_early [4];
  logic [7:0] reply_groups_early [5];
  logic [2:0] reply_group_early;
  logic [7:0] data_early;

  always_ff @(posedge clk)
    if (reset) begin
      role_early <= ROLE_IDLE;
    end else begin
      case (state)
        PREAMBLE:
          if (step == 3'd7)     role_early <= ROLE_SFD;
          else                  role_early <= ROLE_PREAMBLE;
        BODY:
          if (in_header)        role_early <= ROLE_HEADER;
          else if (!in_payload) role_early <= ROLE_PAD;
          else if (is_data)     role_early <= ROLE_DATA;
          else                  role_early <= ROLE_REPLY;
        FCS:                    role_early <= ROLE_FCS;
        default:                role_early <= ROLE_IDLE;
      endcase
    end

  always_ff @(posedge clk) begin
    index_early      <= state == PREAMBLE ? {1'b0, step == 3'd0} : position[1:0];
    pick_field_early    <= pick_field;
    pick_group_early    <= pick_source[4:3];
    pick_constant_early <= pick_constant;
    for (int group = 0; group < 4; group++)
      header_groups_early[group] <= header_sources[{2'(group), pick_source[2:0]}];
    reply_group_early <= reply_index[4:2];
    for (int group = 0; group < 5; group++) reply_groups_early[group] <= reply_groups[group];
    data_early       <= ring_byte;
  end

  role_t      role;
  logic [1:0] role_index;
  logic [7:0] header_candidate;
  logic [7:0] header_constant;
  logic [7:0] reply_candidate;
  logic [7:0] data_candidate;

  always_ff @(posedge clk)
    if (reset) role <= ROLE_IDLE;
    else       role <= role_early;

  always_ff @(posedge clk) begin
    role_index       <= index_early;
    header_candidate <= pick_field_early ? header_groups_early[pick_group_early] : 8'h00;
    header_constant  <= pick_constant_early;
    reply_candidate  <= reply_group_early < 3'd5 ? reply_groups_early[reply_group_early] : 8'h00;
    data_candidate   <= data_early;
  end

  // ---------------------------------------------------------------------------
  // stage B: byte value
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
      byte_value   <= 8'h00;
    end else begin
      byte_enable    <= role != ROLE_IDLE;
      byte_start     <= role == ROLE_PREAMBLE && role_index[0];
      byte_counted   <= role == ROLE_HEADER || role == ROLE_REPLY || role == ROLE_DATA ||
                        role == ROLE_PAD;
      byte_fcs       <= role == ROLE_FCS;
      byte_fcs_index <= role_index;
      case (role)
        ROLE_PREAMBLE: byte_value <= 8'h55;
        ROLE_SFD:      byte_value <= 8'hD5;
        ROLE_HEADER:   byte_value <= header_candidate | header_constant;
        ROLE_REPLY:    byte_value <= reply_candidate;
        ROLE_DATA:     byte_value <= data_candidate;
        default:       byte_value <= 8'h00;
      endcase
    end

  // ---------------------------------------------------------------------------
  // stage C: CRC and output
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

  logic unused;
  assign unused = ^{command[159:144], command[135:128]};

endmodule
