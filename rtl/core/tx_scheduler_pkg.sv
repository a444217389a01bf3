package tx_scheduler_pkg;

  import nvmetcp_pkg::*;

  localparam logic [7:0] FLAG_FIN = 8'h01;
  localparam logic [7:0] FLAG_SYN = 8'h02;
  localparam logic [7:0] FLAG_RST = 8'h04;
  localparam logic [7:0] FLAG_PSH = 8'h08;
  localparam logic [7:0] FLAG_ACK = 8'h10;

  localparam logic [11:0] MSS_LIMIT = 12'd1460;
  localparam logic [7:0] PDU_C2H_TERM = 8'h03;
  localparam logic [7:0] PDU_CAPSULE_RESP = 8'h05;

  typedef enum logic [2:0] {
    JOB_DATA = 3'd0,
    JOB_RESEND = 3'd1,
    JOB_CONTROL = 3'd2,
    JOB_ARP = 3'd3,
    JOB_DISCARD = 3'd4
  } job_kind_t;

  // SYN-ACK options: none, MSS, MSS with NOP and window scale
  typedef enum logic [1:0] {
    OPTIONS_NONE = 2'd0,
    OPTIONS_MSS = 2'd1,
    OPTIONS_SCALE = 2'd2
  } options_t;

  // header pieces, each from lane 0 and packed by the gearbox; an ARP reply
  // uses the same pieces for its repeated addresses
  typedef enum logic [3:0] {
    PIECE_REMOTE_MAC = 4'd0,
    PIECE_PORT_MAC = 4'd1,
    PIECE_TYPE = 4'd2,
    PIECE_FRAGMENT = 4'd3,
    PIECE_PORT_IP = 4'd4,
    PIECE_REMOTE_IP = 4'd5,
    PIECE_PORTS = 4'd6,
    PIECE_ACK = 4'd7,
    PIECE_CHECKSUM = 4'd8,
    PIECE_SCALE = 4'd9,
    PIECE_PSEUDO = 4'd10
  } piece_t;

  typedef struct packed {
    job_kind_t kind;
    local_t conn;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] local_port;
    logic [15:0] remote_port;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [7:0] flags;
    logic [15:0] window;
    logic [13:0] length;
    options_t options;
    logic slot;
    logic report;
  } job_t;

  // per-connection record, flags in the order of the set and clear masks
  localparam int FLAG_DEAD = 0;
  localparam int FLAG_BLOCKED = 1;
  localparam int FLAG_FIN_PENDING = 2;
  localparam int FLAG_RESEND = 3;
  localparam int FLAG_SPLIT = 4;

  typedef struct packed {
    logic [4:0] head;
    logic [4:0] tail;
    logic [13:0] bytes;
    logic listed;
    logic [4:0] flags;
  } record_t;

  typedef enum logic [2:0] {
    OP_READ = 3'd0,
    OP_UPDATE = 3'd1,
    OP_ENQUEUE = 3'd2,
    OP_DEQUEUE = 3'd3,
    OP_PROGRESS = 3'd4,
    OP_CLEAR = 3'd5
  } op_code_t;

  typedef struct packed {
    op_code_t code;
    local_t conn;
    logic [13:0] subtract;
    logic [4:0] set;
    logic [4:0] clear;
    logic [4:0] pdu;
    logic [4:0] block;
    logic [11:0] length;
    logic [3:0] blocks;
    logic credited;
    logic write_position;
  } op_t;

endpackage
