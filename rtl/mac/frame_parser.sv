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

  // byte position
  // The receive FIFO is emptied whenever the receive domain is reset, so the
  // parser restarts with it at the first byte of a frame.
  logic        take;
  logic        terminator;
  logic        holding;
  logic [7:0]  data;
  logic [10:0] position;

  assign fifo_ready = !holding && !restart;
  assign terminator = fifo_valid && fifo_ready && fifo_data[8];
  assign data       = fifo_data[7:0];
  assign take       = fifo_valid && fifo_ready && !fifo_data[8];

  always_ff @(posedge clk)
    if (reset || restart || terminator) position <= '0;
    else if (take && position != '1)    position <= position + 1'b1;

  // own address bytes
  logic [7:0] local_mac_byte;
  logic [7:0] local_ip_byte;

  always_comb begin
    case (position[2:0])
      3'd0:    local_mac_byte = local_mac[47:40];
      3'd1:    local_mac_byte = local_mac[39:32];
      3'd2:    local_mac_byte = local_mac[31:24];
      3'd3:    local_mac_byte = local_mac[23:16];
      3'd4:    local_mac_byte = local_mac[15:8];
      default: local_mac_byte = local_mac[7:0];
    endcase
    case (position[1:0])
      2'd2:    local_ip_byte = local_ip[31:24];
      2'd3:    local_ip_byte = local_ip[23:16];
      2'd0:    local_ip_byte = local_ip[15:8];
      default: local_ip_byte = local_ip[7:0];
    endcase
  end

  // header fields
  logic        to_local;
  logic        to_broadcast;
  logic [7:0]  type_high;
  logic        is_arp;
  logic        is_ip;
  logic        arp_fixed_ok;
  logic        arp_target_ok;
  logic        ip_fixed_ok;
  logic        ip_target_ok;
  logic        port_ok;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [16:0] checksum;
  logic [7:0]  held_byte;
  logic [10:0] payload_left;

  // fixed ARP request fields, bytes 14 to 21
  function automatic logic [7:0] arp_constant(input logic [2:0] index);
    case (index)
      3'd1, 3'd7: return 8'h01;
      3'd2:       return 8'h08;
      3'd4:       return 8'h06;
      3'd5:       return 8'h04;
      default:    return 8'h00;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (take) begin
      held_byte <= data;

      // Ethernet
      if (position == 11'd0) begin
        to_local     <= data == local_mac_byte;
        to_broadcast <= data == 8'hFF;
        is_arp       <= 1'b0;
        is_ip        <= 1'b0;
      end else if (position < 11'd6) begin
        if (data != local_mac_byte) to_local     <= 1'b0;
        if (data != 8'hFF)          to_broadcast <= 1'b0;
      end
      if (is_arp ? (position >= 11'd22 && position < 11'd28)
                 : (position >= 11'd6 && position < 11'd12))
        source_mac <= {source_mac[39:0], data};
      if (position == 11'd12) type_high <= data;
      if (position == 11'd13) begin
        is_arp <= type_high == 8'h08 && data == 8'h06;
        is_ip  <= type_high == 8'h08 && data == 8'h00;
      end

      // ARP request
      if (position == 11'd14) arp_fixed_ok <= data == arp_constant(3'd0);
      else if (position >= 11'd15 && position < 11'd22 && data != arp_constant(3'(position - 11'd14)))
        arp_fixed_ok <= 1'b0;
      if (position == 11'd38) arp_target_ok <= data == local_ip_byte;
      else if (position > 11'd38 && position < 11'd42 && data != local_ip_byte)
        arp_target_ok <= 1'b0;

      // IPv4 without options or fragments, UDP
      if (position == 11'd14) ip_fixed_ok <= data == 8'h45;
      if (position == 11'd20 && data[5:0] != 6'd0) ip_fixed_ok <= 1'b0;
      if (position == 11'd21 && data != 8'd0)      ip_fixed_ok <= 1'b0;
      if (position == 11'd23 && data != 8'd17)     ip_fixed_ok <= 1'b0;
      if (position == 11'd16) ip_length[15:8] <= data;
      if (position == 11'd17) ip_length[7:0]  <= data;
      if (position == 11'd30) ip_target_ok <= data == local_ip_byte;
      else if (position > 11'd30 && position < 11'd34 && data != local_ip_byte)
        ip_target_ok <= 1'b0;
      if (is_arp ? (position >= 11'd28 && position < 11'd32)
                 : (position >= 11'd26 && position < 11'd30))
        source_ip <= {source_ip[23:0], data};
      if (position == 11'd34) source_port[15:8] <= data;
      if (position == 11'd35) source_port[7:0]  <= data;
      if (position == 11'd36) port_ok <= data == REGISTER_PORT[15:8];
      if (position == 11'd37 && data != REGISTER_PORT[7:0]) port_ok <= 1'b0;
      if (position == 11'd38) udp_length[15:8] <= data;
      if (position == 11'd39) udp_length[7:0]  <= data;

      // header checksum, bytes 14 to 33
      if (position == 11'd14)
        checksum <= '0;
      else if (position > 11'd14 && position < 11'd34 && position[0])
        checksum <= {1'b0, checksum[15:0]} + {16'd0, checksum[16]} + {1'b0, held_byte, data};
      else if (position == 11'd34)
        checksum <= {1'b0, checksum[15:0]} + {16'd0, checksum[16]};

      // command payload, zero beyond the UDP length
      if (position == 11'd40)
        payload_left <= udp_length[15:11] != 5'd0 ? 11'h7FF : udp_length[10:0] - 11'd8;
      else if (position > 11'd41 && payload_left != 11'd0)
        payload_left <= payload_left - 1'b1;
      if (position >= 11'd42 && position < 11'd62)
        command <= {command[151:0], payload_left != 11'd0 ? data : 8'h00};
    end
  end

  // frame decision at the terminator
  logic good;
  logic lengths_ok;
  logic arp_match;
  logic command_match;

  assign good       = fifo_data[0];
  assign lengths_ok = ip_length >= 16'd28 && udp_length >= 16'd8 &&
                      {5'd0, position} >= ip_length + 16'd18 &&
                      ip_length >= udp_length + 16'd20;
  assign arp_match  = is_arp && arp_fixed_ok && arp_target_ok && (to_local || to_broadcast);
  assign command_match = is_ip && ip_fixed_ok && ip_target_ok && port_ok && to_local &&
                         lengths_ok && checksum[15:0] == 16'hFFFF;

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
      frame_error    <= terminator && (fifo_data[1] || fifo_data[2] || fifo_data[4]);
      frame_overflow <= terminator && (fifo_data[3] || fifo_data[5]);
    end

endmodule
