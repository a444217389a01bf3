module conn_state
  import nvmetcp_pkg::*;
  import conn_state_pkg::*;
#(
  parameter int CONNECTIONS_PER_PORT = 32
) (
  input  logic clk,
  input  logic rst,

  input  tcp_config_t config_in,
  input  logic link_down,
  output logic phy_sweep,
  input  logic ring_lost,

  // rx_parser
  input  logic segment_valid,
  input  segment_event_t segment,
  output logic segment_ready,
  output logic verdict_valid,
  output segment_verdict_t verdict,
  output logic remove_valid,
  output lookup_remove_t remove,
  input  logic remove_ready,

  // tx_scheduler
  input  logic tx_valid,
  input  tx_event_t tx,
  output logic tx_ready,
  input  logic query_valid,
  input  local_t query_conn,
  output logic query_ready,
  output logic context_valid,
  output tx_context_t context_out,
  output logic control_valid,
  output control_request_t control,
  input  logic control_ready,

  // credit manager
  input  logic grant_valid,
  input  grant_request_t grant,
  output logic grant_ready,
  input  logic cancel_valid,
  input  grant_request_t cancel,
  output logic cancel_ready,
  output logic answer_valid,
  output grant_answer_t answer,

  // credit manager and capsule_queue
  output logic window_valid,
  output window_event_t window,
  input  logic window_ready,

  // capsule_queue
  input  logic space_valid,
  input  receive_space_t space,
  output logic space_ready,
  output logic closed_valid,
  output local_t closed_conn,
  output logic closed_life,
  input  logic closed_ready,
  input  logic teardown_valid,
  input  local_t teardown_conn,
  input  logic teardown_reset,
  output logic teardown_ready,
  input  logic drained_valid,
  input  local_t drained_conn,
  output logic drained_ready,
  input  logic reuse_valid,
  input  local_t reuse_conn,
  output logic reuse_ready,

  output logic [7:0] open_count,

  output logic busy
);

  localparam int N = CONNECTIONS_PER_PORT;
  localparam int INDEX_BITS = $clog2(N);
  localparam window_t RING_BYTES = (N > 32) ? window_t'(1 << 18) : window_t'(1 << 20);
  localparam int RING_BIT = (N > 32) ? 18 : 20;

  typedef enum logic [3:0] {
    EV_SEGMENT = 4'd0,
    EV_TX = 4'd1,
    EV_QUERY = 4'd2,
    EV_GRANT = 4'd3,
    EV_CANCEL = 4'd4,
    EV_SPACE = 4'd5,
    EV_TEARDOWN = 4'd6,
    EV_DRAINED = 4'd7,
    EV_REUSE = 4'd8,
    EV_TIMER = 4'd9,
    EV_SWEEP_PHY = 4'd10,
    EV_SWEEP_RING = 4'd11,
    EV_INIT = 4'd12
  } event_kind_t;

  localparam int SOURCES = 8;
  localparam int SRC_SEGMENT = 0;
  localparam int SRC_TX = 1;
  localparam int SRC_QUERY = 2;
  localparam int SRC_GRANT = 3;
  localparam int SRC_CANCEL = 4;
  localparam int SRC_SPACE = 5;
  localparam int SRC_REQUEST = 6;
  localparam int SRC_SCAN = 7;

  // tcb words, one field each
  typedef enum logic [4:0] {
    F_FLAGS = 5'd0,
    F_UNA = 5'd1,
    F_NXT = 5'd2,
    F_MAX = 5'd3,
    F_RCV_NXT = 5'd4,
    F_RECOVER = 5'd5,
    F_SND_WND = 5'd6,
    F_CWND = 5'd7,
    F_SSTHRESH = 5'd8,
    F_ACKED = 5'd9,
    F_RCV_WND = 5'd10,
    F_SRTT = 5'd11,
    F_RTTVAR = 5'd12,
    F_RTO = 5'd13,
    F_RTT_SEQ = 5'd14,
    F_RTT_START = 5'd15,
    F_TIMER = 5'd16,
    F_PERSIST = 5'd17,
    F_WANTED = 5'd18,
    F_RESERVED = 5'd19,
    F_IP = 5'd20,
    F_PORT_MAC = 5'd21,
    F_MAC_LO = 5'd22,
    F_MSS = 5'd23,
    F_SLOT = 5'd31
  } field_t;

  // the small fields, read and written as one word
  typedef struct packed {
    logic released;
    logic [3:0] delack;
    logic [3:0] retries;
    logic sent_since;
    logic reset_wanted;
    logic fin_requested;
    logic fin_wanted;
    logic tx_blocked;
    logic grant_closed;
    timer_kind_t timer_kind;
    logic rtt_active;
    logic rto_stale;
    logic rtt_measured;
    logic [3:0] snd_shift;
    logic [1:0] dupacks;
    logic partial_seen;
    logic in_recovery;
    logic wscale_ok;
    tcp_state_t state;
  } flags_t;

  typedef enum logic [1:0] {
    X_ZERO, X_R, X_TEMP
  } x_t;

  typedef enum logic [4:0] {
    Y_ZERO, Y_R, Y_TEMP, Y_SEG_SEQ, Y_TX_SEQ, Y_SEG_ACK, Y_TX_ACK, Y_LEN, Y_NOW, Y_WIN, Y_MSS,
    Y_TX_FRAME, Y_GRANT_FRAME, Y_CANCEL_FRAME, Y_PDU, Y_RING, Y_FFFF,
    Y_RTO_INIT, Y_RTO_MIN, Y_RTO_MAX, Y_RCV_INIT, Y_IP, Y_PORT_MAC, Y_MAC_LO, Y_HALF, Y_SHR2,
    Y_SHR3, Y_MSS_RAW, Y_MSS_DEFAULT, Y_MSS_LOCAL, Y_MSS_BIG
  } y_t;

  typedef enum logic [2:0] {
    OP_ADD, OP_SUB, OP_DEC, OP_INC, OP_ADD_FIN, OP_ABS_ADD
  } op_t;

  typedef enum logic [1:0] {
    W_S, W_FLAGS, W_CONN
  } wsrc_t;

  // comparison pairs, each keeps the sign and zero of one result
  typedef enum logic [4:0] {
    P_OFF, P_WGT, P_FIT, P_UNA, P_MAX, P_NXT, P_REC, P_FLT, P_FLT1, P_WSAME, P_RTT,
    P_SLOW, P_AVOID, P_GROW, P_DEFL, P_TMR, P_GRANT, P_TXOFF, P_TXEND, P_TXMAX,
    P_TXNEW, P_TXACK, P_OPEN, P_SYNACK, P_SYNREP, P_DELTA, P_GCWND, P_GIDLE, P_OCWND, P_OIDLE, P_NONE = 5'd31
  } pair_t;

  typedef enum logic [4:0] {
    L_NONE, L_FL, L_MSS, L_CONN, L_OFFHI, L_CSEQ, L_CLEN, L_CTX_UNA, L_CTX_NXT, L_CTX_MAX,
    L_CTX_RCV_NXT, L_CTX_WND, L_CTX_IP, L_CTX_PORT_MAC, L_CTX_MAC_LO, L_CTX_USABLE,
    L_PAIR
  } latch_t;

  typedef enum logic [5:0] {
    G_TRUE, G_ACKED_BIG, G_ACKED_SUM, G_BACKOFF_OR_FIRE, G_CW_AVOID, G_CW_GROW, G_DATA, G_EST,
    G_FREE, G_GO_BACK, G_GRANTED, G_HAVE_TCB, G_MSS_PRESENT, G_NOT_NEG, G_NEG, G_NEW, G_NEW_BEYOND, G_NOT_DEFL,
    G_NOT_POS, G_PERSIST_FIRE, G_PERSIST_START, G_POS, G_REFUSED, G_RESEND_LESS, G_RTT_START,
    G_SAT16, G_SEQ_MAX, G_SEQ_PROBE, G_SEQ_UNA, G_SLOW_SMALL, G_TIMER_DEC, G_TIMER_RTO,
    G_TX_MAX, G_TX_NXT, G_TX_TIMER, G_USABLE, G_WRITE, G_ZERO
  } gate_t;

  typedef enum logic [4:0] {
    B_FALSE, B_TRUE, B_CW_GROW, B_CW_PARTIAL, B_EPI_MORE, B_EXPIRED, B_IN_RECOVERY, B_NOT_EST,
    B_NOT_LIVE, B_NOT_NEW, B_NOT_OPEN_CHECK, B_NOT_RELEASE, B_NOT_RTO_FIRE, B_NOT_SEG_ACK,
    B_NOT_SPACE, B_NOT_SYNC, B_NO_TX, B_NOT_TAIL, B_NOT_TIMER_LIVE, B_NO_DUP_WORK, B_NO_TCB, B_RTO_STALE,
    B_RTT, B_RTT_AGAIN, B_ST_RCVD
  } branch_t;

  typedef struct packed {
    field_t a;
    x_t x;
    y_t y;
    y_t y_next;
    op_t op;
    logic ld;
    logic [1:0] temp, x_temp, y_temp;
    gate_t c;
    logic wr;
    field_t wf;
    wsrc_t wsrc;
    latch_t l;
    pair_t pair;
    branch_t jc;
    logic [8:0] target;
    logic done;
  } ins_t;

  // tick and counters
  logic [19:0] tick_count;
  logic [31:0] now;
  logic tick, tick_due;

  assign tick_due = tick_count + 20'd1 >= config_in.tick_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= '0;
      now <= '0;
      tick <= 1'b0;
    end else begin
      tick <= tick_due;
      tick_count <= tick_due ? '0 : tick_count + 20'd1;
      if (tick_due)
        now <= now + 32'd1;
    end
  end

  // input registers
  logic [SOURCES-1:0] source_valid, source_load, source_clear;
  segment_event_t segment_held;
  tx_event_t tx_held;
  local_t query_held;
  grant_request_t grant_held, cancel_held;
  receive_space_t space_held;
  event_kind_t request_kind, scan_kind;
  local_t request_conn, scan_conn;
  logic request_reset;
  logic [8:0] scan_entry;

  logic init_done;
  logic active;

  // every ready is a flip-flop, high from the cycle after its register
  // empties. The three capsule_queue requests share one register, so one of
  // them is offered at a time, chosen from the valids of the cycle before.
  // capsule_queue holds each valid until its ready, so an offer is always
  // taken, and the cycle after an offer is closed without looking at the
  // load: the next offer depends on no load.
  logic [SOURCES-1:0] source_next, source_open;
  logic [2:0] request_offer;
  // a kept copy of request_open drives the three readies, so that the
  // copy read by the input register stays beside it and the one read by
  // capsule_queue can sit beside that unit; both are kept, or synthesis
  // merges them back into one
  (* keep *) logic [2:0] request_open;
  (* keep *) logic [2:0] request_ready;

  assign source_next = (source_valid & ~source_clear) | source_load;

  always_comb begin
    request_offer = '0;
    if (teardown_valid)
      request_offer[0] = 1'b1;
    else if (drained_valid)
      request_offer[1] = 1'b1;
    else if (reuse_valid)
      request_offer[2] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      source_open <= '0;
      busy <= 1'b1;
    end else begin
      source_open <= init_done ? ~source_next : '0;
      busy <= !init_done;
    end
  end

  logic [2:0] request_next;
  assign request_next = (!rst && init_done && request_open == '0 &&
                         !(source_valid[SRC_REQUEST] && !source_clear[SRC_REQUEST])) ? request_offer : '0;
  (* keep *) always_ff @(posedge clk) request_open <= request_next;
  (* keep *) always_ff @(posedge clk) request_ready <= request_next;

  // the reset is the one input that reaches a ready through a gate, so that
  // nothing is taken in the first cycle of a reset
  assign segment_ready = source_open[SRC_SEGMENT] && !rst;
  assign tx_ready = source_open[SRC_TX] && !rst;
  assign query_ready = source_open[SRC_QUERY] && !rst;
  assign grant_ready = source_open[SRC_GRANT] && !rst;
  assign cancel_ready = source_open[SRC_CANCEL] && !rst;
  assign space_ready = source_open[SRC_SPACE] && !rst;
  assign teardown_ready = request_ready[0] && !rst;
  assign drained_ready = request_ready[1] && !rst;
  assign reuse_ready = request_ready[2] && !rst;

`ifndef SYNTHESIS
  // the offer rule above holds only while every offer is taken
  always @(posedge clk)
    if (!rst && (request_open != '0 && !source_load[SRC_REQUEST] || request_ready != request_open))
      $error("conn_state: request offer %b not taken or its copy %b differs", request_open, request_ready);
`endif

  // scan walker: init, sweeps and timer ticks
  typedef enum logic [1:0] {
    WALK_INIT = 2'd0,
    WALK_PHY = 2'd1,
    WALK_RING = 2'd2,
    WALK_TIMER = 2'd3
  } walk_kind_t;

  logic walk_active;
  walk_kind_t walk_kind;
  local_t walk_index;
  logic pending_phy, pending_ring, pending_timer;
  logic link_down_seen;
  logic init_walked;

  assign source_load[SRC_SEGMENT] = segment_valid && segment_ready;
  assign source_load[SRC_TX] = tx_valid && tx_ready;
  assign source_load[SRC_QUERY] = query_valid && query_ready;
  assign source_load[SRC_GRANT] = grant_valid && grant_ready;
  assign source_load[SRC_CANCEL] = cancel_valid && cancel_ready;
  assign source_load[SRC_SPACE] = space_valid && space_ready;
  assign source_load[SRC_REQUEST] = !rst && (teardown_valid && request_open[0] || drained_valid && request_open[1] ||
                                            reuse_valid && request_open[2]);
  assign source_load[SRC_SCAN] = walk_active && !source_valid[SRC_SCAN];

  always_ff @(posedge clk) begin
    if (rst)
      source_valid <= '0;
    else
      source_valid <= (source_valid & ~source_clear) | source_load;
    if (source_load[SRC_SEGMENT])
      segment_held <= segment;
    if (source_load[SRC_TX])
      tx_held <= tx;
    if (source_load[SRC_QUERY])
      query_held <= query_conn;
    if (source_load[SRC_GRANT])
      grant_held <= grant;
    if (source_load[SRC_CANCEL])
      cancel_held <= cancel;
    if (source_load[SRC_SPACE])
      space_held <= space;
    if (source_load[SRC_REQUEST]) begin
      request_kind <= request_open[0] ? EV_TEARDOWN : request_open[1] ? EV_DRAINED : EV_REUSE;
      request_conn <= request_open[0] ? teardown_conn : request_open[1] ? drained_conn : reuse_conn;
      request_reset <= teardown_reset;
    end
    if (source_load[SRC_SCAN]) begin
      scan_conn <= walk_index;
      case (walk_kind)
        WALK_INIT: scan_kind <= EV_INIT;
        WALK_PHY: scan_kind <= EV_SWEEP_PHY;
        WALK_RING: scan_kind <= EV_SWEEP_RING;
        default: scan_kind <= EV_TIMER;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b1;
      walk_kind <= WALK_INIT;
      walk_index <= '0;
      pending_phy <= 1'b0;
      pending_ring <= 1'b0;
      pending_timer <= 1'b0;
      link_down_seen <= 1'b0;
      init_walked <= 1'b0;
      init_done <= 1'b0;
    end else begin
      // a segment taken while the port is down can open a tcb behind the
      // sweep. A drop during a sweep adds nothing, because no frame was taken
      // since the sweep was queued.
      link_down_seen <= link_down;
      if (link_down && !link_down_seen && !phy_sweep || source_load[SRC_SEGMENT] && (link_down || phy_sweep))
        pending_phy <= 1'b1;
      if (ring_lost)
        pending_ring <= 1'b1;
      if (tick)
        pending_timer <= 1'b1;

      if (walk_active) begin
        if (source_load[SRC_SCAN]) begin
          walk_index <= walk_index + 7'd1;
          if (walk_index == local_t'(N - 1)) begin
            walk_active <= 1'b0;
            walk_index <= '0;
            if (walk_kind == WALK_INIT)
              init_walked <= 1'b1;
          end
        end
      end else if (pending_phy) begin
        walk_active <= 1'b1;
        walk_kind <= WALK_PHY;
        pending_phy <= 1'b0;
      end else if (pending_ring) begin
        walk_active <= 1'b1;
        walk_kind <= WALK_RING;
        pending_ring <= 1'b0;
      end else if (pending_timer && init_done) begin
        walk_active <= 1'b1;
        walk_kind <= WALK_TIMER;
        pending_timer <= 1'b0;
      end

      // a sweep queued behind the init sweep must not hold the ready off
      if (init_walked && !active && !(|source_valid))
        init_done <= 1'b1;
    end
  end

  // the port takes no frame until a sweep queued while it was down has passed
  assign phy_sweep = pending_phy || walk_active && walk_kind == WALK_PHY;

  // arrival order. An entry holds the sources that loaded in one cycle, and
  // they are served lowest number first.
  localparam logic [SOURCES-1:0] ANSWERED = SOURCES'((1 << SRC_TX) | (1 << SRC_QUERY) | (1 << SRC_GRANT));

  logic [SOURCES-1:0] ordered_load;
  logic [SOURCES-1:0] arrivals [8];
  logic [2:0] arrival_head, arrival_tail;
  logic [3:0] arrival_count;
  logic [SOURCES-1:0] oldest;
  logic oldest_take;

  assign ordered_load = source_load & ~ANSWERED;
  assign oldest_take = oldest == '0 && arrival_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_head <= '0;
      arrival_tail <= '0;
      arrival_count <= '0;
      oldest <= '0;
    end else begin
      if (|ordered_load)
        arrival_tail <= arrival_tail + 3'd1;
      if (oldest_take)
        arrival_head <= arrival_head + 3'd1;
      arrival_count <= arrival_count + 4'(|ordered_load) - 4'(oldest_take);
      if (oldest_take)
        oldest <= arrivals[arrival_head];
      else
        oldest <= oldest & ~source_clear;
    end
    if (|ordered_load)
      arrivals[arrival_tail] <= ordered_load;
  end

  // free list of tcbs, kept in the slot word of the tcb ram
  logic [INDEX_BITS:0] free_head_wrap, free_tail_wrap;
  logic [INDEX_BITS-1:0] free_head, free_tail;
  logic free_push, free_pop, free_empty;

  assign free_head = free_head_wrap[INDEX_BITS-1:0];
  assign free_tail = free_tail_wrap[INDEX_BITS-1:0];
  assign free_empty = free_head_wrap == free_tail_wrap;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_head_wrap <= '0;
      free_tail_wrap <= '0;
    end else begin
      if (free_push)
        free_tail_wrap <= free_tail_wrap + 1'b1;
      if (free_pop)
        free_head_wrap <= free_head_wrap + 1'b1;
    end
  end

  // tcbs in use. N minus the free count is the pointer difference with its
  // top bit inverted, because N is a power of two.
  logic [INDEX_BITS:0] free_difference;

  assign free_difference = free_head_wrap - free_tail_wrap;

  always_ff @(posedge clk)
    if (rst)
      open_count <= '0;
    else
      open_count <= init_done ? 8'({!free_difference[INDEX_BITS], free_difference[INDEX_BITS-1:0]}) : '0;

  // life of each number, flipped when capsule_queue releases it. The verdict
  // and the closed report carry it, so that capsule_queue can drop payload
  // and reports of a life that it has already ended. The bits sit four to a
  // word in distributed ram, one copy read at the released number and one at
  // the event's, and the init sweep clears them in place of a reset.
  localparam int LIFE_WORDS = N / 4;

  (* ram_style = "distributed" *) logic [3:0] life_flip [LIFE_WORDS];
  (* ram_style = "distributed" *) logic [3:0] life_read [LIFE_WORDS];
  logic [INDEX_BITS-3:0] life_address;
  logic [3:0] life_word, life_data;
  logic life_write;
  logic event_life;

  assign life_word = life_flip[reuse_conn[INDEX_BITS-1:2]];

  always_comb begin
    life_write = reuse_valid && request_open[2] && !rst;
    life_address = reuse_conn[INDEX_BITS-1:2];
    life_data = life_word ^ (4'd1 << reuse_conn[1:0]);
    if (source_load[SRC_SCAN] && walk_kind == WALK_INIT) begin
      life_write = 1'b1;
      life_address = walk_index[INDEX_BITS-1:2];
      life_data = '0;
    end
  end

  always_ff @(posedge clk)
    if (life_write) begin
      life_flip[life_address] <= life_data;
      life_read[life_address] <= life_data;
    end

  // output fifos
  logic control_full, window_full, closed_full, remove_full;
  logic short_closing, short_window;

  // the event in work
  event_kind_t kind;
  local_t conn;
  logic no_tcb;
  logic [SOURCES-1:0] source_now;
  logic [8:0] pc;
  ins_t u;
  logic finish;

  // sent, query and grant events stay out of the queue, because the
  // scheduler and the credit manager hold the output fifos while they wait
  // for an answer. Each counts the queued events that arrived before it,
  // which keeps the arrival order, and it may pass a head that has no room.
  logic [2:0] ahead [SRC_TX:SRC_GRANT];
  logic [2:0] ordered_pending;
  logic ordered_done;

  always_comb begin
    ordered_pending = 3'(source_load[SRC_SEGMENT]);
    for (int s = 0; s < SOURCES; s++)
      if (!ANSWERED[s] && source_valid[s] && !source_clear[s])
        ordered_pending = ordered_pending + 3'd1;
  end

  assign ordered_done = finish && |(source_now & ~ANSWERED);

  always_ff @(posedge clk)
    for (int s = SRC_TX; s <= SRC_GRANT; s++)
      if (source_load[s])
        ahead[s] <= ordered_pending;
      else if (ordered_done && ahead[s] != '0)
        ahead[s] <= ahead[s] - 3'd1;

  // arrival order between the answered sources, one bit per pair
  logic [SOURCES-1:0] pending;
  logic first_in [SRC_TX:SRC_GRANT][SRC_TX:SRC_GRANT];

  assign pending = source_valid & ~source_clear;

  always_ff @(posedge clk)
    for (int a = SRC_TX; a <= SRC_GRANT; a++)
      for (int b = a + 1; b <= SRC_GRANT; b++)
        if (source_load[a])
          first_in[a][b] <= source_load[b] || !pending[b];
        else if (source_load[b])
          first_in[a][b] <= pending[a];

  function automatic logic [SOURCES-1:0] first_answer(logic [SOURCES-1:0] set);
    logic [SOURCES-1:0] first;
    first = '0;
    for (int a = SRC_TX; a <= SRC_GRANT; a++) begin
      first[a] = set[a];
      for (int b = SRC_TX; b <= SRC_GRANT; b++)
        if (b != a && set[b] && (b < a ? first_in[b][a] : !first_in[a][b]))
          first[a] = 1'b0;
    end
    return first;
  endfunction

  // pick
  logic [SOURCES-1:0] pick_onehot, head_onehot, answers;
  logic head_room, head_blocked;
  logic pick;
  event_kind_t pick_kind;
  local_t pick_conn;
  logic [8:0] pick_entry;

  always_comb begin
    head_onehot = '0;
    for (int s = SOURCES - 1; s >= 0; s--)
      if (oldest[s])
        head_onehot = SOURCES'(1) << s;

    // only segment and cancel events can reopen a window. They are the two
    // lowest queued sources, so either one in the set is its head.
    head_room = !control_full && !closed_full && !remove_full &&
                !(window_full && (oldest[SRC_SEGMENT] || oldest[SRC_CANCEL]));
    answers = '0;
    for (int s = SRC_TX; s <= SRC_GRANT; s++)
      answers[s] = source_valid[s] && (ahead[s] == '0 || head_blocked);
    pick_onehot = |answers ? first_answer(answers) : head_onehot;
    pick = !active && (|answers || |oldest && head_room);

    // one-hot and-or selects, to keep the pick shallow
    pick_kind = event_kind_t'((pick_onehot[SRC_TX] ? EV_TX : 4'd0) |
                              (pick_onehot[SRC_QUERY] ? EV_QUERY : 4'd0) |
                              (pick_onehot[SRC_GRANT] ? EV_GRANT : 4'd0) |
                              (pick_onehot[SRC_CANCEL] ? EV_CANCEL : 4'd0) |
                              (pick_onehot[SRC_SPACE] ? EV_SPACE : 4'd0) |
                              (pick_onehot[SRC_REQUEST] ? request_kind : 4'd0) |
                              (pick_onehot[SRC_SCAN] ? scan_kind : 4'd0));
    pick_conn = (pick_onehot[SRC_SEGMENT] ? segment_held.conn : '0) |
                (pick_onehot[SRC_TX] ? tx_held.conn : '0) |
                (pick_onehot[SRC_QUERY] ? query_held : '0) |
                (pick_onehot[SRC_GRANT] ? grant_held.conn : '0) |
                (pick_onehot[SRC_CANCEL] ? cancel_held.conn : '0) |
                (pick_onehot[SRC_SPACE] ? space_held.conn : '0) |
                (pick_onehot[SRC_REQUEST] ? request_conn : '0) |
                (pick_onehot[SRC_SCAN] ? scan_conn : '0);
  end

  // program blocks. An instruction adds x and y into s, may load a temporary,
  // writes the s of the instruction before into field wf, latches, and
  // branches with one delay slot. Field a is its ram operand r, read two
  // cycles ahead. tests/unit/conn/check_program.py checks the timing rules of
  // the conn_state chapter on every path.
  localparam logic [8:0] PC_FINISH = 9'd0;
  localparam logic [8:0] PC_INIT = 9'd2;
  localparam logic [8:0] PC_REQUEST = 9'd16;
  localparam logic [8:0] PC_QUERY = 9'd24;
  localparam logic [8:0] PC_GRANT = 9'd40;
  localparam logic [8:0] PC_CANCEL = 9'd56;
  localparam logic [8:0] PC_SPACE = 9'd64;
  localparam logic [8:0] PC_TIMER = 9'd72;
  localparam logic [8:0] PC_RECALC = 9'd88;
  localparam logic [8:0] PC_FIRE = 9'd112;
  localparam logic [8:0] PC_FIRE_WRITE = 9'd116;
  localparam logic [8:0] PC_SYN = 9'd144;
  localparam logic [8:0] PC_SEGMENT = 9'd176;
  localparam logic [8:0] PC_DISPATCH = 9'd208;
  localparam logic [8:0] PC_RTT = 9'd216;
  localparam logic [8:0] PC_RTT_AGAIN = 9'd232;
  localparam logic [8:0] PC_RECOVERY = 9'd240;
  localparam logic [8:0] PC_PARTIAL = 9'd256;
  localparam logic [8:0] PC_DUP = 9'd272;
  localparam logic [8:0] PC_GROW = 9'd288;
  localparam logic [8:0] PC_DATA = 9'd304;
  localparam logic [8:0] PC_RECEIVED = 9'd312;
  localparam logic [8:0] PC_TX = 9'd336;
  localparam logic [8:0] PC_EPILOGUE = 9'd368;
  localparam logic [8:0] PC_MORE = 9'd384;
  localparam logic [8:0] PC_OPEN = 9'd392;
  localparam logic [8:0] PC_TAIL = 9'd400;

  function automatic ins_t instruction(logic [8:0] address);
    ins_t i;
    i = '0;
    i.jc = B_FALSE;
    case (address)
      PC_FINISH: begin i.jc = B_TRUE; i.done = 1; end
      PC_INIT: ;
      PC_INIT + 9'd1: begin i.wr = 1; i.wf = F_FLAGS; i.wsrc = W_FLAGS; end
      PC_INIT + 9'd2: begin i.wr = 1; i.wf = F_UNA; end
      PC_INIT + 9'd3: begin i.wr = 1; i.wf = F_NXT; end
      PC_INIT + 9'd4: begin i.wr = 1; i.wf = F_MAX; end
      PC_INIT + 9'd5: begin i.wr = 1; i.wf = F_RCV_NXT; end
      PC_INIT + 9'd6: begin i.wr = 1; i.wf = F_RCV_WND; end
      PC_INIT + 9'd7: begin i.wr = 1; i.wf = F_MSS; end
      PC_INIT + 9'd8: begin i.wr = 1; i.wf = F_IP; end
      PC_INIT + 9'd9: begin i.wr = 1; i.wf = F_PORT_MAC; end
      PC_INIT + 9'd10: begin i.wr = 1; i.wf = F_MAC_LO; i.jc = B_TRUE; i.done = 1; end
      PC_REQUEST: ;
      PC_REQUEST + 9'd1: begin i.a = F_FLAGS; i.l = L_FL; end
      PC_REQUEST + 9'd2: begin i.a = F_MSS; i.l = L_MSS; i.jc = B_TRUE; i.target = PC_EPILOGUE; end
      PC_REQUEST + 9'd3: ;
      PC_QUERY: ;
      PC_QUERY + 9'd1: begin i.a = F_FLAGS; i.l = L_FL; end
      PC_QUERY + 9'd2: begin i.a = F_MSS; i.l = L_MSS; end
      PC_QUERY + 9'd3: begin i.a = F_UNA; i.x = X_R; i.ld = 1; i.temp = 0; i.l = L_CTX_UNA; end
      PC_QUERY + 9'd4: begin i.a = F_NXT; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.ld = 1; i.temp = 0; i.y_temp = 0; i.l = L_CTX_NXT; end
      PC_QUERY + 9'd5: begin i.a = F_MAX; i.l = L_CTX_MAX; end
      PC_QUERY + 9'd6: begin i.a = F_RCV_NXT; i.l = L_CTX_RCV_NXT; end
      PC_QUERY + 9'd7: begin i.a = F_RCV_WND; i.l = L_CTX_WND; end
      PC_QUERY + 9'd8: begin i.a = F_IP; i.l = L_CTX_IP; end
      PC_QUERY + 9'd9: begin i.a = F_PORT_MAC; i.l = L_CTX_PORT_MAC; end
      PC_QUERY + 9'd10: begin i.a = F_MAC_LO; i.l = L_CTX_MAC_LO; end
      PC_QUERY + 9'd11: begin i.a = F_CWND; i.x = X_R; i.ld = 1; i.temp = 1; end
      PC_QUERY + 9'd12: begin i.a = F_SND_WND; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.y_temp = 1; end
      PC_QUERY + 9'd13: begin i.a = F_SND_WND; i.x = X_R; i.ld = 1; i.temp = 1; i.c = G_NEG; end
      PC_QUERY + 9'd14: begin i.x = X_TEMP; i.y = Y_TEMP; i.op = OP_SUB; i.x_temp = 1; i.y_temp = 0; end
      PC_QUERY + 9'd15: begin i.l = L_CTX_USABLE; i.jc = B_TRUE; i.done = 1; end
      PC_GRANT: ;
      PC_GRANT + 9'd1: begin i.a = F_FLAGS; i.y = Y_GRANT_FRAME; i.ld = 1; i.temp = 1; i.l = L_FL; end
      PC_GRANT + 9'd2: begin i.a = F_MSS; i.x = X_TEMP; i.y = Y_PDU; i.ld = 1; i.temp = 1; i.x_temp = 1; i.l = L_MSS; i.jc = B_NOT_LIVE; i.target = PC_FINISH; end
      PC_GRANT + 9'd3: begin i.a = F_UNA; i.x = X_R; i.ld = 1; i.temp = 0; end
      PC_GRANT + 9'd4: begin i.a = F_MAX; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.ld = 1; i.temp = 0; i.y_temp = 0; end
      PC_GRANT + 9'd5: begin i.a = F_RESERVED; i.x = X_R; i.y = Y_TEMP; i.ld = 1; i.temp = 0; i.y_temp = 0; end
      PC_GRANT + 9'd6: begin i.x = X_TEMP; i.y = Y_TEMP; i.ld = 1; i.temp = 0; i.x_temp = 0; i.y_temp = 1; i.l = L_PAIR; i.pair = P_GIDLE; end
      PC_GRANT + 9'd7: begin i.a = F_SND_WND; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.y_temp = 0; end
      PC_GRANT + 9'd8: begin i.a = F_CWND; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.y_temp = 0; i.l = L_PAIR; i.pair = P_GRANT; end
      PC_GRANT + 9'd9: begin i.l = L_PAIR; i.pair = P_GCWND; end
      PC_GRANT + 9'd10: begin i.a = F_RESERVED; i.x = X_R; i.y = Y_TEMP; i.y_temp = 1; end
      PC_GRANT + 9'd11: begin i.y = Y_GRANT_FRAME; i.c = G_GRANTED; i.wr = 1; i.wf = F_RESERVED; end
      PC_GRANT + 9'd12: begin i.c = G_REFUSED; i.wr = 1; i.wf = F_WANTED; i.jc = B_TRUE; i.target = PC_EPILOGUE; end
      PC_GRANT + 9'd13: ;
      PC_CANCEL: ;
      PC_CANCEL + 9'd1: begin i.a = F_FLAGS; i.y = Y_CANCEL_FRAME; i.ld = 1; i.temp = 1; i.l = L_FL; end
      PC_CANCEL + 9'd2: begin i.a = F_MSS; i.x = X_TEMP; i.y = Y_PDU; i.ld = 1; i.temp = 1; i.x_temp = 1; i.l = L_MSS; end
      PC_CANCEL + 9'd3: begin i.a = F_RESERVED; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.ld = 1; i.temp = 2; i.y_temp = 1; end
      PC_CANCEL + 9'd4: begin i.ld = 1; i.temp = 2; i.c = G_NOT_POS; end
      PC_CANCEL + 9'd5: begin i.y = Y_TEMP; i.y_temp = 2; end
      PC_CANCEL + 9'd6: begin i.wr = 1; i.wf = F_RESERVED; i.jc = B_TRUE; i.target = PC_EPILOGUE; end
      PC_CANCEL + 9'd7: ;
      PC_SPACE: ;
      PC_SPACE + 9'd1: begin i.a = F_FLAGS; i.l = L_FL; end
      PC_SPACE + 9'd2: begin i.a = F_MSS; i.l = L_MSS; i.jc = B_NOT_SPACE; i.target = PC_FINISH; end
      PC_SPACE + 9'd3: begin i.a = F_RCV_WND; i.x = X_R; i.y = Y_LEN; i.ld = 1; i.temp = 0; end
      PC_SPACE + 9'd4: begin i.y = Y_FFFF; i.ld = 1; i.temp = 0; i.c = G_SAT16; end
      PC_SPACE + 9'd5: begin i.y = Y_TEMP; i.y_temp = 0; end
      PC_SPACE + 9'd6: begin i.wr = 1; i.wf = F_RCV_WND; i.jc = B_TRUE; i.target = PC_EPILOGUE; end
      PC_SPACE + 9'd7: ;
      PC_TIMER: ;
      PC_TIMER + 9'd1: begin i.a = F_FLAGS; i.l = L_FL; end
      PC_TIMER + 9'd2: begin i.a = F_MSS; i.l = L_MSS; i.jc = B_NOT_TIMER_LIVE; i.target = PC_FINISH; end
      PC_TIMER + 9'd3: begin i.a = F_TIMER; i.x = X_R; i.op = OP_DEC; i.ld = 1; i.temp = 0; end
      PC_TIMER + 9'd4: begin i.y = Y_TEMP; i.y_temp = 0; i.l = L_PAIR; i.pair = P_TMR; end
      PC_TIMER + 9'd5: begin i.y = Y_TEMP; i.y_temp = 0; end
      PC_TIMER + 9'd6: begin i.c = G_TIMER_DEC; i.wr = 1; i.wf = F_TIMER; i.jc = B_RTO_STALE; i.target = PC_RECALC; end
      PC_TIMER + 9'd7: ;
      PC_TIMER + 9'd8: begin i.jc = B_EXPIRED; i.target = PC_FIRE; end
      PC_TIMER + 9'd9: ;
      PC_TIMER + 9'd10: begin i.jc = B_TRUE; i.target = PC_EPILOGUE; end
      PC_TIMER + 9'd11: ;
      PC_RECALC: ;
      PC_RECALC + 9'd1: begin i.a = F_RTO; i.x = X_R; i.y = Y_R; i.ld = 1; i.temp = 1; end
      PC_RECALC + 9'd2: begin i.x = X_TEMP; i.y = Y_RTO_MAX; i.op = OP_SUB; i.x_temp = 1; end
      PC_RECALC + 9'd3: begin i.y = Y_RTO_MAX; i.ld = 1; i.temp = 1; i.c = G_POS; end
      PC_RECALC + 9'd4: begin i.a = F_RTTVAR; i.x = X_R; i.ld = 1; i.temp = 0; end
      PC_RECALC + 9'd5: begin i.op = OP_INC; i.ld = 1; i.temp = 0; i.c = G_ZERO; end
      PC_RECALC + 9'd6: begin i.x = X_TEMP; i.y = Y_FFFF; i.op = OP_SUB; i.x_temp = 0; end
      PC_RECALC + 9'd7: begin i.y = Y_FFFF; i.ld = 1; i.temp = 0; i.c = G_POS; end
      PC_RECALC + 9'd8: begin i.a = F_SRTT; i.x = X_TEMP; i.y = Y_SHR3; i.ld = 1; i.temp = 0; i.x_temp = 0; end
      PC_RECALC + 9'd9: begin i.x = X_TEMP; i.y = Y_RTO_MIN; i.op = OP_SUB; i.x_temp = 0; end
      PC_RECALC + 9'd10: begin i.y = Y_RTO_MIN; i.ld = 1; i.temp = 0; i.c = G_NEG; end
      PC_RECALC + 9'd11: begin i.x = X_TEMP; i.y = Y_RTO_MAX; i.op = OP_SUB; i.x_temp = 0; end
      PC_RECALC + 9'd12: begin i.y = Y_RTO_MAX; i.ld = 1; i.temp = 0; i.c = G_POS; end
      PC_RECALC + 9'd13: begin i.y = Y_TEMP; i.y_temp = 0; end
      PC_RECALC + 9'd14: begin i.wr = 1; i.wf = F_RTO; i.jc = B_EXPIRED; i.target = PC_FIRE_WRITE; end
      PC_RECALC + 9'd15: ;
      PC_RECALC + 9'd16: begin i.jc = B_TRUE; i.target = PC_EPILOGUE; end
      PC_RECALC + 9'd17: ;
      PC_FIRE: ;
      PC_FIRE + 9'd1: begin i.a = F_RTO; i.x = X_R; i.y = Y_R; i.ld = 1; i.temp = 1; end
      PC_FIRE + 9'd2: begin i.x = X_TEMP; i.y = Y_RTO_MAX; i.op = OP_SUB; i.x_temp = 1; end
      PC_FIRE + 9'd3: begin i.y = Y_RTO_MAX; i.ld = 1; i.temp = 1; i.c = G_POS; end
      PC_FIRE_WRITE: begin i.y = Y_TEMP; i.y_temp = 1; end
      PC_FIRE_WRITE + 9'd1: begin i.y = Y_TEMP; i.y_temp = 1; i.c = G_BACKOFF_OR_FIRE; i.wr = 1; i.wf = F_RTO; end
      PC_FIRE_WRITE + 9'd2: begin i.c = G_BACKOFF_OR_FIRE; i.wr = 1; i.wf = F_TIMER; end
      PC_FIRE_WRITE + 9'd3: begin i.a = F_PERSIST; i.x = X_R; i.y = Y_R; i.ld = 1; i.temp = 2; end
      PC_FIRE_WRITE + 9'd4: begin i.x = X_TEMP; i.y = Y_RTO_MAX; i.op = OP_SUB; i.x_temp = 2; end
      PC_FIRE_WRITE + 9'd5: begin i.y = Y_RTO_MAX; i.ld = 1; i.temp = 2; i.c = G_POS; end
      PC_FIRE_WRITE + 9'd6: begin i.y = Y_TEMP; i.y_temp = 2; end
      PC_FIRE_WRITE + 9'd7: begin i.y = Y_TEMP; i.y_temp = 2; i.c = G_PERSIST_FIRE; i.wr = 1; i.wf = F_PERSIST; end
      PC_FIRE_WRITE + 9'd8: begin i.c = G_PERSIST_FIRE; i.wr = 1; i.wf = F_TIMER; i.jc = B_NOT_RTO_FIRE; i.target = PC_EPILOGUE; end
      PC_FIRE_WRITE + 9'd9: ;
      PC_FIRE_WRITE + 9'd10: begin i.a = F_UNA; i.x = X_R; i.ld = 1; i.temp = 3; end
      PC_FIRE_WRITE + 9'd11: begin i.a = F_MAX; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.ld = 1; i.temp = 1; i.y_temp = 3; end
      PC_FIRE_WRITE + 9'd12: begin i.y = Y_MSS; i.ld = 1; i.temp = 0; end
      PC_FIRE_WRITE + 9'd13: begin i.x = X_TEMP; i.y = Y_MSS; i.ld = 1; i.temp = 0; i.x_temp = 0; end
      PC_FIRE_WRITE + 9'd14: begin i.x = X_TEMP; i.y = Y_HALF; i.op = OP_SUB; i.x_temp = 0; i.y_temp = 1; end
      PC_FIRE_WRITE + 9'd15: begin i.y = Y_HALF; i.ld = 1; i.temp = 0; i.y_temp = 1; i.c = G_NEG; end
      PC_FIRE_WRITE + 9'd16: begin i.y = Y_TEMP; i.y_temp = 0; end
      PC_FIRE_WRITE + 9'd17: begin i.y = Y_MSS; i.wr = 1; i.wf = F_SSTHRESH; end
      PC_FIRE_WRITE + 9'd18: begin i.a = F_MAX; i.x = X_R; i.wr = 1; i.wf = F_CWND; end
      PC_FIRE_WRITE + 9'd19: begin i.wr = 1; i.wf = F_RECOVER; end
      PC_FIRE_WRITE + 9'd20: begin i.y = Y_TEMP; i.y_temp = 3; i.wr = 1; i.wf = F_ACKED; end
      PC_FIRE_WRITE + 9'd21: begin i.c = G_GO_BACK; i.wr = 1; i.wf = F_NXT; i.jc = B_TRUE; i.target = PC_EPILOGUE; end
      PC_FIRE_WRITE + 9'd22: ;
      PC_SYN: begin i.jc = B_NO_TCB; i.target = PC_FINISH; end
      PC_SYN + 9'd1: begin i.a = F_SLOT; i.c = G_HAVE_TCB; i.l = L_CONN; end
      PC_SYN + 9'd2: begin i.y = Y_NOW; i.ld = 1; i.temp = 0; end
      PC_SYN + 9'd3: begin i.x = X_TEMP; i.op = OP_INC; i.x_temp = 0; i.wr = 1; i.wf = F_UNA; end
      PC_SYN + 9'd4: begin i.x = X_TEMP; i.op = OP_INC; i.x_temp = 0; i.wr = 1; i.wf = F_NXT; end
      PC_SYN + 9'd5: begin i.y = Y_TEMP; i.y_temp = 0; i.wr = 1; i.wf = F_MAX; end
      PC_SYN + 9'd6: begin i.y = Y_SEG_SEQ; i.op = OP_INC; i.wr = 1; i.wf = F_RECOVER; end
      PC_SYN + 9'd7: begin i.y = Y_WIN; i.wr = 1; i.wf = F_RCV_NXT; end
      PC_SYN + 9'd8: begin i.y = Y_MSS_DEFAULT; i.ld = 1; i.temp = 1; i.wr = 1; i.wf = F_SND_WND; end
      PC_SYN + 9'd9: begin i.y = Y_MSS_RAW; i.ld = 1; i.temp = 1; i.c = G_MSS_PRESENT; end
      PC_SYN + 9'd10: begin i.x = X_TEMP; i.y = Y_MSS_LOCAL; i.op = OP_SUB; i.x_temp = 1; end
      PC_SYN + 9'd11: begin i.y = Y_MSS_LOCAL; i.ld = 1; i.temp = 1; i.c = G_POS; end
      PC_SYN + 9'd12: begin i.x = X_TEMP; i.y = Y_MSS_DEFAULT; i.op = OP_SUB; i.x_temp = 1; end
      PC_SYN + 9'd13: begin i.y = Y_MSS_DEFAULT; i.ld = 1; i.temp = 1; i.c = G_NEG; end
      PC_SYN + 9'd14: begin i.y = Y_TEMP; i.y_temp = 1; end
      PC_SYN + 9'd15: begin i.x = X_TEMP; i.y = Y_TEMP; i.ld = 1; i.temp = 2; i.x_temp = 1; i.y_temp = 1; i.wr = 1; i.wf = F_MSS; end
      PC_SYN + 9'd16: begin i.x = X_TEMP; i.y = Y_TEMP; i.ld = 1; i.temp = 2; i.x_temp = 2; i.y_temp = 2; end
      PC_SYN + 9'd17: begin i.x = X_TEMP; i.y = Y_TEMP; i.op = OP_SUB; i.ld = 1; i.temp = 3; i.x_temp = 2; i.y_temp = 1; end
      PC_SYN + 9'd18: begin i.x = X_TEMP; i.y = Y_MSS_BIG; i.op = OP_SUB; i.x_temp = 1; end
      PC_SYN + 9'd19: begin i.y = Y_TEMP; i.ld = 1; i.temp = 2; i.y_temp = 3; i.c = G_NOT_NEG; end
      PC_SYN + 9'd20: begin i.y = Y_TEMP; i.y_temp = 2; end
      PC_SYN + 9'd21: begin i.y = Y_RING; i.wr = 1; i.wf = F_CWND; end
      PC_SYN + 9'd22: begin i.y = Y_RCV_INIT; i.wr = 1; i.wf = F_SSTHRESH; end
      PC_SYN + 9'd23: begin i.y = Y_RTO_INIT; i.wr = 1; i.wf = F_RCV_WND; end
      PC_SYN + 9'd24: begin i.y = Y_RTO_INIT; i.wr = 1; i.wf = F_RTO; end
      PC_SYN + 9'd25: begin i.y = Y_IP; i.wr = 1; i.wf = F_TIMER; end
      PC_SYN + 9'd26: begin i.y = Y_PORT_MAC; i.wr = 1; i.wf = F_IP; end
      PC_SYN + 9'd27: begin i.y = Y_MAC_LO; i.wr = 1; i.wf = F_PORT_MAC; end
      PC_SYN + 9'd28: begin i.wr = 1; i.wf = F_MAC_LO; end
      PC_SYN + 9'd29: begin i.wr = 1; i.wf = F_ACKED; end
      PC_SYN + 9'd30: begin i.wr = 1; i.wf = F_RESERVED; i.jc = B_TRUE; i.target = PC_EPILOGUE; end
      PC_SYN + 9'd31: ;
      PC_SEGMENT: ;
      PC_SEGMENT + 9'd1: begin i.a = F_FLAGS; i.l = L_FL; end
      PC_SEGMENT + 9'd2: begin i.a = F_MSS; i.l = L_MSS; i.jc = B_ST_RCVD; i.target = PC_RECEIVED; end
      PC_SEGMENT + 9'd3: begin i.a = F_RCV_NXT; i.x = X_R; i.y = Y_SEG_SEQ; i.op = OP_SUB; i.ld = 1; i.temp = 0; end
      PC_SEGMENT + 9'd4: begin i.y = Y_TEMP; i.op = OP_SUB; i.ld = 1; i.temp = 0; i.y_temp = 0; i.l = L_PAIR; i.pair = P_OFF; i.jc = B_NOT_SYNC; i.target = PC_FINISH; end
      PC_SEGMENT + 9'd5: begin i.a = F_RCV_WND; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.y_temp = 0; i.l = L_OFFHI; end
      PC_SEGMENT + 9'd6: begin i.a = F_RCV_WND; i.x = X_R; i.y = Y_LEN; i.op = OP_SUB; i.l = L_PAIR; i.pair = P_WGT; end
      PC_SEGMENT + 9'd7: begin i.a = F_UNA; i.x = X_R; i.y = Y_SEG_ACK; i.op = OP_SUB; i.ld = 1; i.temp = 0; i.l = L_PAIR; i.pair = P_FIT; end
      PC_SEGMENT + 9'd8: begin i.a = F_MAX; i.x = X_R; i.y = Y_SEG_ACK; i.op = OP_SUB; i.ld = 1; i.temp = 1; i.l = L_PAIR; i.pair = P_UNA; end
      PC_SEGMENT + 9'd9: begin i.a = F_NXT; i.x = X_R; i.y = Y_SEG_ACK; i.op = OP_SUB; i.l = L_PAIR; i.pair = P_MAX; end
      PC_SEGMENT + 9'd10: begin i.a = F_RECOVER; i.x = X_R; i.y = Y_SEG_ACK; i.op = OP_SUB; i.l = L_PAIR; i.pair = P_NXT; end
      PC_SEGMENT + 9'd11: begin i.a = F_RTT_SEQ; i.x = X_R; i.y = Y_SEG_ACK; i.op = OP_SUB; i.l = L_PAIR; i.pair = P_REC; end
      PC_SEGMENT + 9'd12: begin i.y = Y_TEMP; i.op = OP_SUB; i.ld = 1; i.temp = 0; i.y_temp = 0; i.l = L_PAIR; i.pair = P_RTT; end
      PC_SEGMENT + 9'd13: begin i.x = X_TEMP; i.y = Y_TEMP; i.ld = 1; i.temp = 1; i.x_temp = 1; i.y_temp = 0; i.jc = B_NOT_SEG_ACK; i.target = PC_EPILOGUE; end
      PC_SEGMENT + 9'd14: begin i.x = X_TEMP; i.op = OP_DEC; i.x_temp = 1; i.l = L_PAIR; i.pair = P_FLT; end
      PC_SEGMENT + 9'd15: begin i.a = F_SSTHRESH; i.x = X_R; i.ld = 1; i.temp = 3; i.l = L_PAIR; i.pair = P_FLT1; end
      PC_SEGMENT + 9'd16: begin i.a = F_CWND; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.y_temp = 3; end
      PC_SEGMENT + 9'd17: begin i.a = F_CWND; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.y_temp = 0; i.l = L_PAIR; i.pair = P_SLOW; end
      PC_SEGMENT + 9'd18: begin i.x = X_TEMP; i.y = Y_MSS; i.op = OP_SUB; i.x_temp = 0; i.l = L_PAIR; i.pair = P_DEFL; end
      PC_SEGMENT + 9'd19: begin i.a = F_ACKED; i.x = X_R; i.y = Y_TEMP; i.ld = 1; i.temp = 3; i.y_temp = 0; i.l = L_PAIR; i.pair = P_GROW; end
      PC_SEGMENT + 9'd20: begin i.a = F_CWND; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.ld = 1; i.temp = 3; i.y_temp = 3; end
      PC_SEGMENT + 9'd21: begin i.a = F_SND_WND; i.x = X_R; i.y = Y_WIN; i.op = OP_SUB; i.l = L_PAIR; i.pair = P_AVOID; end
      PC_SEGMENT + 9'd22: begin i.y = Y_TEMP; i.op = OP_SUB; i.y_temp = 3; i.l = L_PAIR; i.pair = P_WSAME; end
      PC_SEGMENT + 9'd23: begin i.a = F_ACKED; i.x = X_R; i.y = Y_TEMP; i.y_temp = 0; i.c = G_CW_AVOID; i.wr = 1; i.wf = F_ACKED; end
      PC_SEGMENT + 9'd24: begin i.y = Y_WIN; i.c = G_ACKED_SUM; i.wr = 1; i.wf = F_ACKED; end
      PC_SEGMENT + 9'd25: begin i.y = Y_SEG_ACK; i.c = G_USABLE; i.wr = 1; i.wf = F_SND_WND; end
      PC_SEGMENT + 9'd26: begin i.y = Y_SEG_ACK; i.c = G_NEW; i.wr = 1; i.wf = F_UNA; end
      PC_SEGMENT + 9'd27: begin i.c = G_NEW_BEYOND; i.wr = 1; i.wf = F_NXT; i.jc = B_NOT_NEW; i.target = PC_DUP; end
      PC_SEGMENT + 9'd28: ;
      PC_SEGMENT + 9'd29: begin i.a = F_RTO; i.x = X_R; end
      PC_SEGMENT + 9'd30: begin i.c = G_TIMER_RTO; i.wr = 1; i.wf = F_TIMER; i.jc = B_RTT; i.target = PC_RTT; end
      PC_SEGMENT + 9'd31: ;
      PC_DISPATCH: begin i.jc = B_IN_RECOVERY; i.target = PC_RECOVERY; end
      PC_DISPATCH + 9'd1: ;
      PC_DISPATCH + 9'd2: begin i.jc = B_CW_GROW; i.target = PC_GROW; end
      PC_DISPATCH + 9'd3: ;
      PC_DISPATCH + 9'd4: begin i.jc = B_TRUE; i.target = PC_DATA; end
      PC_DISPATCH + 9'd5: ;
      PC_RTT: ;
      PC_RTT + 9'd1: begin i.a = F_RTT_START; i.x = X_R; i.y = Y_NOW; i.op = OP_SUB; i.ld = 1; i.temp = 3; end
      PC_RTT + 9'd2: begin i.jc = B_RTT_AGAIN; i.target = PC_RTT_AGAIN; end
      PC_RTT + 9'd3: begin i.y = Y_TEMP; i.op = OP_SUB; i.ld = 1; i.temp = 3; i.y_temp = 3; end
      PC_RTT + 9'd4: begin i.x = X_TEMP; i.y = Y_TEMP; i.ld = 1; i.temp = 3; i.x_temp = 3; i.y_temp = 3; end
      PC_RTT + 9'd5: begin i.x = X_TEMP; i.y = Y_TEMP; i.ld = 1; i.temp = 3; i.x_temp = 3; i.y_temp = 3; i.wr = 1; i.wf = F_RTTVAR; end
      PC_RTT + 9'd6: begin i.x = X_TEMP; i.y = Y_TEMP; i.x_temp = 3; i.y_temp = 3; end
      PC_RTT + 9'd7: begin i.wr = 1; i.wf = F_SRTT; i.jc = B_TRUE; i.target = PC_DISPATCH; end
      PC_RTT + 9'd8: ;
      PC_RTT_AGAIN: ;
      PC_RTT_AGAIN + 9'd1: begin i.a = F_SRTT; i.x = X_TEMP; i.y = Y_SHR3; i.op = OP_SUB; i.ld = 1; i.temp = 2; i.x_temp = 3; end
      PC_RTT_AGAIN + 9'd2: begin i.a = F_SRTT; i.x = X_R; i.y = Y_TEMP; i.y_temp = 2; i.l = L_PAIR; i.pair = P_DELTA; end
      PC_RTT_AGAIN + 9'd3: begin i.wr = 1; i.wf = F_SRTT; end
      PC_RTT_AGAIN + 9'd4: begin i.a = F_RTTVAR; i.x = X_R; i.y = Y_SHR2; i.op = OP_SUB; i.ld = 1; i.temp = 3; end
      PC_RTT_AGAIN + 9'd5: begin i.x = X_TEMP; i.y = Y_TEMP; i.op = OP_ABS_ADD; i.x_temp = 3; i.y_temp = 2; end
      PC_RTT_AGAIN + 9'd6: begin i.wr = 1; i.wf = F_RTTVAR; i.jc = B_TRUE; i.target = PC_DISPATCH; end
      PC_RTT_AGAIN + 9'd7: ;
      PC_RECOVERY: begin i.jc = B_CW_PARTIAL; i.target = PC_PARTIAL; end
      PC_RECOVERY + 9'd1: begin i.x = X_TEMP; i.y = Y_TEMP; i.op = OP_SUB; i.ld = 1; i.temp = 3; i.x_temp = 1; i.y_temp = 0; end
      PC_RECOVERY + 9'd2: begin i.x = X_TEMP; i.y = Y_MSS; i.op = OP_SUB; i.x_temp = 3; end
      PC_RECOVERY + 9'd3: begin i.y = Y_MSS; i.ld = 1; i.temp = 3; i.c = G_NEG; end
      PC_RECOVERY + 9'd4: begin i.x = X_TEMP; i.y = Y_MSS; i.ld = 1; i.temp = 3; i.x_temp = 3; end
      PC_RECOVERY + 9'd5: begin i.a = F_SSTHRESH; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.y_temp = 3; end
      PC_RECOVERY + 9'd6: begin i.a = F_SSTHRESH; i.y = Y_R; i.ld = 1; i.temp = 3; i.c = G_NEG; end
      PC_RECOVERY + 9'd7: begin i.y = Y_TEMP; i.y_temp = 3; end
      PC_RECOVERY + 9'd8: begin i.wr = 1; i.wf = F_CWND; i.jc = B_TRUE; i.target = PC_DATA; end
      PC_RECOVERY + 9'd9: ;
      PC_PARTIAL: ;
      PC_PARTIAL + 9'd1: begin i.a = F_CWND; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.ld = 1; i.temp = 3; i.y_temp = 0; end
      PC_PARTIAL + 9'd2: begin i.ld = 1; i.temp = 3; i.c = G_NOT_DEFL; end
      PC_PARTIAL + 9'd3: begin i.x = X_TEMP; i.y = Y_MSS; i.ld = 1; i.temp = 3; i.x_temp = 3; i.c = G_ACKED_BIG; end
      PC_PARTIAL + 9'd4: begin i.x = X_TEMP; i.y = Y_MSS; i.op = OP_SUB; i.x_temp = 3; end
      PC_PARTIAL + 9'd5: begin i.y = Y_MSS; i.ld = 1; i.temp = 3; i.c = G_NEG; end
      PC_PARTIAL + 9'd6: begin i.y = Y_TEMP; i.y_temp = 3; end
      PC_PARTIAL + 9'd7: begin i.wr = 1; i.wf = F_CWND; i.jc = B_TRUE; i.target = PC_DATA; end
      PC_PARTIAL + 9'd8: ;
      PC_DUP: begin i.jc = B_NO_DUP_WORK; i.target = PC_DATA; end
      PC_DUP + 9'd1: ;
      PC_DUP + 9'd2: begin i.jc = B_CW_GROW; i.target = PC_GROW; end
      PC_DUP + 9'd3: ;
      PC_DUP + 9'd4: begin i.y = Y_MSS; i.ld = 1; i.temp = 0; end
      PC_DUP + 9'd5: begin i.x = X_TEMP; i.y = Y_MSS; i.ld = 1; i.temp = 0; i.x_temp = 0; end
      PC_DUP + 9'd6: begin i.x = X_TEMP; i.y = Y_HALF; i.op = OP_SUB; i.x_temp = 0; i.y_temp = 1; end
      PC_DUP + 9'd7: begin i.y = Y_HALF; i.ld = 1; i.temp = 0; i.y_temp = 1; i.c = G_NEG; end
      PC_DUP + 9'd8: begin i.y = Y_TEMP; i.y_temp = 0; end
      PC_DUP + 9'd9: begin i.x = X_TEMP; i.y = Y_MSS; i.ld = 1; i.temp = 0; i.x_temp = 0; i.wr = 1; i.wf = F_SSTHRESH; end
      PC_DUP + 9'd10: begin i.x = X_TEMP; i.y = Y_MSS; i.ld = 1; i.temp = 0; i.x_temp = 0; end
      PC_DUP + 9'd11: begin i.x = X_TEMP; i.y = Y_MSS; i.x_temp = 0; end
      PC_DUP + 9'd12: begin i.a = F_MAX; i.y = Y_R; i.wr = 1; i.wf = F_CWND; end
      PC_DUP + 9'd13: begin i.wr = 1; i.wf = F_RECOVER; i.jc = B_TRUE; i.target = PC_DATA; end
      PC_DUP + 9'd14: ;
      PC_GROW: ;
      PC_GROW + 9'd1: begin i.y = Y_MSS; i.ld = 1; i.temp = 3; end
      PC_GROW + 9'd2: begin i.y = Y_TEMP; i.ld = 1; i.temp = 3; i.y_temp = 0; i.c = G_SLOW_SMALL; end
      PC_GROW + 9'd3: begin i.a = F_CWND; i.x = X_R; i.y = Y_TEMP; i.ld = 1; i.temp = 3; i.y_temp = 3; end
      PC_GROW + 9'd4: begin i.x = X_TEMP; i.y = Y_RING; i.op = OP_SUB; i.x_temp = 3; end
      PC_GROW + 9'd5: begin i.y = Y_RING; i.ld = 1; i.temp = 3; i.c = G_POS; end
      PC_GROW + 9'd6: begin i.y = Y_TEMP; i.y_temp = 3; end
      PC_GROW + 9'd7: begin i.c = G_CW_GROW; i.wr = 1; i.wf = F_CWND; i.jc = B_TRUE; i.target = PC_DATA; end
      PC_GROW + 9'd8: ;
      PC_DATA: ;
      PC_DATA + 9'd1: begin i.a = F_RCV_NXT; i.x = X_R; i.y = Y_LEN; i.op = OP_ADD_FIN; end
      PC_DATA + 9'd2: begin i.a = F_RCV_WND; i.x = X_R; i.y = Y_LEN; i.op = OP_SUB; i.c = G_DATA; i.wr = 1; i.wf = F_RCV_NXT; end
      PC_DATA + 9'd3: begin i.c = G_DATA; i.wr = 1; i.wf = F_RCV_WND; i.jc = B_TRUE; i.target = PC_EPILOGUE; end
      PC_DATA + 9'd4: ;
      PC_RECEIVED: begin i.y = Y_TEMP; i.op = OP_SUB; i.ld = 1; i.temp = 0; i.y_temp = 0; i.l = L_PAIR; i.pair = P_OFF; end
      PC_RECEIVED + 9'd1: begin i.x = X_TEMP; i.op = OP_INC; i.x_temp = 0; end
      PC_RECEIVED + 9'd2: begin i.a = F_UNA; i.x = X_R; i.y = Y_SEG_ACK; i.op = OP_SUB; i.ld = 1; i.temp = 1; i.l = L_PAIR; i.pair = P_SYNREP; end
      PC_RECEIVED + 9'd3: begin i.x = X_TEMP; i.op = OP_INC; i.x_temp = 1; end
      PC_RECEIVED + 9'd4: begin i.a = F_RCV_WND; i.x = X_R; i.y = Y_LEN; i.op = OP_SUB; i.l = L_PAIR; i.pair = P_SYNACK; end
      PC_RECEIVED + 9'd5: begin i.l = L_PAIR; i.pair = P_FIT; end
      PC_RECEIVED + 9'd6: begin i.jc = B_NOT_EST; i.target = PC_EPILOGUE; end
      PC_RECEIVED + 9'd7: ;
      PC_RECEIVED + 9'd8: ;
      PC_RECEIVED + 9'd9: ;
      PC_RECEIVED + 9'd10: begin i.y = Y_SEG_ACK; end
      PC_RECEIVED + 9'd11: begin i.y = Y_RTO_INIT; i.c = G_EST; i.wr = 1; i.wf = F_UNA; end
      PC_RECEIVED + 9'd12: begin i.c = G_EST; i.wr = 1; i.wf = F_RTO; end
      PC_RECEIVED + 9'd13: begin i.y = Y_WIN; i.c = G_EST; i.wr = 1; i.wf = F_TIMER; end
      PC_RECEIVED + 9'd14: begin i.c = G_EST; i.wr = 1; i.wf = F_SND_WND; i.jc = B_TRUE; i.target = PC_DATA; end
      PC_RECEIVED + 9'd15: ;
      PC_TX: ;
      PC_TX + 9'd1: begin i.a = F_FLAGS; i.y = Y_TX_SEQ; i.ld = 1; i.temp = 0; i.l = L_FL; end
      PC_TX + 9'd2: begin i.a = F_MSS; i.x = X_TEMP; i.y = Y_LEN; i.op = OP_ADD_FIN; i.ld = 1; i.temp = 0; i.x_temp = 0; i.l = L_MSS; i.jc = B_NO_TX; i.target = PC_FINISH; end
      PC_TX + 9'd3: begin i.y = Y_TX_FRAME; i.ld = 1; i.temp = 1; end
      PC_TX + 9'd4: begin i.x = X_TEMP; i.y = Y_PDU; i.ld = 1; i.temp = 1; i.x_temp = 1; end
      PC_TX + 9'd5: begin i.a = F_NXT; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.y_temp = 0; end
      PC_TX + 9'd6: begin i.a = F_NXT; i.x = X_R; i.y = Y_TX_SEQ; i.op = OP_SUB; i.l = L_PAIR; i.pair = P_TXEND; end
      PC_TX + 9'd7: begin i.a = F_MAX; i.x = X_TEMP; i.y = Y_R; i.op = OP_SUB; i.x_temp = 0; i.l = L_PAIR; i.pair = P_TXOFF; end
      PC_TX + 9'd8: begin i.a = F_MAX; i.x = X_R; i.y = Y_TX_SEQ; i.op = OP_SUB; i.l = L_PAIR; i.pair = P_TXMAX; end
      PC_TX + 9'd9: begin i.a = F_RCV_NXT; i.x = X_R; i.y = Y_TX_ACK; i.op = OP_SUB; i.l = L_PAIR; i.pair = P_TXNEW; end
      PC_TX + 9'd10: begin i.y = Y_TEMP; i.y_temp = 0; i.l = L_PAIR; i.pair = P_TXACK; end
      PC_TX + 9'd11: begin i.y = Y_TEMP; i.y_temp = 0; i.c = G_TX_NXT; i.wr = 1; i.wf = F_NXT; end
      PC_TX + 9'd12: begin i.y = Y_TEMP; i.y_temp = 0; i.c = G_TX_MAX; i.wr = 1; i.wf = F_MAX; end
      PC_TX + 9'd13: begin i.y = Y_NOW; i.c = G_RTT_START; i.wr = 1; i.wf = F_RTT_SEQ; end
      PC_TX + 9'd14: begin i.a = F_RTO; i.x = X_R; i.c = G_RTT_START; i.wr = 1; i.wf = F_RTT_START; end
      PC_TX + 9'd15: begin i.c = G_TX_TIMER; i.wr = 1; i.wf = F_TIMER; i.jc = B_NOT_RELEASE; i.target = PC_EPILOGUE; end
      PC_TX + 9'd16: ;
      PC_TX + 9'd17: begin i.a = F_RESERVED; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.ld = 1; i.temp = 2; i.y_temp = 1; end
      PC_TX + 9'd18: begin i.ld = 1; i.temp = 2; i.c = G_NOT_POS; end
      PC_TX + 9'd19: begin i.y = Y_TEMP; i.y_temp = 2; end
      PC_TX + 9'd20: begin i.wr = 1; i.wf = F_RESERVED; i.jc = B_TRUE; i.target = PC_EPILOGUE; end
      PC_TX + 9'd21: ;
      PC_EPILOGUE: ;
      PC_EPILOGUE + 9'd1: begin i.a = F_UNA; i.x = X_R; i.ld = 1; i.temp = 0; end
      PC_EPILOGUE + 9'd2: begin i.a = F_MAX; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.ld = 1; i.temp = 1; i.y_temp = 0; end
      PC_EPILOGUE + 9'd3: begin i.a = F_NXT; i.x = X_TEMP; i.op = OP_DEC; i.x_temp = 1; i.l = L_PAIR; i.pair = P_FLT; end
      PC_EPILOGUE + 9'd4: begin i.a = F_NXT; i.x = X_R; i.l = L_PAIR; i.pair = P_FLT1; end
      PC_EPILOGUE + 9'd5: begin i.c = G_WRITE; i.l = L_CSEQ; end
      PC_EPILOGUE + 9'd6: begin i.c = G_WRITE; i.wr = 1; i.wf = F_FLAGS; i.wsrc = W_FLAGS; i.jc = B_EPI_MORE; i.target = PC_MORE; end
      PC_EPILOGUE + 9'd7: ;
      PC_EPILOGUE + 9'd8: begin i.jc = B_TRUE; i.done = 1; end
      PC_MORE: begin i.y = Y_TEMP; i.y_temp = 0; end
      PC_MORE + 9'd1: begin i.x = X_TEMP; i.op = OP_DEC; i.x_temp = 0; i.c = G_SEQ_UNA; i.l = L_CSEQ; end
      PC_MORE + 9'd2: begin i.x = X_TEMP; i.y = Y_TEMP; i.x_temp = 0; i.y_temp = 1; i.c = G_SEQ_PROBE; i.l = L_CSEQ; end
      PC_MORE + 9'd3: begin i.c = G_SEQ_MAX; i.l = L_CSEQ; end
      PC_MORE + 9'd4: begin i.x = X_TEMP; i.op = OP_DEC; i.ld = 1; i.temp = 1; i.x_temp = 1; i.c = G_RESEND_LESS; end
      PC_MORE + 9'd5: begin i.x = X_TEMP; i.y = Y_MSS; i.op = OP_SUB; i.x_temp = 1; end
      PC_MORE + 9'd6: begin i.x_temp = 1; i.l = L_CLEN; i.jc = B_NOT_OPEN_CHECK; i.target = PC_TAIL; end
      PC_MORE + 9'd7: ;
      PC_OPEN: begin i.a = F_RESERVED; i.x = X_R; i.y = Y_TEMP; i.ld = 1; i.temp = 1; i.y_temp = 1; end
      PC_OPEN + 9'd1: begin i.a = F_WANTED; i.x = X_R; i.y = Y_TEMP; i.ld = 1; i.temp = 1; i.y_temp = 1; i.l = L_PAIR; i.pair = P_OIDLE; end
      PC_OPEN + 9'd2: begin i.x = X_TEMP; i.y = Y_PDU; i.ld = 1; i.temp = 1; i.x_temp = 1; end
      PC_OPEN + 9'd3: begin i.a = F_SND_WND; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.y_temp = 1; end
      PC_OPEN + 9'd4: begin i.a = F_CWND; i.x = X_R; i.y = Y_TEMP; i.op = OP_SUB; i.y_temp = 1; i.l = L_PAIR; i.pair = P_OPEN; end
      PC_OPEN + 9'd5: begin i.l = L_PAIR; i.pair = P_OCWND; i.jc = B_TRUE; i.target = PC_TAIL; end
      PC_OPEN + 9'd6: ;
      PC_TAIL: begin i.c = G_WRITE; i.wr = 1; i.wf = F_FLAGS; i.wsrc = W_FLAGS; i.jc = B_NOT_TAIL; i.done = 1; end
      PC_TAIL + 9'd1: begin i.a = F_RTO; i.x = X_R; i.ld = 1; i.temp = 0; end
      PC_TAIL + 9'd2: begin i.a = F_IP; i.y = Y_TEMP; i.y_temp = 0; i.l = L_CTX_IP; end
      PC_TAIL + 9'd3: begin i.a = F_PORT_MAC; i.y = Y_TEMP; i.y_temp = 0; i.l = L_CTX_PORT_MAC; end
      PC_TAIL + 9'd4: begin i.y = Y_TEMP; i.y_temp = 0; i.c = G_PERSIST_START; i.wr = 1; i.wf = F_TIMER; end
      PC_TAIL + 9'd5: begin i.c = G_PERSIST_START; i.wr = 1; i.wf = F_PERSIST; end
      PC_TAIL + 9'd6: begin i.c = G_FREE; i.wr = 1; i.wf = F_SLOT; i.wsrc = W_CONN; i.jc = B_TRUE; i.done = 1; end
      default: ;
    endcase
    return i;
  endfunction

  // the entry comes from the source, not the kind, to keep the request and
  // scan kind selects off the path into the microprogram address
  always_comb
    pick_entry = (pick_onehot[SRC_SEGMENT] ? (segment_held.lookup_hit ? PC_SEGMENT : PC_SYN) : '0) |
                 (pick_onehot[SRC_TX] ? PC_TX : '0) |
                 (pick_onehot[SRC_QUERY] ? PC_QUERY : '0) |
                 (pick_onehot[SRC_GRANT] ? PC_GRANT : '0) |
                 (pick_onehot[SRC_CANCEL] ? PC_CANCEL : '0) |
                 (pick_onehot[SRC_SPACE] ? PC_SPACE : '0) |
                 (pick_onehot[SRC_REQUEST] ? PC_REQUEST : '0) |
                 (pick_onehot[SRC_SCAN] ? scan_entry : '0);

  always_ff @(posedge clk)
    if (source_load[SRC_SCAN])
      case (walk_kind)
        WALK_INIT: scan_entry <= PC_INIT;
        WALK_TIMER: scan_entry <= PC_TIMER;
        default: scan_entry <= PC_REQUEST;
      endcase

  // tcb ram. No program uses a word that is read at the edge where it is
  // written, so the read-during-write behaviour is left to the block ram.
  (* no_rw_check *) logic [31:0] ram [N * 32];
  logic [INDEX_BITS+4:0] read_address, write_address;
  logic [31:0] read_data, write_data;
  logic write_enable;
  ins_t fetched;

  always_ff @(posedge clk) begin
    if (write_enable)
      ram[write_address] <= write_data;
    read_data <= ram[read_address];
  end

  // the microprogram sits in block ram. Each word carries the operand field
  // and the y select of the word after it, because both are used a cycle
  // ahead.
  logic [$bits(ins_t)-1:0] microcode [512];
  logic [8:0] pc_next;

  initial
    for (int address = 0; address < 512; address++) begin
      ins_t word, after;
      word = instruction(9'(address));
      after = instruction(9'(address + 1));
      word.a = after.a;
      word.y_next = after.y;
      if (word.l != L_PAIR)
        word.pair = P_NONE;
      microcode[address] = word;
    end

  always_ff @(posedge clk)
    fetched <= microcode[pc_next];

  assign read_address = {conn[INDEX_BITS-1:0], fetched.a};

  // datapath
  logic [31:0] r, s, temp_x, temp_y;
  logic [30:0] half;

  // four temporaries in distributed ram, one copy per operand
  (* ram_style = "distributed" *) logic [31:0] temps_x [4];
  (* ram_style = "distributed" *) logic [31:0] temps_y [4];

  assign temp_x = temps_x[u.x_temp];
  assign temp_y = temps_y[u.y_temp];
  flags_t fl, fn;
  logic [10:0] mss;
  logic [31:0] pair_negative, pair_zero;
  logic offset_high_zero;
  logic [31:0] control_seq;
  logic [10:0] control_length;
  logic [29:0] scaled;
  logic [3:0] shift_left;
  logic [31:0] x_value, y_value, sum;
  logic invert, carry, carry_unused;
  logic s_negative, s_zero, s_high_zero;
  logic enable;

  // event operands
  logic event_fin, has_length;
  logic [15:0] event_length;
  window_t seg_window;
  logic window_over;

  always_comb begin
    event_fin = (kind == EV_TX) ? tx_held.fin : segment_held.fin;
    event_length = (kind == EV_TX) ? tx_held.length : (kind == EV_SPACE) ? space_held.bytes :
                   segment_held.payload_length;
    window_over = |scaled[29:RING_BIT+1] || (scaled[RING_BIT] && |scaled[RING_BIT-1:0]);
    seg_window = window_over ? RING_BYTES : window_t'(scaled);
  end

  // has_length is registered, so it follows the kind a cycle late. Every
  // decision that reads it reads the flag word too, which is latched later.
  always_ff @(posedge clk)
    has_length <= event_length != '0;

  // the window scale is applied one bit a cycle from the pick on, and is
  // complete before the programs use it
  always_ff @(posedge clk) begin
    if (pick) begin
      scaled <= 30'(segment_held.window);
      shift_left <= (pick_onehot[SRC_SEGMENT] && !segment_held.syn) ? 4'hF : 4'd0;
    end else if (shift_left == 4'hF) begin
      if (active && u.l == L_FL)
        shift_left <= r[11:8];
    end else if (shift_left != 4'd0) begin
      scaled <= scaled << 1;
      shift_left <= shift_left - 4'd1;
    end
  end

  // operand selects are decoded to one-hot as the instruction register
  // loads, to keep the decode out of the adder path
  logic [3:0] x_pick;
  logic [31:0] y_pick;
  logic invert_fixed, carry_fixed, absolute, carry_fin;

  logic [31:0] y_ahead, y_static;
  logic done_always, done_tail;
  logic [16:0] latch_pick;
  logic [31:0] pair_pick;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      x_pick <= '0;
      y_pick <= '0;
      invert_fixed <= 1'b0;
      carry_fixed <= 1'b0;
      absolute <= 1'b0;
      carry_fin <= 1'b0;
      done_always <= 1'b0;
      done_tail <= 1'b0;
    end else begin
      x_pick <= 4'(1) << fetched.x;
      y_pick <= 32'(1) << fetched.y;
      done_always <= fetched.done && fetched.jc == B_TRUE;
      done_tail <= fetched.done && fetched.jc == B_NOT_TAIL;
      invert_fixed <= fetched.op == OP_SUB || fetched.op == OP_DEC;
      carry_fixed <= fetched.op == OP_SUB || fetched.op == OP_INC;
      absolute <= fetched.op == OP_ABS_ADD;
      carry_fin <= fetched.op == OP_ADD_FIN;
    end
  end

  // latches and pairs take no condition, so their selects alone enable them.
  // The selects are cleared at the finish as well, so that the word fetched
  // after the last one latches nothing.
  always_ff @(posedge clk) begin
    if (rst || !active || finish) begin
      latch_pick <= '0;
      pair_pick <= '0;
    end else begin
      latch_pick <= 17'(1) << fetched.l;
      pair_pick <= 32'(1) << fetched.pair;
    end
  end

  // operands that hold still during an event are selected a cycle ahead, with
  // the select of the next word. The first word after an entry or a taken
  // branch gets the wrong one, so it must not use them. Each has a register
  // of its own that its synchronous reset clears unless selected, so the
  // select costs no lut and y_static is a plain or.
  localparam int HELD = 26;
  localparam y_t HELD_CODES [HELD] = '{Y_SEG_SEQ, Y_TX_SEQ, Y_SEG_ACK, Y_TX_ACK, Y_LEN, Y_NOW, Y_HALF, Y_WIN,
                                       Y_MSS, Y_TX_FRAME, Y_GRANT_FRAME, Y_CANCEL_FRAME, Y_PDU, Y_RING, Y_FFFF,
                                       Y_RTO_INIT, Y_RTO_MIN, Y_RTO_MAX, Y_RCV_INIT, Y_IP, Y_PORT_MAC, Y_MAC_LO,
                                       Y_MSS_RAW, Y_MSS_DEFAULT, Y_MSS_LOCAL, Y_MSS_BIG};

  function automatic logic [31:0] held_value(y_t select);
    case (select)
      Y_SEG_SEQ: return segment_held.seq;
      Y_TX_SEQ: return tx_held.seq;
      Y_SEG_ACK: return segment_held.ack;
      Y_TX_ACK: return tx_held.ack;
      Y_LEN: return 32'(event_length);
      Y_NOW: return now;
      Y_HALF: return 32'(half);
      Y_WIN: return 32'(seg_window);
      Y_MSS: return 32'(mss);
      Y_TX_FRAME: return 32'(tx_held.release_length);
      Y_GRANT_FRAME: return 32'(grant_held.length);
      Y_CANCEL_FRAME: return 32'(cancel_held.length);
      Y_PDU: return 32'(PDU_OVERHEAD);
      Y_RING: return 32'(RING_BYTES);
      Y_FFFF: return 32'h0000_FFFF;
      Y_RTO_INIT: return 32'(config_in.rto_init);
      Y_RTO_MIN: return 32'(config_in.rto_min);
      Y_RTO_MAX: return 32'(config_in.rto_max);
      Y_RCV_INIT: return 32'(config_in.rcv_window_init);
      Y_IP: return segment_held.remote_ip;
      Y_PORT_MAC: return {segment_held.remote_port, segment_held.remote_mac[47:32]};
      Y_MAC_LO: return segment_held.remote_mac[31:0];
      Y_MSS_RAW: return 32'(segment_held.mss);
      Y_MSS_DEFAULT: return 32'(MSS_DEFAULT);
      Y_MSS_LOCAL: return 32'(MSS_LOCAL);
      Y_MSS_BIG: return 32'd1096;
      default: return '0;
    endcase
  endfunction

  logic [HELD-1:0][31:0] held;

  always_ff @(posedge clk) begin
    if (rst || !active)
      y_ahead <= '0;
    else
      y_ahead <= 32'(1) << fetched.y_next;
    for (int k = 0; k < HELD; k++)
      if (!y_ahead[HELD_CODES[k]])
        held[k] <= '0;
      else
        held[k] <= held_value(HELD_CODES[k]);
  end

  always_comb begin
    y_static = '0;
    for (int k = 0; k < HELD; k++)
      y_static = y_static | held[k];
  end

  // the ram operand and its shifts, cleared the same way by the word's own
  // select
  logic [31:0] r_y, r_shift2, r_shift3;

  always_ff @(posedge clk) begin
    if (rst || !active || fetched.y != Y_R)
      r_y <= '0;
    else
      r_y <= read_data;
    if (rst || !active || fetched.y != Y_SHR2)
      r_shift2 <= '0;
    else
      r_shift2 <= read_data >> 2;
    if (rst || !active || fetched.y != Y_SHR3)
      r_shift3 <= '0;
    else
      r_shift3 <= read_data >> 3;
  end

  always_comb begin
    x_value = (x_pick[X_R] ? r : '0) | (x_pick[X_TEMP] ? temp_x : '0);
    y_value = r_y | r_shift2 | r_shift3 | (y_pick[Y_TEMP] ? temp_y : '0) | y_static;
    invert = invert_fixed || absolute && pair_negative[P_DELTA];
    carry = carry_fixed || carry_fin && event_fin || absolute && pair_negative[P_DELTA];
    {sum, carry_unused} = {x_value, 1'b1} + {invert ? ~y_value : y_value, carry};
    s_negative = s[31];
    s_high_zero = s[31:16] == '0;
    s_zero = s_high_zero && s[15:0] == '0;
  end

  // body decisions of the event in work, from the flag word, the latched
  // comparisons and the event's own fields
  typedef enum logic [1:0] {SEQ_UNA, SEQ_PROBE, SEQ_NXT, SEQ_MAX} seq_select_t;
  logic [63:0] gate_next, close_gate_next;
  logic [31:0] branch_next, close_branch_next;

  typedef struct packed {
    flags_t n1;
    logic control_now;
    control_kind_t control_kind;
    seq_select_t seq;
    logic closed, remove, free, check_open, ack_now, abort, abort_quiet, free_tcb, data_sent;
    logic write, deliver, granted, window_closed, ring_check;
  } body_t;

  body_t body_next;
  flags_t fn_next;
  logic [8:0] outputs_next, outputs;
  control_kind_t control_kind_next;

  always_comb begin
    logic d_write, d_deliver, d_granted, d_window_closed, d_closed, d_remove, d_free;
    control_kind_t d_control_kind;
    seq_select_t seq_select;
    flags_t n1;
    tcp_state_t state;
    logic live, synchronized, in_order, in_window, fits, ack_old, ack_same, ack_future, ack_is_max;
    logic ack_beyond_nxt, ack_full, ack_over, flight_zero, one_in_flight;
    logic win_same, rtt_done, slow_start, avoidance, acked_small, cwnd_over_acked, timer_running;
    logic grant_fits, tx_moves_nxt, tx_moves_max, tx_new, tx_ack_current, syn_ack_ok, syn_repeat;
    logic retries_spent, syn_retries_spent, segment_ack, usable, new_ack, duplicate_ack;
    logic accept_data, ack_now, abort, abort_quiet, free_tcb, data_sent, check_open;
    logic timer_expired, control_now;
    logic a_new_beyond, a_rtt, a_cw_partial, a_cw_slow, a_cw_avoid, a_acked_sum;
    logic a_timer_rto, a_dup_step, a_fast, a_data, a_est, a_tx_nxt, a_tx_max, a_rtt_start;
    logic a_tx_timer, a_release, a_timer_dec, a_persist_fire, a_backoff;
    logic a_rto_fire, a_go_back, ring_check;

    n1 = fl;
    accept_data = 1'b0;
    timer_expired = 1'b0;
    gate_next = '0;
    branch_next = '0;
    state = fl.state;
    live = state == TCP_ESTABLISHED || state == TCP_CLOSE_WAIT;
    synchronized = live || state == TCP_LAST_ACK;

    in_order = pair_zero[P_OFF];
    in_window = offset_high_zero && (!pair_negative[P_WGT] && !pair_zero[P_WGT] || in_order);
    fits = !pair_negative[P_FIT];
    ack_old = !pair_negative[P_UNA] && !pair_zero[P_UNA];
    ack_same = pair_zero[P_UNA];
    ack_future = pair_negative[P_MAX];
    ack_is_max = pair_zero[P_MAX];
    ack_beyond_nxt = pair_negative[P_NXT];
    ack_full = pair_negative[P_REC] || pair_zero[P_REC];
    ack_over = pair_negative[P_REC];
    flight_zero = pair_zero[P_FLT];
    one_in_flight = pair_zero[P_FLT1];
    win_same = pair_zero[P_WSAME];
    rtt_done = fl.rtt_active && (pair_negative[P_RTT] || pair_zero[P_RTT]);
    slow_start = pair_negative[P_SLOW];
    avoidance = pair_negative[P_AVOID] || pair_zero[P_AVOID];
    acked_small = pair_negative[P_GROW];
    cwnd_over_acked = !pair_negative[P_DEFL] && !pair_zero[P_DEFL];
    timer_running = !pair_negative[P_TMR] && !pair_zero[P_TMR];
    // the congestion window bounds a grant unless nothing is in flight or
    // granted, so that a frame larger than cwnd after a timeout still goes
    grant_fits = !pair_negative[P_GRANT] && (!pair_negative[P_GCWND] || pair_zero[P_GIDLE]);
    tx_moves_nxt = !pair_negative[P_TXOFF] && pair_negative[P_TXEND];
    tx_moves_max = !pair_negative[P_TXMAX] && !pair_zero[P_TXMAX];
    tx_new = pair_zero[P_TXNEW];
    tx_ack_current = pair_zero[P_TXACK];
    syn_ack_ok = pair_zero[P_SYNACK];
    syn_repeat = pair_zero[P_SYNREP];
    retries_spent = fl.retries >= config_in.retries;
    syn_retries_spent = fl.retries >= config_in.syn_retries;

    d_write = !no_tcb;
    control_now = 1'b0;
    d_control_kind = CONTROL_ACK;
    seq_select = SEQ_UNA;
    d_deliver = 1'b0;
    d_granted = live && grant_fits;
    d_window_closed = 1'b0;
    d_closed = 1'b0;
    d_remove = 1'b0;
    d_free = 1'b0;
    check_open = 1'b0;
    ack_now = 1'b0;
    abort = 1'b0;
    abort_quiet = 1'b0;
    free_tcb = 1'b0;
    data_sent = 1'b0;
    usable = 1'b0;
    new_ack = 1'b0;
    duplicate_ack = 1'b0;
    {a_new_beyond, a_rtt, a_cw_partial, a_cw_slow, a_cw_avoid, a_acked_sum} = '0;
    {a_timer_rto, a_dup_step, a_fast, a_data, a_est, a_tx_nxt, a_tx_max, a_rtt_start} = '0;
    {a_tx_timer, a_release, a_timer_dec, a_persist_fire, a_backoff} = '0;
    {a_rto_fire, a_go_back, ring_check} = '0;

    segment_ack = kind == EV_SEGMENT && segment_held.lookup_hit && synchronized && !segment_held.rst &&
                  !segment_held.syn && segment_held.ack_flag && (in_order || in_window) && !ack_future;

    // acceptable ack of a synchronized connection
    if (segment_ack) begin
      usable = !ack_old;
      new_ack = !ack_old && !ack_same;
      duplicate_ack = !ack_old && ack_same && !has_length && !segment_held.fin && !flight_zero && win_same;
      if (new_ack) begin
        a_new_beyond = ack_beyond_nxt;
        n1.dupacks = '0;
        n1.retries = '0;
        check_open = 1'b1;
        if (rtt_done) begin
          a_rtt = 1'b1;
          n1.rtt_active = 1'b0;
          n1.rto_stale = 1'b1;
          n1.rtt_measured = 1'b1;
        end
        if (fl.in_recovery) begin
          if (ack_full) begin
            n1.in_recovery = 1'b0;
          end else begin
            a_cw_partial = 1'b1;
            n1.partial_seen = 1'b1;
            n1.rtt_active = 1'b0;
            control_now = 1'b1;
            d_control_kind = CONTROL_RETRANSMIT;
          end
        end else if (slow_start) begin
          a_cw_slow = 1'b1;
        end else if (avoidance) begin
          a_cw_avoid = 1'b1;
        end else begin
          a_acked_sum = 1'b1;
        end
        if (ack_is_max) begin
          if (fl.timer_kind == TIMER_RTO)
            n1.timer_kind = TIMER_OFF;
        end else if (!fl.in_recovery || ack_full || !fl.partial_seen) begin
          n1.timer_kind = TIMER_RTO;
          a_timer_rto = 1'b1;
        end
        if (state == TCP_LAST_ACK && ack_is_max) begin
          n1.state = TCP_ENDED;
          d_closed = 1'b1;
          d_remove = 1'b1;
          n1.timer_kind = TIMER_OFF;
        end
      end else if (duplicate_ack) begin
        if (fl.in_recovery) begin
          a_dup_step = 1'b1;
        end else if (fl.dupacks != 2'd3) begin
          n1.dupacks = fl.dupacks + 2'd1;
          if (fl.dupacks == 2'd2 && ack_over) begin
            a_fast = 1'b1;
            n1.in_recovery = 1'b1;
            n1.partial_seen = 1'b0;
            n1.rtt_active = 1'b0;
            control_now = 1'b1;
            d_control_kind = CONTROL_RETRANSMIT;
          end
        end
      end else if (usable) begin
        check_open = 1'b1;
      end

      accept_data = in_order && fits && state != TCP_LAST_ACK && state != TCP_CLOSE_WAIT;
      if (has_length || segment_held.fin) begin
        if (accept_data) begin
          d_deliver = 1'b1;
          a_data = 1'b1;
          if (segment_held.fin) begin
            n1.state = TCP_CLOSE_WAIT;
            ack_now = 1'b1;
          end else if (fl.delack != 4'd0) begin
            ack_now = 1'b1;
          end else begin
            n1.delack = config_in.delack_ticks;
          end
        end else begin
          ack_now = 1'b1;
        end
      end
    end else begin
      case (kind)
        EV_SEGMENT: begin
          if (!segment_held.lookup_hit) begin
            if (!no_tcb) begin
              d_deliver = 1'b1;
              n1 = '0;
              n1.state = TCP_SYN_RECEIVED;
              n1.wscale_ok = segment_held.wscale_present;
              n1.snd_shift = !segment_held.wscale_present ? 4'd0 :
                             (segment_held.wscale > 4'd14) ? 4'd14 : segment_held.wscale;
              n1.timer_kind = TIMER_RTO;
              control_now = 1'b1;
              d_control_kind = CONTROL_SYN_ACK;
            end
          end else if (state == TCP_SYN_RECEIVED) begin
            if (segment_held.rst) begin
              if (in_order)
                free_tcb = 1'b1;
            end else if (segment_held.syn) begin
              if (syn_repeat) begin
                control_now = 1'b1;
                d_control_kind = CONTROL_SYN_ACK;
              end
            end else if (segment_held.ack_flag && syn_ack_ok) begin
              a_est = 1'b1;
              n1.state = TCP_ESTABLISHED;
              n1.timer_kind = TIMER_OFF;
              n1.retries = '0;
              if (in_order && fits && (has_length || segment_held.fin)) begin
                d_deliver = 1'b1;
                a_data = 1'b1;
                if (segment_held.fin)
                  n1.state = TCP_CLOSE_WAIT;
                ack_now = 1'b1;
              end
            end
          end else if (synchronized) begin
            if (segment_held.rst) begin
              if (in_order) begin
                abort = 1'b1;
                abort_quiet = 1'b1;
              end else if (in_window) begin
                ack_now = 1'b1;
              end
            end else if (segment_held.syn) begin
              ack_now = 1'b1;
            end else if (!(in_order || in_window) || !segment_held.ack_flag) begin
              ack_now = segment_held.ack_flag;
            end else if (ack_future) begin
              ack_now = 1'b1;
            end
          end else begin
            d_write = 1'b0;
          end
        end

        EV_TX: begin
          if (tx_held.rst) begin
            if (state == TCP_RESETTING) begin
              n1.state = fl.released ? TCP_FREE : TCP_ENDED;
              d_free = fl.released;
            end else begin
              d_write = 1'b0;
            end
          end else if (synchronized) begin
            if (tx_held.kind == TX_BLOCKED) begin
              n1.tx_blocked = 1'b1;
            end else begin
              data_sent = has_length || tx_held.fin;
              a_tx_nxt = tx_moves_nxt;
              a_tx_max = tx_moves_max;
              if (tx_held.term)
                n1.sent_since = 1'b1;
              if (data_sent) begin
                n1.tx_blocked = 1'b0;
                if (fl.timer_kind != TIMER_RTO) begin
                  n1.timer_kind = TIMER_RTO;
                  a_tx_timer = 1'b1;
                end
                if (!tx_new)
                  n1.rtt_active = 1'b0;
                else if (!fl.rtt_active && has_length) begin
                  n1.rtt_active = 1'b1;
                  a_rtt_start = 1'b1;
                end
              end
              if (tx_ack_current)
                n1.delack = '0;
              a_release = tx_held.release_frame;
              if (tx_held.fin && state == TCP_CLOSE_WAIT)
                n1.state = TCP_LAST_ACK;
              check_open = 1'b1;
            end
          end else begin
            // a segment decided before the abort still moves SND.MAX, so
            // that a later reset is not behind it
            a_tx_max = state >= TCP_ENDED && tx_held.kind == TX_SENT && tx_moves_max;
            d_write = 1'b0;
          end
        end

        EV_QUERY: d_write = 1'b0;

        EV_GRANT: begin
          if (live && grant_fits) begin
          end else if (live) begin
            n1.grant_closed = 1'b1;
            d_window_closed = !fl.grant_closed;
          end else begin
            d_write = 1'b0;
          end
        end

        EV_CANCEL: begin
          a_release = 1'b1;
          check_open = 1'b1;
        end

        EV_SPACE: begin
          if (synchronized || state == TCP_SYN_RECEIVED) begin
            ack_now = synchronized && has_length;
          end else begin
            d_write = 1'b0;
          end
        end

        EV_TEARDOWN: begin
          if (state == TCP_SYN_RECEIVED) begin
            abort = 1'b1;
            abort_quiet = 1'b1;
          end else if (synchronized && request_reset)
            abort = 1'b1;
          else if (synchronized)
            n1.reset_wanted = 1'b1;
          else
            d_write = 1'b0;
        end

        EV_DRAINED: begin
          if (synchronized)
            n1.fin_wanted = 1'b1;
          else
            d_write = 1'b0;
        end

        // capsule_queue may release a tcb before its reset has left, so the
        // release is kept until then
        EV_REUSE: begin
          if (state == TCP_ENDED) begin
            n1.state = TCP_FREE;
            d_free = 1'b1;
          end else if (state == TCP_RESETTING || synchronized && fl.reset_wanted) begin
            n1.released = 1'b1;
          end else begin
            d_write = 1'b0;
          end
        end

        EV_TIMER: begin
          if (state == TCP_FREE || state >= TCP_ENDED) begin
            d_write = 1'b0;
          end else begin
            if (fl.rto_stale) begin
              n1.rto_stale = 1'b0;
            end
            if (fl.delack != 4'd0) begin
              n1.delack = fl.delack - 4'd1;
              if (fl.delack == 4'd1)
                ack_now = 1'b1;
            end
            a_timer_dec = fl.timer_kind != TIMER_OFF && timer_running;
          end
        end

        EV_SWEEP_PHY: begin
          if (state == TCP_SYN_RECEIVED)
            free_tcb = 1'b1;
          else if (synchronized) begin
            abort = 1'b1;
            abort_quiet = 1'b1;
          end else
            d_write = 1'b0;
        end

        EV_SWEEP_RING: ring_check = 1'b1;

        // every number is still being aborted by capsule_queue after a
        // reset, so a tcb joins the free list only at its first release
        EV_INIT: begin
          n1 = '0;
          n1.state = TCP_ENDED;
        end

        default: d_write = 1'b0;
      endcase
    end

    // retransmission, persist or syn-ack timer expired
    timer_expired = kind == EV_TIMER && state != TCP_FREE && state < TCP_ENDED &&
                    fl.timer_kind != TIMER_OFF && !timer_running;
    if (timer_expired) begin
      if (fl.timer_kind == TIMER_PERSIST) begin
        a_persist_fire = 1'b1;
        control_now = 1'b1;
        d_control_kind = CONTROL_PROBE;
        seq_select = SEQ_PROBE;
      end else if (state == TCP_SYN_RECEIVED) begin
        if (syn_retries_spent) begin
          free_tcb = 1'b1;
        end else begin
          n1.retries = fl.retries + 4'd1;
          a_backoff = 1'b1;
          control_now = 1'b1;
          d_control_kind = CONTROL_SYN_ACK;
        end
      end else if (retries_spent) begin
        abort = 1'b1;
      end else begin
        n1.retries = fl.retries + 4'd1;
        a_rto_fire = 1'b1;
        n1.rtt_active = 1'b0;
        n1.in_recovery = 1'b0;
        n1.dupacks = '0;
        control_now = 1'b1;
        if (state == TCP_LAST_ACK && one_in_flight) begin
          d_control_kind = CONTROL_FIN;
        end else begin
          d_control_kind = CONTROL_RETRANSMIT;
          a_go_back = state != TCP_LAST_ACK;
        end
      end
    end

    // body decisions, registered for the closing ones
    body_next.n1 = n1;
    body_next.control_now = control_now;
    body_next.control_kind = d_control_kind;
    body_next.seq = seq_select;
    body_next.closed = d_closed;
    body_next.remove = d_remove;
    body_next.free = d_free;
    body_next.check_open = check_open;
    body_next.ack_now = ack_now;
    body_next.abort = abort;
    body_next.abort_quiet = abort_quiet;
    body_next.free_tcb = free_tcb;
    body_next.data_sent = data_sent;
    body_next.write = d_write;
    body_next.deliver = d_deliver;
    body_next.granted = d_granted;
    body_next.window_closed = d_window_closed;
    body_next.ring_check = ring_check;
    gate_next = '0;
    branch_next = '0;
    gate_next[G_TRUE] = 1'b1;
    branch_next[B_TRUE] = 1'b1;
    branch_next[B_NO_TCB] = no_tcb;
    gate_next[G_HAVE_TCB] = !no_tcb;
    branch_next[B_NOT_SEG_ACK] = !segment_ack;
    gate_next[G_NEW] = new_ack;
    branch_next[B_NOT_NEW] = !new_ack;
    gate_next[G_USABLE] = usable;
    gate_next[G_NEW_BEYOND] = new_ack && a_new_beyond;
    branch_next[B_RTT] = a_rtt;
    branch_next[B_RTT_AGAIN] = a_rtt && fl.rtt_measured;
    branch_next[B_IN_RECOVERY] = new_ack && fl.in_recovery;
    branch_next[B_CW_PARTIAL] = a_cw_partial;
    gate_next[G_CW_GROW] = a_cw_slow || a_cw_avoid || a_dup_step;
    branch_next[B_CW_GROW] = a_cw_slow || a_cw_avoid || a_dup_step;
    gate_next[G_SLOW_SMALL] = a_cw_slow && acked_small;
    gate_next[G_CW_AVOID] = a_cw_avoid;
    gate_next[G_ACKED_SUM] = a_acked_sum;
    gate_next[G_TIMER_RTO] = a_timer_rto;
    branch_next[B_NO_DUP_WORK] = !a_fast && !a_dup_step;
    gate_next[G_DATA] = a_data;
    gate_next[G_EST] = a_est;
    branch_next[B_NOT_EST] = !a_est;
    gate_next[G_TX_NXT] = a_tx_nxt;
    gate_next[G_TX_MAX] = a_tx_max;
    gate_next[G_RTT_START] = a_rtt_start;
    gate_next[G_TX_TIMER] = a_tx_timer;
    branch_next[B_NOT_RELEASE] = !a_release;
    gate_next[G_GRANTED] = d_write && d_granted;
    gate_next[G_REFUSED] = d_write && !d_granted;
    gate_next[G_TIMER_DEC] = a_timer_dec;
    branch_next[B_EXPIRED] = timer_expired;
    gate_next[G_PERSIST_FIRE] = a_persist_fire;
    gate_next[G_BACKOFF_OR_FIRE] = a_backoff || a_rto_fire;
    branch_next[B_NOT_RTO_FIRE] = !a_rto_fire;
    gate_next[G_GO_BACK] = a_go_back;
    gate_next[G_NOT_DEFL] = !cwnd_over_acked;
    gate_next[G_ACKED_BIG] = !acked_small;
    gate_next[G_MSS_PRESENT] = segment_held.mss_present;
  end

  body_t body;

  always_ff @(posedge clk)
    body <= body_next;

  // closing decisions (persist timer, fin or reset, ack, aborts and the
  // reopened window) from the body decisions and the flight read by the
  // epilogue
  always_comb begin
    flags_t n1;
    logic live, synchronized, flight_zero, several_in_flight, waiting, abort, control_now;
    logic d_write, d_deliver, d_granted, d_window_closed, d_closed, d_remove, d_free;
    logic d_control, d_quiet, d_persist_start, open_now, need_open;
    control_kind_t d_control_kind;
    seq_select_t seq_select;

    n1 = body.n1;
    live = fl.state == TCP_ESTABLISHED || fl.state == TCP_CLOSE_WAIT;
    synchronized = live || fl.state == TCP_LAST_ACK;
    flight_zero = pair_zero[P_FLT] && !body.data_sent;
    several_in_flight = !pair_negative[P_FLT1] && !pair_zero[P_FLT1];
    d_write = body.write;
    abort = body.abort;
    if (body.ring_check) begin
      if ((live && !pair_zero[P_FLT]) || (fl.state == TCP_LAST_ACK && several_in_flight))
        abort = 1'b1;
      else
        d_write = 1'b0;
    end
    control_now = body.control_now;
    d_control_kind = body.control_kind;
    seq_select = body.seq;
    d_closed = body.closed && !n1.reset_wanted;
    d_remove = body.remove;
    d_free = body.free;
    d_deliver = body.deliver;
    d_granted = body.granted;
    d_window_closed = body.window_closed && !short_window;

    // a go-back resend can leave after the ack of everything and restart the
    // timer, so the timer is stopped whenever nothing is unacknowledged
    if (d_write && synchronized && n1.timer_kind == TIMER_RTO && pair_zero[P_FLT])
      n1.timer_kind = TIMER_OFF;

    waiting = n1.grant_closed || n1.tx_blocked;
    d_persist_start = 1'b0;
    if (d_write && (n1.state == TCP_ESTABLISHED || n1.state == TCP_CLOSE_WAIT) && !abort) begin
      if (waiting && flight_zero && n1.timer_kind != TIMER_PERSIST) begin
        n1.timer_kind = TIMER_PERSIST;
        d_persist_start = 1'b1;
      end else if (n1.timer_kind == TIMER_PERSIST && (!waiting || !flight_zero) && !body.data_sent) begin
        n1.timer_kind = TIMER_OFF;
      end
    end

    // fin or reset once everything sent is acknowledged
    if (d_write && !abort && !body.free_tcb && flight_zero && !control_now && !short_closing) begin
      if (n1.reset_wanted && n1.sent_since && synchronized) begin
        abort = 1'b1;
      end else if (n1.fin_wanted && !n1.fin_requested && n1.state == TCP_CLOSE_WAIT) begin
        n1.fin_requested = 1'b1;
        control_now = 1'b1;
        d_control_kind = CONTROL_FIN;
        seq_select = SEQ_MAX;
      end
    end

    if (body.ack_now && !control_now) begin
      control_now = 1'b1;
      d_control_kind = CONTROL_ACK;
      seq_select = SEQ_NXT;
      n1.delack = '0;
    end

    d_quiet = 1'b0;
    need_open = d_write && body.check_open && n1.grant_closed && !short_window;
    if (abort) begin
      n1.state = TCP_RESETTING;
      n1.timer_kind = TIMER_OFF;
      d_closed = !(kind == EV_TEARDOWN || n1.reset_wanted);
      d_remove = 1'b1;
      need_open = 1'b0;
      control_now = 1'b1;
      d_control_kind = CONTROL_RST;
      seq_select = SEQ_MAX;
      d_quiet = body.abort_quiet;
    end

    // a normal close after capsule_queue has released the tcb
    if (d_write && n1.state == TCP_ENDED && n1.released) begin
      n1.state = TCP_FREE;
      d_free = 1'b1;
    end

    if (body.free_tcb) begin
      n1.state = TCP_FREE;
      n1.timer_kind = TIMER_OFF;
      d_free = 1'b1;
      d_remove = 1'b1;
      need_open = 1'b0;
      control_now = 1'b1;
      d_control_kind = CONTROL_RST;
      seq_select = SEQ_MAX;
      d_quiet = 1'b1;
    end

    // a closed window reopens once the refused frame fits
    open_now = need_open && !pair_negative[P_OPEN] && (!pair_negative[P_OCWND] || pair_zero[P_OIDLE]);
    if (open_now) begin
      n1.grant_closed = 1'b0;
      if (!n1.tx_blocked && n1.timer_kind == TIMER_PERSIST)
        n1.timer_kind = TIMER_OFF;
    end

    d_control = control_now && d_write;
    control_kind_next = d_control_kind;
    outputs_next = {d_control, d_quiet, d_closed, d_remove, d_free, d_window_closed, open_now,
                    d_deliver, d_granted};
    fn_next = n1;
    close_gate_next = '0;
    close_branch_next = '0;
    close_gate_next[G_WRITE] = d_write;
    close_branch_next[B_EPI_MORE] = d_control && seq_select != SEQ_NXT || need_open || d_persist_start || d_remove || d_free;
    close_gate_next[G_SEQ_UNA] = seq_select == SEQ_UNA;
    close_gate_next[G_SEQ_PROBE] = seq_select == SEQ_PROBE;
    close_gate_next[G_SEQ_MAX] = seq_select == SEQ_MAX;
    close_gate_next[G_RESEND_LESS] = kind == EV_TIMER && fl.state == TCP_LAST_ACK;
    close_branch_next[B_NOT_OPEN_CHECK] = !need_open;
    close_branch_next[B_NOT_TAIL] = !(d_persist_start || d_remove || d_free);
    close_gate_next[G_PERSIST_START] = d_persist_start;
    close_gate_next[G_FREE] = d_free;
  end

  // decisions are registered. One made from a comparison latched by
  // instruction k steers instruction k + 2 at the earliest.
  logic [63:0] gate_held;
  logic [31:0] branch_held;
  logic o_control, o_quiet, o_closed, o_remove, o_free, o_window_closed, o_open, o_deliver;
  logic o_granted;
  control_kind_t o_control_kind;

  always_ff @(posedge clk) begin
    gate_held <= gate_next | close_gate_next;
    branch_held <= branch_next | close_branch_next;
    fn <= fn_next;
    outputs <= outputs_next;
    o_control_kind <= control_kind_next;
  end

  assign {o_control, o_quiet, o_closed, o_remove, o_free, o_window_closed, o_open, o_deliver,
          o_granted} = outputs;

  // the sign and zero of s and the state compares come in through select
  // bits decoded with the instruction register, so that neither passes the
  // wide selects
  logic [5:0] gate_direct;
  logic [6:0] branch_direct;
  logic gate_fast, branch_fast;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      gate_direct <= '0;
      branch_direct <= '0;
    end else begin
      gate_direct <= {fetched.c == G_NEG, fetched.c == G_POS, fetched.c == G_NOT_POS,
                      fetched.c == G_NOT_NEG, fetched.c == G_ZERO, fetched.c == G_SAT16};
      branch_direct <= {fetched.jc == B_NO_TX, fetched.jc == B_ST_RCVD, fetched.jc == B_NOT_SYNC,
                        fetched.jc == B_NOT_LIVE, fetched.jc == B_NOT_SPACE, fetched.jc == B_NOT_TIMER_LIVE,
                        fetched.jc == B_RTO_STALE};
    end
  end

  always_comb begin
    gate_fast = gate_direct[5] && s_negative || gate_direct[4] && !s_negative && !s_zero ||
                gate_direct[3] && (s_negative || s_zero) || gate_direct[2] && !s_negative ||
                gate_direct[1] && s_zero || gate_direct[0] && s[16];
    branch_fast = branch_direct[6] && (fl.state == TCP_FREE || fl.state == TCP_SYN_RECEIVED) ||
                  branch_direct[5] && fl.state == TCP_SYN_RECEIVED ||
                  branch_direct[4] && !(fl.state == TCP_ESTABLISHED || fl.state == TCP_CLOSE_WAIT ||
                                        fl.state == TCP_LAST_ACK) ||
                  branch_direct[3] && !(fl.state == TCP_ESTABLISHED || fl.state == TCP_CLOSE_WAIT) ||
                  branch_direct[2] && !(fl.state == TCP_SYN_RECEIVED || fl.state == TCP_ESTABLISHED ||
                                        fl.state == TCP_CLOSE_WAIT || fl.state == TCP_LAST_ACK) ||
                  branch_direct[1] && (fl.state == TCP_FREE || fl.state >= TCP_ENDED) ||
                  branch_direct[0] && fl.rto_stale;
  end

  assign enable = gate_held[u.c] || gate_fast;

  always_ff @(posedge clk)
    if (active && u.ld && enable) begin
      temps_x[u.temp] <= sum;
      temps_y[u.temp] <= sum;
    end

  // half of temporary 1, which holds the flight wherever a program halves it
  always_ff @(posedge clk)
    if (active && u.ld && enable && u.temp == 2'd1)
      half <= sum[31:1];

  always_ff @(posedge clk) begin
    r <= read_data;
    if (active)
      s <= sum;
    if (enable && latch_pick[L_CSEQ])
      control_seq <= s;
    if (latch_pick[L_FL])
      fl <= flags_t'(r);
    if (latch_pick[L_MSS])
      mss <= r[10:0];
    if (latch_pick[L_OFFHI])
      offset_high_zero <= s_high_zero;
    if (latch_pick[L_CLEN])
      control_length <= s_negative ? temp_x[10:0] : mss;
    if (latch_pick[L_CTX_UNA])
      context_out.snd_una <= r;
    if (latch_pick[L_CTX_NXT])
      context_out.snd_nxt <= r;
    if (latch_pick[L_CTX_MAX])
      context_out.snd_max <= r;
    if (latch_pick[L_CTX_RCV_NXT])
      context_out.rcv_nxt <= r;
    if (latch_pick[L_CTX_WND])
      context_out.window <= r[15:0];
    if (latch_pick[L_CTX_IP])
      context_out.remote_ip <= r;
    if (latch_pick[L_CTX_PORT_MAC])
      {context_out.remote_port, context_out.remote_mac[47:32]} <= r;
    if (latch_pick[L_CTX_MAC_LO])
      context_out.remote_mac[31:0] <= r;
    if (latch_pick[L_CTX_USABLE])
      context_out.usable <= (s_negative || !(fl.state == TCP_ESTABLISHED || fl.state == TCP_CLOSE_WAIT)) ?
                            '0 : window_t'(s);
    for (int p = 0; p < 31; p++)
      if (pair_pick[p]) begin
        pair_negative[p] <= s_negative;
        pair_zero[p] <= s_zero;
      end
    if (finish) begin
      context_out.conn <= conn;
      context_out.state <= fl.state;
      context_out.mss <= mss;
      context_out.wscale_ok <= fl.wscale_ok;
    end
  end

  // a blocked head is seen a cycle late, so an answer can pass a head in the
  // cycle after it got room, which only moves that answer forward
  always_ff @(posedge clk)
    head_blocked <= |oldest && !head_room;

  // conn comes from the free list for an opening syn
  always_ff @(posedge clk) begin
    if (pick) begin
      if (pick_onehot[SRC_SEGMENT] && !segment_held.lookup_hit)
        conn <= free_empty ? '0 : local_t'(free_head);
      else
        conn <= pick_conn;
      kind <= pick_kind;
      source_now <= pick_onehot;
      short_closing <= |(pick_onehot & ANSWERED) && (control_full || closed_full || remove_full);
      short_window <= |(pick_onehot & ANSWERED) && window_full;
      no_tcb <= pick_onehot[SRC_SEGMENT] && !segment_held.lookup_hit && free_empty;
    end else if (latch_pick[L_CONN] && !no_tcb) begin
      // the one word that latches conn is gated by G_HAVE_TCB, which is
      // applied here from no_tcb to keep the gate select off this path
      conn <= local_t'(r[INDEX_BITS-1:0]);
    end
  end

  // sequencer: the instruction after a taken jump still executes
  function automatic ins_t idle_word();
    ins_t i;
    i = '0;
    i.jc = B_FALSE;
    return i;
  endfunction

  localparam ins_t IDLE = idle_word();

  always_comb begin
    if (pick)
      pc_next = pick_entry;
    else if (active && !u.done && (branch_held[u.jc] || branch_fast))
      pc_next = u.target;
    else
      pc_next = pc + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || !active)
      u <= IDLE;
    else
      u <= fetched;
    pc <= pc_next;
    if (rst)
      active <= 1'b0;
    else if (pick)
      active <= 1'b1;
    else if (finish)
      active <= 1'b0;
  end

  assign finish = active && (done_always || done_tail && branch_held[B_NOT_TAIL]);

  // writes
  always_comb begin
    write_enable = active && u.wr && enable;
    write_address = {(u.wf == F_SLOT) ? free_tail : conn[INDEX_BITS-1:0], u.wf};
    case (u.wsrc)
      W_FLAGS: write_data = 32'(fn);
      W_CONN: write_data = 32'(conn);
      default: write_data = s;
    endcase
  end

  // event end: outputs and the source register
  logic control_push, closed_push, remove_push, window_push;
  control_request_t control_push_data;
  window_event_t window_push_data;

  // registered, because no event of a number pushes a verdict or a report
  // in the two cycles after its release
  always_ff @(posedge clk)
    event_life <= life_read[conn[INDEX_BITS-1:2]][conn[1:0]];

  assign source_clear = finish ? source_now : '0;
  assign free_push = finish && o_free;
  assign free_pop = finish && kind == EV_SEGMENT && !segment_held.lookup_hit && !no_tcb;
  assign control_push = finish && o_control;
  assign closed_push = finish && o_closed;
  assign remove_push = finish && o_remove;
  assign window_push = finish && (o_window_closed || o_open);

  always_comb begin
    control_push_data.conn = conn;
    control_push_data.kind = o_control_kind;
    control_push_data.seq = control_seq;
    control_push_data.length = (o_control_kind == CONTROL_RETRANSMIT) ? 32'(control_length) : '0;
    control_push_data.quiet = o_quiet;
    window_push_data.conn = conn;
    window_push_data.open = o_open;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_valid <= 1'b0;
      answer_valid <= 1'b0;
      context_valid <= 1'b0;
    end else begin
      verdict_valid <= finish && kind == EV_SEGMENT;
      answer_valid <= finish && kind == EV_GRANT;
      context_valid <= finish && kind == EV_QUERY;
    end
    if (finish) begin
      verdict.conn <= conn;
      verdict.deliver <= o_deliver;
      verdict.life <= event_life;
      answer.conn <= conn;
      answer.granted <= o_granted;
    end
  end

  // a retransmission is at most one mss long, so the fifo keeps 11 bits of
  // the length
  typedef struct packed {
    local_t conn;
    control_kind_t kind;
    logic [31:0] seq;
    logic [10:0] length;
    logic quiet;
  } control_entry_t;

  control_entry_t control_push_entry, control_pop_entry;

  assign control_push_entry = '{conn: control_push_data.conn, kind: control_push_data.kind,
                                seq: control_push_data.seq, length: control_push_data.length[10:0],
                                quiet: control_push_data.quiet};
  assign control = '{conn: control_pop_entry.conn, kind: control_pop_entry.kind,
                     seq: control_pop_entry.seq, length: 32'(control_pop_entry.length),
                     quiet: control_pop_entry.quiet};

  conn_state_fifo #(.WIDTH($bits(control_entry_t)), .DEPTH(8)) control_fifo (
    .clk, .rst,
    .push(control_push), .push_data(control_push_entry),
    .pop_valid(control_valid), .pop_data(control_pop_entry), .pop_ready(control_ready),
    .full(control_full)
  );

  conn_state_fifo #(.WIDTH($bits(window_event_t)), .DEPTH(8)) window_fifo (
    .clk, .rst,
    .push(window_push), .push_data(window_push_data),
    .pop_valid(window_valid), .pop_data(window), .pop_ready(window_ready),
    .full(window_full)
  );

  conn_state_fifo #(.WIDTH($bits(local_t) + 1), .DEPTH(8)) closed_fifo (
    .clk, .rst,
    .push(closed_push), .push_data({event_life, conn}),
    .pop_valid(closed_valid), .pop_data({closed_life, closed_conn}), .pop_ready(closed_ready),
    .full(closed_full)
  );

  lookup_remove_t remove_push_data;
  assign remove_push_data = '{conn: conn, remote_ip: context_out.remote_ip,
                              remote_port: context_out.remote_port};

  conn_state_fifo #(.WIDTH($bits(lookup_remove_t)), .DEPTH(8)) remove_fifo (
    .clk, .rst,
    .push(remove_push), .push_data(remove_push_data),
    .pop_valid(remove_valid), .pop_data(remove), .pop_ready(remove_ready),
    .full(remove_full)
  );

endmodule

module conn_state_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic pop_valid,
  output logic [WIDTH-1:0] pop_data,
  input  logic pop_ready,
  output logic full
);

  localparam int BITS = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [BITS:0] head, tail;
  logic pop;

  assign pop = pop_valid && pop_ready;
  assign pop_data = entries[head[BITS-1:0]];

  // full is a register because it steers the pick, and valid one because it
  // leaves the unit
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      full <= 1'b0;
      pop_valid <= 1'b0;
    end else begin
      if (push)
        tail <= tail + 1'b1;
      if (pop)
        head <= head + 1'b1;
      if (push && !pop) begin
        full <= tail + 1'b1 == {~head[BITS], head[BITS-1:0]};
        pop_valid <= 1'b1;
      end else if (pop && !push) begin
        full <= 1'b0;
        pop_valid <= head + 1'b1 != tail;
      end
    end
    if (push)
      entries[tail[BITS-1:0]] <= push_data;
  end

endmodule
