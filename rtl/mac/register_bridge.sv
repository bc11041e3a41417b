// =============================================================================
// register_bridge.sv : register commands with session replay
// =============================================================================

module register_bridge (
  input  logic         clk,
  input  logic         reset,

  // command from the parser
  input  logic         command_valid,
  input  logic         command_length_ok,
  input  logic [159:0] command,
  output logic         command_done,

  // register access
  output logic         access_read,
  output logic         access_write,
  output logic [15:0]  access_address,
  output logic [31:0]  access_write_data,
  input  logic         access_done,
  input  logic [31:0]  access_read_data,
  input  logic [1:0]   access_status,

  // reply to the transmitter
  output logic         reply_valid,
  output logic         reply_bad,
  output logic         reply_write,
  output logic [1:0]   reply_status,
  output logic [31:0]  reply_address,
  output logic [31:0]  reply_data,
  input  logic         reply_sent
);

  localparam logic [15:0] REGISTER_MAGIC = 16'hBD5C;
  localparam logic [1:0]  STATUS_ADDRESS = 2'd1;

  // command fields
  logic [15:0] magic;
  logic [7:0]  operation;
  logic [31:0] session;
  logic [31:0] sequence_number;
  logic [31:0] address;
  logic [31:0] data;

  assign magic           = command[159:144];
  assign operation       = command[143:136];
  assign session         = command[127:96];
  assign sequence_number = command[95:64];
  assign address         = command[63:32];
  assign data            = command[31:0];

  // last executed command
  logic        stored_valid;
  logic [31:0] stored_session;
  logic [31:0] stored_sequence;

  // command sequence: COMPARE takes the checks of the held command from the
  // field compares registered below, CHECK acts on them
  typedef enum logic [2:0] {IDLE, COMPARE, CHECK, WAIT, REPLY} state_t;
  state_t state;
  logic   malformed;
  logic   repeated;
  logic   address_ok;

  // The parser holds the command from command_valid until command_done, and
  // the stored session and sequence change only in CHECK, so compares
  // registered in IDLE's cycle are those of the command when COMPARE reads
  // them. Each is a 16-bit compare, so the 64-bit replay check is two short
  // stages instead of one long path into repeated.
  logic [3:0] field_equal;
  logic       magic_ok;
  logic       operation_ok;
  logic       address_high_zero;

  always_ff @(posedge clk) begin
    field_equal[0]    <= session[15:0]          == stored_session[15:0];
    field_equal[1]    <= session[31:16]         == stored_session[31:16];
    field_equal[2]    <= sequence_number[15:0]  == stored_sequence[15:0];
    field_equal[3]    <= sequence_number[31:16] == stored_sequence[31:16];
    magic_ok          <= magic == REGISTER_MAGIC;
    operation_ok      <= operation == 8'd1 || operation == 8'd2;
    address_high_zero <= address[31:16] == 16'd0;
  end

  always_ff @(posedge clk)
    if (reset) begin
      state        <= IDLE;
      stored_valid <= 1'b0;
      access_read  <= 1'b0;
      access_write <= 1'b0;
      reply_valid  <= 1'b0;
      reply_bad    <= 1'b0;
      command_done <= 1'b0;
    end else begin
      access_read  <= 1'b0;
      access_write <= 1'b0;
      command_done <= 1'b0;

      case (state)
        IDLE:
          if (command_valid && !command_done)
            state <= COMPARE;

        COMPARE: begin
          malformed  <= !command_length_ok || !magic_ok || !operation_ok;
          repeated   <= stored_valid && &field_equal;
          address_ok <= address_high_zero && address[1:0] == 2'd0;
          state      <= CHECK;
        end

        CHECK:
          if (malformed) begin
            reply_bad   <= 1'b1;
            reply_valid <= 1'b1;
            state       <= REPLY;
          end else if (repeated) begin
            reply_bad   <= 1'b0;
            reply_valid <= 1'b1;
            state       <= REPLY;
          end else begin
            stored_valid    <= 1'b1;
            stored_session  <= session;
            stored_sequence <= sequence_number;
            reply_bad       <= 1'b0;
            reply_write     <= operation == 8'd2;
            reply_address   <= address;
            if (address_ok) begin
              access_read       <= operation == 8'd1;
              access_write      <= operation == 8'd2;
              access_address    <= address[15:0];
              access_write_data <= data;
              state             <= WAIT;
            end else begin
              reply_status <= STATUS_ADDRESS;
              reply_data   <= operation == 8'd2 ? data : 32'd0;
              reply_valid  <= 1'b1;
              state        <= REPLY;
            end
          end

        WAIT:
          if (access_done) begin
            reply_status <= access_status;
            reply_data   <= reply_write ? access_write_data : access_read_data;
            reply_valid  <= 1'b1;
            state        <= REPLY;
          end

        REPLY:
          if (reply_sent) begin
            reply_valid  <= 1'b0;
            command_done <= 1'b1;
            state        <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

  logic unused;
  assign unused = ^command[135:128];

endmodule
