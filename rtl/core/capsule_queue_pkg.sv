package capsule_queue_pkg;

  import nvmetcp_pkg::*;

  localparam int CHUNK_WORDS = 8;
  localparam int CHUNK_BITS = 10;
  localparam int SHARED_HELD_MAX = 32;
  localparam int PORT_SHARE = 64;
  localparam int CAPSULE_DATA_MAX = 1024;
  localparam int CAPSULE_LENGTH_MAX = 8272;

  // nvme/tcp pdu types
  localparam logic [7:0] PDU_ICREQ = 8'h00;
  localparam logic [7:0] PDU_H2C_TERM = 8'h02;
  localparam logic [7:0] PDU_CAPSULE_CMD = 8'h04;

  // c2h term fatal error status
  localparam logic [15:0] FES_HEADER_FIELD = 16'h0001;
  localparam logic [15:0] FES_SEQUENCE = 16'h0002;
  localparam logic [15:0] FES_HEADER_DIGEST = 16'h0003;
  localparam logic [15:0] FES_PARAMETER = 16'h0006;

  // cqe status field, bit 0 is the phase tag
  function automatic logic [15:0] cqe_status(input logic [2:0] code_type, input logic [7:0] code, input logic dnr);
    return {dnr, 1'b0, 2'b00, code_type, code, 1'b0};
  endfunction

  localparam logic [15:0] STATUS_TRANSIENT = cqe_status(3'h0, 8'h22, 1'b0);
  localparam logic [15:0] STATUS_INTERRUPTED = cqe_status(3'h0, 8'h21, 1'b0);
  localparam logic [15:0] STATUS_SGL_TYPE = cqe_status(3'h0, 8'h11, 1'b1);
  localparam logic [15:0] STATUS_SGL_LENGTH = cqe_status(3'h0, 8'h0f, 1'b1);

  typedef enum logic [2:0] {
    EVENT_IC = 3'd0,
    EVENT_CAPSULE = 3'd1,
    EVENT_REJECT = 3'd2,
    EVENT_TERM = 3'd3,
    EVENT_CLOSE = 3'd4,
    EVENT_SPACE = 3'd5,
    EVENT_HEADER = 3'd6,
    EVENT_FIN = 3'd7
  } rx_event_kind_t;

  // reassembly to the queue engine, one per pdu that needs action
  typedef struct packed {
    rx_event_kind_t kind;
    conn_t conn;
    logic [CHUNK_BITS-1:0] first_chunk;
    logic [CHUNK_BITS-1:0] last_chunk;
    logic [4:0] chunks;
    logic [4:0] reserved;
    logic [10:0] data_length;
    logic [13:0] bytes;
    logic [8:0] rest;
    logic [15:0] cid;
    logic [15:0] status;
    logic [31:0] field;
    logic header_digest;
    logic data_digest;
    logic life;
  } rx_event_t;

  typedef enum logic [2:0] {
    SECTION_COMMON = 3'd0,
    SECTION_IC = 3'd1,
    SECTION_SQE = 3'd2,
    SECTION_HEADER_DIGEST = 3'd3,
    SECTION_PAD = 3'd4,
    SECTION_DATA = 3'd5,
    SECTION_DATA_DIGEST = 3'd6,
    SECTION_SKIP = 3'd7
  } section_t;

  typedef enum logic [1:0] {
    MODE_WAIT_IC = 2'd0,
    MODE_RUN = 2'd1,
    MODE_DEAD = 2'd2,
    MODE_FRESH = 2'd3
  } rx_mode_t;

  // saved reassembly context of one connection. a fresh or dead entry keeps
  // only its mode, the other fields are ignored.
  typedef struct packed {
    rx_mode_t mode;
    logic header_digest;
    logic data_digest;
    logic [55:0] held;
    logic [2:0] held_count;
    section_t section;
    logic [13:0] remaining;
    logic [7:0] pad;
    logic [13:0] data_length;
    logic [31:0] crc;
    logic [CHUNK_BITS-1:0] first_chunk;
    logic [CHUNK_BITS-1:0] current_chunk;
    logic [2:0] word;
    logic chunk_full;
    logic [4:0] chunks_written;
    logic drop;
    logic [15:0] cid;
  } rx_context_t;

  // outstanding command, one per tag
  typedef struct packed {
    logic valid;
    conn_t conn;
    logic [15:0] cid;
    logic [23:0] length;
    logic [23:0] offset;
    logic header_digest;
    logic data_digest;
  } tag_entry_t;

  // queue, forwarding and receive window state of one connection. offered is
  // the window beyond the bytes received, rest the bytes from there to the end
  // of the current pdu (negative inside a common header), and reserved and
  // shared count the chunks that the connection holds. undelivered stays below
  // 2^25, because a read is forwarded only while the port budget is below 2^24.
  typedef struct packed {
    logic life;
    logic aborting;
    logic window_closed;
    logic in_ring;
    logic fin;
    logic drained;
    logic header_digest;
    logic data_digest;
    logic retry;
    logic open_owed;
    logic ic_owed;
    logic term_owed;
    logic teardown_owed;
    logic teardown_reset;
    logic reuse_owed;
    logic broken;
    logic [CHUNK_BITS-1:0] head;
    logic [CHUNK_BITS-1:0] tail;
    logic [6:0] queued;
    logic [6:0] forwarded;
    logic [24:0] undelivered;
    logic [7:0] offered;
    logic [8:0] rest;
    logic [2:0] reserved;
    logic [5:0] shared;
    logic waiting;
    logic requested;
    logic [4:0] need;
  } conn_entry_t;

  // queue engine to conn_state. reset is clear when the connection must wait
  // for the acknowledgement of its C2HTermReq, and set to reset it at once.
  typedef struct packed {
    local_t conn;
    logic reset;
  } teardown_t;

  // 1 + ceil(length / 64) in one sum
  function automatic logic [4:0] capsule_chunks(input logic [10:0] data_length);
    return 5'((12'(data_length) + 12'd127) >> 6);
  endfunction

endpackage
