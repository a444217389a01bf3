package conn_state_pkg;

  import nvmetcp_pkg::*;

  localparam logic [10:0] MSS_LOCAL = 11'd1460;
  localparam logic [10:0] MSS_DEFAULT = 11'd536;
  localparam int WINDOW_BITS = 21;

  typedef logic [WINDOW_BITS-1:0] window_t;

  typedef enum logic [2:0] {
    TCP_FREE = 3'd0,
    TCP_SYN_RECEIVED = 3'd1,
    TCP_ESTABLISHED = 3'd2,
    TCP_CLOSE_WAIT = 3'd3,
    TCP_LAST_ACK = 3'd4,
    TCP_ENDED = 3'd5,
    TCP_RESETTING = 3'd6
  } tcp_state_t;

  typedef enum logic [1:0] {
    TIMER_OFF = 2'd0,
    TIMER_RTO = 2'd1,
    TIMER_PERSIST = 2'd2
  } timer_kind_t;

  // registers
  typedef struct packed {
    logic [19:0] tick_cycles;
    logic [15:0] rto_init;
    logic [15:0] rto_min;
    logic [15:0] rto_max;
    logic [3:0] delack_ticks;
    logic [3:0] retries;
    logic [3:0] syn_retries;
    logic [15:0] rcv_window_init;
  } tcp_config_t;

  // tcb row 0, send and receive sequence state
  typedef struct packed {
    logic [4:0] spare;
    tcp_state_t state;
    logic wscale_ok;
    logic in_recovery;
    logic partial_seen;
    logic [1:0] dupacks;
    logic [3:0] snd_shift;
    logic [10:0] mss;
    logic [31:0] snd_una;
    logic [31:0] snd_nxt;
    logic [31:0] snd_max;
    logic [31:0] rcv_nxt;
    logic [31:0] recover;
    window_t snd_wnd;
    window_t cwnd;
    window_t ssthresh;
    window_t acked_count;
    logic [15:0] rcv_wnd;
  } tcb_row0_t;

  // tcb row 1, addresses, timers and flags
  typedef struct packed {
    logic [14:0] spare;
    logic [47:0] remote_mac;
    logic [31:0] remote_ip;
    logic [15:0] remote_port;
    logic [18:0] srtt8;
    logic [17:0] rttvar4;
    logic [15:0] rto;
    logic rtt_measured;
    logic rto_stale;
    logic rtt_active;
    logic [31:0] rtt_seq;
    logic [15:0] rtt_start;
    timer_kind_t timer_kind;
    logic [15:0] timer;
    logic [15:0] persist_interval;
    logic [3:0] retries;
    logic [3:0] delack;
    logic grant_closed;
    logic tx_blocked;
    logic fin_wanted;
    logic fin_requested;
    logic reset_wanted;
    logic sent_since;
    logic [11:0] wanted;
    logic [12:0] reserved;
  } tcb_row1_t;

  // tx_scheduler to conn_state
  typedef enum logic {
    TX_SENT = 1'b0,
    TX_BLOCKED = 1'b1
  } tx_kind_t;

  typedef struct packed {
    local_t conn;
    tx_kind_t kind;
    logic [31:0] seq;
    logic [15:0] length;
    logic fin;
    logic [31:0] ack;
    logic release_frame;
    logic [11:0] release_length;
    logic rst;
    logic term;
  } tx_event_t;

  // conn_state to tx_scheduler, answer to a query
  typedef struct packed {
    local_t conn;
    tcp_state_t state;
    logic [31:0] snd_una;
    logic [31:0] snd_nxt;
    logic [31:0] snd_max;
    window_t usable;
    logic [10:0] mss;
    logic [31:0] rcv_nxt;
    logic [15:0] window;
    logic wscale_ok;
    logic [47:0] remote_mac;
    logic [31:0] remote_ip;
    logic [15:0] remote_port;
  } tx_context_t;

  // conn_state to rx_parser: lookup entry to forget
  typedef struct packed {
    local_t conn;
    logic [31:0] remote_ip;
    logic [15:0] remote_port;
  } lookup_remove_t;

  // rx_parser to tx_scheduler
  typedef struct packed {
    logic [47:0] mac;
    logic [31:0] ip;
  } arp_request_t;

  typedef struct packed {
    logic [47:0] remote_mac;
    logic [31:0] remote_ip;
    logic [15:0] remote_port;
    logic [15:0] local_port;
    logic [31:0] seq;
    logic [31:0] ack;
    logic ack_flag;
  } reset_request_t;

endpackage
