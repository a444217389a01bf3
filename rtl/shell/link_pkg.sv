package link_pkg;

  typedef enum logic [1:0] {
    LINK_FLUSH = 2'd0,
    LINK_TRAIN = 2'd1,
    LINK_WAIT_SLOTS = 2'd2,
    LINK_UP = 2'd3
  } link_state_t;

  // loss-of-lock causes, one bit each
  localparam int LOSS_MARKER = 0;
  localparam int LOSS_CRC = 1;
  localparam int LOSS_HEADER = 2;
  localparam int LOSS_REJECT = 3;
  localparam int LOSS_CREDIT = 4;
  localparam int LOSS_RX_ERROR = 5;
  localparam int LOSS_TRAINING = 6;
  localparam int LOSS_CLOCK = 7;
  localparam int LOSS_REQUEST = 8;
  localparam int LOSS_OVERFLOW = 9;
  localparam int LOSS_SLOTS = 10;
  localparam int LOSS_CAUSES = 11;

  // credit manager to the return-pair transmitter
  typedef struct packed {
    logic abort_message;
    logic [8:0] conn;
    logic [11:0] length;
  } return_request_t;

  // byte steps of the IEEE 802.3 CRC-32 on its raw register (reflected, no
  // final complement), for the ends of items that stop inside a word
  localparam logic [31:0] CRC_POLY = 32'hEDB88320;

  function automatic logic [31:0] crc_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] value = state;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? CRC_POLY : 32'h0);
    return value;
  endfunction

  // inverse of crc_byte(state, 8'h00), which removes one trailing zero byte
  function automatic logic [31:0] crc_unzero(input logic [31:0] state);
    logic [31:0] value = state;
    for (int i = 0; i < 8; i++)
      value = ((value ^ (value[31] ? CRC_POLY : 32'h0)) << 1) | 32'(value[31]);
    return value;
  endfunction

endpackage
