package nvmetcp_pkg;

  // sizes
  localparam int PORTS = 4;

  // copies of the core reset: one for each group of shell units, and one for
  // each group of core units (the core's other units, capsule_queue, and the
  // receive and transmit units of each port), so that no reset net spans the
  // device (clock and reset plan, Resets)
  localparam int SHELL_RESET_COPIES = 9;
  localparam int CORE_RESET_COPIES = 2 + 2 * PORTS;
  localparam int CORE_RESET_OTHER = 0;
  localparam int CORE_RESET_CAPSULES = 1;
  localparam int CORE_RESET_PORT_RX = 2;
  localparam int CORE_RESET_PORT_TX = 2 + PORTS;
  localparam int LOCAL_BITS = 7;
  localparam int CONN_BITS = 9;
  localparam int TAG_BITS = 8;
  localparam int EPOCH_BITS = 8;
  localparam int FRAME_MAX = 2048;
  localparam int BLOCK_BYTES = 256;
  localparam int TXB_BLOCKS = 32;
  localparam int PDU_OVERHEAD = 32;

  typedef logic [CONN_BITS-1:0] conn_t;
  typedef logic [LOCAL_BITS-1:0] local_t;
  typedef logic [TAG_BITS-1:0] tag_t;
  typedef logic [EPOCH_BITS-1:0] epoch_t;

  // link item types
  localparam logic [7:0] ITEM_READY = 8'h10;
  localparam logic [7:0] ITEM_DATA = 8'h20;
  localparam logic [7:0] ITEM_COMPLETION = 8'h30;
  localparam logic [7:0] ITEM_ABORT_DONE = 8'h40;
  localparam logic [7:0] ITEM_CLOSE = 8'h50;
  localparam logic [7:0] ITEM_SLOTS = 8'h60;
  localparam logic [7:0] ITEM_RX_ERROR = 8'h70;
  localparam logic [7:0] MSG_COMMAND = 8'h80;
  localparam logic [7:0] MSG_CREDIT = 8'h90;
  localparam logic [7:0] MSG_ABORT = 8'hA0;
  localparam logic [7:0] MSG_RETRAIN = 8'hB0;

  localparam logic [63:0] WORD_IDLE = 64'h0;
  localparam logic [63:0] WORD_MARKER = {8{8'hF8}};
  localparam logic [63:0] WORD_FILL_UNLOCKED = {8{8'h55}};
  localparam logic [63:0] WORD_FILL_LOCKED = {8{8'h5A}};
  localparam int MARKER_INTERVAL = 2048;

  function automatic logic [3:0] frame_blocks(input logic [11:0] length);
    logic [12:0] total;
    total = 13'(length) + 13'(PDU_OVERHEAD) + 13'(BLOCK_BYTES - 1);
    return 4'(total >> 8);
  endfunction

  // 64-bit stream word; keep is contiguous from byte 0 and partial only on eof
  typedef struct packed {
    logic [63:0] data;
    logic [7:0] keep;
    logic sof;
    logic eof;
  } word_t;

  // rx_parser to conn_state: one received TCP segment or SYN
  typedef struct packed {
    local_t conn;
    logic lookup_hit;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [15:0] window;
    logic fin, syn, rst, psh, ack_flag;
    logic [15:0] payload_length;
    logic mss_present;
    logic [15:0] mss;
    logic wscale_present;
    logic [3:0] wscale;
    logic [47:0] remote_mac;
    logic [31:0] remote_ip;
    logic [15:0] remote_port;
    logic [15:0] local_port;
  } segment_event_t;

  // conn_state to rx_parser: verdict on the segment at the head of the parser
  typedef struct packed {
    local_t conn;
    logic deliver;
    logic life;
  } segment_verdict_t;

  // capsule_queue to conn_state: receive pool space returned to a connection
  typedef struct packed {
    local_t conn;
    logic [15:0] bytes;
  } receive_space_t;

  // frame router to pdu_builder: context of one data frame
  typedef struct packed {
    local_t conn;
    tag_t tag;
    logic [15:0] cid;
    logic [31:0] offset;
    logic [11:0] length;
    logic last;
    logic header_digest;
    logic data_digest;
  } frame_context_t;

  // capsule_queue to pdu_builder: a PDU that the image generates itself
  typedef enum logic [1:0] {
    RESPONSE_CAPSULE = 2'd0,
    RESPONSE_IC = 2'd1,
    RESPONSE_TERM = 2'd2
  } response_kind_t;

  typedef struct packed {
    local_t conn;
    response_kind_t kind;
    logic header_digest;
    logic data_digest;
    logic [127:0] cqe;
    logic [15:0] term_status;
    logic [31:0] term_field;
  } response_request_t;

  // pdu_builder to tx_scheduler: a complete PDU in TXB
  typedef struct packed {
    local_t conn;
    logic [4:0] first_block;
    logic [3:0] blocks;
    logic [11:0] length;
    logic credited;
  } pdu_ready_t;

  // tx_scheduler to credit manager: TXB blocks freed after first transmission
  typedef struct packed {
    logic [1:0] port;
    logic [4:0] blocks;
  } txb_release_t;

  // credit manager to conn_state: may this frame be granted
  typedef struct packed {
    local_t conn;
    logic [11:0] length;
  } grant_request_t;

  typedef struct packed {
    local_t conn;
    logic granted;
  } grant_answer_t;

  // conn_state to credit manager and capsule_queue: send window state
  typedef struct packed {
    local_t conn;
    logic open;
  } window_event_t;

  // conn_state to tx_scheduler: control segment or retransmission
  typedef enum logic [2:0] {
    CONTROL_ACK = 3'd0,
    CONTROL_SYN_ACK = 3'd1,
    CONTROL_FIN = 3'd2,
    CONTROL_RST = 3'd3,
    CONTROL_PROBE = 3'd4,
    CONTROL_RETRANSMIT = 3'd5
  } control_kind_t;

  typedef struct packed {
    local_t conn;
    control_kind_t kind;
    logic [31:0] seq;
    logic [31:0] length;
    logic quiet;
  } control_request_t;

  // register bus, one access per cycle, read data valid next cycle
  typedef struct packed {
    logic [15:0] address;
    logic [31:0] write_data;
    logic write;
    logic read;
  } register_request_t;

endpackage
