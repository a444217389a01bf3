module link_return_tx
  import nvmetcp_pkg::*;
  import link_pkg::*;
#(
  parameter int MARKER_WORDS = MARKER_INTERVAL,
  parameter int LONGEST_MESSAGE = 140,
  parameter int FIFO_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        training,
  input  logic        receiver_locked,
  input  link_state_t state,
  input  epoch_t      epoch,
  input  logic        retrain_send,
  output logic        retrain_sent,

  // Credit and Abort messages
  input  logic        request_valid,
  input  return_request_t request,
  output logic        request_ready,

  // Command messages without their CRC word, taken while command_open
  input  logic        command_open,
  input  logic        command_valid,
  input  word_t       command_word,
  output logic        command_ready,

  // right side clocks and the return pair
  input  logic        eclk,
  input  logic        sclk,
  input  logic        sclk_rst,
  output logic        return_pad
);

  localparam int MARKER_AFTER = MARKER_WORDS - LONGEST_MESSAGE;

  // Words are not built in a register. The serializer makes each byte from
  // the kind of the word, a few latched fields and, for a Command, a copy of
  // the source's word. The CRC runs one byte a time on the same bytes.
  typedef enum logic [3:0] {
    WORD_KIND_IDLE,
    WORD_KIND_MARKER,
    WORD_KIND_UNLOCKED,
    WORD_KIND_LOCKED,
    WORD_KIND_RETRAIN,
    WORD_KIND_CREDIT,
    WORD_KIND_ABORT,
    WORD_KIND_COMMAND,
    WORD_KIND_CRC
  } word_kind_t;

  typedef enum logic [1:0] {
    SOURCE_BOUNDARY,
    SOURCE_TRAINING,
    SOURCE_COMMAND,
    SOURCE_CRC
  } source_t;

  source_t source;
  word_kind_t kind;
  logic word_full;
  logic header_word;
  logic [2:0] byte_index;
  logic byte_ready;
  logic byte_taken;
  logic word_taken;
  logic [3:0] block_count;
  logic [$clog2(MARKER_WORDS + 1)-1:0] since_marker;
  logic marker_due;
  epoch_t message_epoch;
  conn_t message_conn;
  logic [11:0] message_length;
  logic message_last;
  logic [31:0] crc_state;
  logic [7:0] byte_out;
  logic load;
  logic up;
  logic command_take;
  logic [63:0] command_data;
  logic command_held;
  logic [63:0] command_next;
  logic command_next_last;

  assign byte_taken = word_full && byte_ready;
  assign word_taken = byte_taken && byte_index == 3'd7;
  assign load = !word_full || word_taken;
  assign up = state == LINK_UP;

  // The next Command word waits in a register of its own, so that
  // command_ready comes from a flip-flop. A word taken in the cycle in which
  // the link drops is thrown away with the rest of the cut message.
  always_ff @(posedge clk)
    if (rst || training) begin
      command_held <= 1'b0;
      command_ready <= 1'b0;
    end else if (command_valid && command_ready) begin
      command_held <= 1'b1;
      command_ready <= 1'b0;
    end else if (command_take) begin
      command_held <= 1'b0;
      command_ready <= command_open;
    end else
      command_ready <= !command_held && command_open;

  always_ff @(posedge clk)
    if (command_valid && command_ready) begin
      command_next <= command_word.data;
      command_next_last <= command_word.eof;
    end

  // A Command word is copied and taken as its first byte is due, so the
  // source fetches the next word while this one is sent. Taking it after its
  // last byte left the source's turnaround (three cycles in capsule_queue)
  // on every word, which is slower than the pair and ran the crossing empty.
  always_comb begin
    request_ready = 1'b0;
    command_take = 1'b0;
    if (load && !training)
      case (source)
        SOURCE_BOUNDARY:
          if (!marker_due && !retrain_send && up) begin
            request_ready = request_valid;
            command_take = !request_valid && command_held;
          end
        SOURCE_COMMAND:
          command_take = !(word_full && message_last) && command_held;
        default: ;
      endcase
  end

  always_ff @(posedge clk)
    if (command_take)
      command_data <= command_next;

  always_ff @(posedge clk)
    if (rst)
      marker_due <= 1'b0;
    else
      marker_due <= since_marker >= MARKER_AFTER[$bits(since_marker)-1:0];

  always_ff @(posedge clk)
    if (rst) begin
      source <= SOURCE_TRAINING;
      kind <= WORD_KIND_IDLE;
      word_full <= 1'b0;
      header_word <= 1'b0;
      block_count <= '0;
      since_marker <= '0;
      retrain_sent <= 1'b0;
      message_epoch <= '0;
      message_conn <= '0;
      message_length <= '0;
      message_last <= 1'b0;
    end else begin
      retrain_sent <= 1'b0;
      if (word_taken)
        word_full <= 1'b0;

      if (load) begin
        word_full <= 1'b1;
        header_word <= 1'b0;
        since_marker <= since_marker + 1'b1;
        case (source)
          SOURCE_TRAINING: begin
            // a block is a marker and 15 fill words
            kind <= block_count == '0 ? WORD_KIND_MARKER
                  : receiver_locked ? WORD_KIND_LOCKED : WORD_KIND_UNLOCKED;
            if (block_count == '0)
              since_marker <= 1;
            block_count <= block_count + 1'b1;
            if (block_count == 4'd15 && !training)
              source <= SOURCE_BOUNDARY;
          end
          SOURCE_BOUNDARY: begin
            message_epoch <= epoch;
            header_word <= 1'b1;
            if (training) begin
              kind <= WORD_KIND_MARKER;
              since_marker <= 1;
              block_count <= 4'd1;
              source <= SOURCE_TRAINING;
            end else if (marker_due) begin
              kind <= WORD_KIND_MARKER;
              since_marker <= 1;
            end else if (retrain_send) begin
              kind <= WORD_KIND_RETRAIN;
              retrain_sent <= 1'b1;
              source <= SOURCE_CRC;
            end else if (request_ready) begin
              kind <= request.abort_message ? WORD_KIND_ABORT : WORD_KIND_CREDIT;
              message_conn <= request.conn;
              message_length <= request.length;
              source <= SOURCE_CRC;
            end else if (command_take) begin
              kind <= WORD_KIND_COMMAND;
              message_last <= command_next_last;
              source <= SOURCE_COMMAND;
            end else
              kind <= WORD_KIND_IDLE;
          end
          SOURCE_COMMAND:
            // a command cut off by a retrain is left without its CRC word
            if (training) begin
              kind <= WORD_KIND_MARKER;
              since_marker <= 1;
              block_count <= 4'd1;
              source <= SOURCE_TRAINING;
            end else if (word_full && message_last) begin
              kind <= WORD_KIND_CRC;
              source <= SOURCE_BOUNDARY;
            end else if (command_take) begin
              kind <= WORD_KIND_COMMAND;
              message_last <= command_next_last;
            end else begin
              word_full <= 1'b0;
              since_marker <= since_marker;
            end
          default: begin
            kind <= WORD_KIND_CRC;
            source <= SOURCE_BOUNDARY;
          end
        endcase
      end
    end

  // bytes of the current word, byte 0 first
  always_comb begin
    byte_out = 8'h00;
    case (kind)
      WORD_KIND_MARKER: byte_out = 8'hF8;
      WORD_KIND_UNLOCKED: byte_out = 8'h55;
      WORD_KIND_LOCKED: byte_out = 8'h5A;
      WORD_KIND_RETRAIN, WORD_KIND_CREDIT, WORD_KIND_ABORT:
        case (byte_index)
          3'd0: byte_out = kind == WORD_KIND_CREDIT ? message_length[7:0] : 8'h00;
          3'd1: byte_out = kind == WORD_KIND_CREDIT ? {4'h0, message_length[11:8]} : 8'h00;
          3'd3: byte_out = kind == WORD_KIND_RETRAIN ? 8'h00 : {message_conn[3:0], 4'h0};
          3'd4: byte_out = kind == WORD_KIND_RETRAIN ? 8'h00 : {3'h0, message_conn[8:4]};
          3'd6: byte_out = message_epoch;
          3'd7: byte_out = kind == WORD_KIND_RETRAIN ? MSG_RETRAIN
                         : kind == WORD_KIND_ABORT ? MSG_ABORT : MSG_CREDIT;
          default: ;
        endcase
      WORD_KIND_COMMAND: byte_out = command_data[8 * byte_index +: 8];
      WORD_KIND_CRC: byte_out = byte_index[2] ? 8'h00 : ~crc_state[8 * byte_index[1:0] +: 8];
      default: ;
    endcase
  end

  always_ff @(posedge clk)
    if (rst)
      crc_state <= '1;
    else if (byte_taken && kind >= WORD_KIND_RETRAIN && kind <= WORD_KIND_COMMAND)
      crc_state <= crc_byte(header_word && byte_index == 3'd0 ? 32'hFFFFFFFF : crc_state, byte_out);

  // bytes into the right side's clock
  logic [7:0] line_byte;
  logic line_valid;
  logic line_ready;

  always_ff @(posedge clk)
    if (rst)
      byte_index <= '0;
    else if (byte_taken)
      byte_index <= byte_index + 1'b1;

  cdc_fifo #(
    .WIDTH(8),
    .DEPTH(FIFO_DEPTH)
  ) crossing (
    .wr_clk(clk),
    .wr_rst(rst),
    .wr_data(byte_out),
    .wr_valid(word_full),
    .wr_ready(byte_ready),
    .wr_commit(1'b0),
    .wr_rewind(1'b0),
    .wr_busy(),
    .rd_clk(sclk),
    .rd_rst(sclk_rst),
    .rd_data(line_byte),
    .rd_valid(line_valid),
    .rd_ready(line_ready),
    .rd_busy()
  );

  // two nibbles a byte, bit 0 first; an empty crossing sends zero bits
  logic phase;
  logic [7:0] shifting;
  logic [3:0] nibble;

  assign line_ready = !phase;

  always_ff @(posedge sclk)
    if (sclk_rst) begin
      phase <= 1'b0;
      shifting <= '0;
      nibble <= '0;
    end else begin
      phase <= !phase;
      if (!phase) begin
        shifting <= line_valid ? line_byte : 8'h00;
        nibble <= line_valid ? line_byte[3:0] : 4'h0;
      end else
        nibble <= shifting[7:4];
    end

  ODDRX2F serializer (
    .SCLK(sclk),
    .ECLK(eclk),
    .RST(sclk_rst),
    .D0(nibble[0]),
    .D1(nibble[1]),
    .D2(nibble[2]),
    .D3(nibble[3]),
    .Q(return_pad)
  );

endmodule
