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

  output logic busy
);

  localparam int N = CONNECTIONS_PER_PORT;
  localparam int INDEX_BITS = $clog2(N);
  localparam int ADDRESS_BITS = INDEX_BITS + 2;
  localparam window_t RING_BYTES = (N > 32) ? window_t'(1 << 18) : window_t'(1 << 20);
  localparam int ROW_BITS = 288;
  localparam int WORD_BITS = ROW_BITS / 2;

  if ($bits(tcb_row0_t) != ROW_BITS || $bits(tcb_row1_t) != ROW_BITS) begin : row_size_check
    $error("tcb rows must be %0d bits", ROW_BITS);
  end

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

  // operands of every event kind, placed so that the kinds share one set of
  // subtractors and comparators (a sent segment's sequence number sits where
  // a received segment's ACK field does, its ACK field where the sequence
  // number does)
  typedef struct packed {
    logic lookup_hit;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [15:0] window;
    logic fin, syn, rst, ack_flag;
    logic [15:0] length;
    logic mss_present;
    logic [15:0] mss;
    logic wscale_present;
    logic [3:0] wscale;
    logic [47:0] remote_mac;
    logic [31:0] remote_ip;
    logic [15:0] remote_port;
    logic blocked;
    logic release_frame;
    logic [11:0] frame;
  } operands_t;

  typedef struct packed {
    event_kind_t kind;
    local_t conn;
    logic no_tcb;
    operands_t operands;
  } pipe_event_t;

  localparam int SOURCES = 8;
  localparam int SRC_SEGMENT = 0;
  localparam int SRC_TX = 1;
  localparam int SRC_QUERY = 2;
  localparam int SRC_GRANT = 3;
  localparam int SRC_CANCEL = 4;
  localparam int SRC_SPACE = 5;
  localparam int SRC_REQUEST = 6;
  localparam int SRC_SCAN = 7;

  function automatic logic seq_before(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  function automatic window_t window_min(input window_t a, input window_t b);
    return (a < b) ? a : b;
  endfunction

  function automatic window_t window_max(input window_t a, input window_t b);
    return (a > b) ? a : b;
  endfunction

  // tick and counters
  logic [19:0] tick_count;
  logic [15:0] now;
  logic tick;
  logic [31:0] iss_counter;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= '0;
      now <= '0;
      tick <= 1'b0;
      iss_counter <= '0;
    end else begin
      iss_counter <= iss_counter + 32'd1;
      tick <= 1'b0;
      if (tick_count + 20'd1 >= config_in.tick_cycles) begin
        tick_count <= '0;
        now <= now + 16'd1;
        tick <= 1'b1;
      end else begin
        tick_count <= tick_count + 20'd1;
      end
    end
  end

  // block ram, four words per tcb: row 0 upper and lower half, row 1 upper
  // and lower half
  logic [WORD_BITS-1:0] ram [2**ADDRESS_BITS];
  logic [ADDRESS_BITS-1:0] read_address, write_address;
  logic [WORD_BITS-1:0] read_data, write_data;
  logic write_enable;

  always_ff @(posedge clk) begin
    if (write_enable)
      ram[write_address] <= write_data;
    read_data <= ram[read_address];
  end

  // input registers
  logic [SOURCES-1:0] source_valid;
  pipe_event_t source_event [SOURCES];
  logic [SOURCES-1:0] older [SOURCES];
  logic [SOURCES-1:0] source_load;
  pipe_event_t source_next [SOURCES];

  logic init_done;
  logic [1:0] phase;

  logic a_valid, b_valid, c_valid;
  pipe_event_t a_event, b_event;
  tcb_row0_t a_row0, b_row0;
  logic [WORD_BITS-1:0] a_word2;
  tcb_row1_t b_row1;
  logic pipe_empty;

  assign pipe_empty = !a_valid && !b_valid && !c_valid && !(|source_valid);
  assign busy = !init_done;

  assign segment_ready = init_done && !source_valid[SRC_SEGMENT];
  assign tx_ready = init_done && !source_valid[SRC_TX];
  assign query_ready = init_done && !source_valid[SRC_QUERY];
  assign grant_ready = init_done && !source_valid[SRC_GRANT];
  assign cancel_ready = init_done && !source_valid[SRC_CANCEL];
  assign space_ready = init_done && !source_valid[SRC_SPACE];
  assign teardown_ready = init_done && !source_valid[SRC_REQUEST];
  assign drained_ready = init_done && !source_valid[SRC_REQUEST] && !teardown_valid;
  assign reuse_ready = init_done && !source_valid[SRC_REQUEST] && !teardown_valid && !drained_valid;

  function automatic pipe_event_t make_event(input event_kind_t kind, input local_t conn,
                                             input operands_t operands);
    pipe_event_t e;
    e.kind = kind;
    e.conn = conn;
    e.no_tcb = 1'b0;
    e.operands = operands;
    return e;
  endfunction

  function automatic operands_t segment_operands(input segment_event_t s);
    operands_t o;
    o = '0;
    o.lookup_hit = s.lookup_hit;
    o.seq = s.seq;
    o.ack = s.ack;
    o.window = s.window;
    o.fin = s.fin;
    o.syn = s.syn;
    o.rst = s.rst;
    o.ack_flag = s.ack_flag;
    o.length = s.payload_length;
    o.mss_present = s.mss_present;
    o.mss = s.mss;
    o.wscale_present = s.wscale_present;
    o.wscale = s.wscale;
    o.remote_mac = s.remote_mac;
    o.remote_ip = s.remote_ip;
    o.remote_port = s.remote_port;
    return o;
  endfunction

  function automatic operands_t tx_operands(input tx_event_t t);
    operands_t o;
    o = '0;
    o.seq = t.ack;
    o.ack = t.seq;
    o.length = t.length;
    o.fin = t.fin;
    o.blocked = t.kind == TX_BLOCKED;
    o.release_frame = t.release_frame;
    o.frame = t.release_length;
    return o;
  endfunction

  function automatic operands_t frame_operands(input logic [11:0] length);
    operands_t o;
    o = '0;
    o.frame = length;
    return o;
  endfunction

  function automatic operands_t teardown_operands(input logic reset);
    operands_t o;
    o = '0;
    o.rst = reset;
    return o;
  endfunction

  function automatic operands_t space_operands(input logic [15:0] bytes);
    operands_t o;
    o = '0;
    o.length = bytes;
    return o;
  endfunction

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

  always_comb begin
    source_load = '0;
    for (int s = 0; s < SOURCES; s++)
      source_next[s] = '0;

    source_load[SRC_SEGMENT] = segment_valid && segment_ready;
    source_next[SRC_SEGMENT] = make_event(EV_SEGMENT, segment.conn, segment_operands(segment));
    source_load[SRC_TX] = tx_valid && tx_ready;
    source_next[SRC_TX] = make_event(EV_TX, tx.conn, tx_operands(tx));
    source_load[SRC_QUERY] = query_valid && query_ready;
    source_next[SRC_QUERY] = make_event(EV_QUERY, query_conn, '0);
    source_load[SRC_GRANT] = grant_valid && grant_ready;
    source_next[SRC_GRANT] = make_event(EV_GRANT, grant.conn, frame_operands(grant.length));
    source_load[SRC_CANCEL] = cancel_valid && cancel_ready;
    source_next[SRC_CANCEL] = make_event(EV_CANCEL, cancel.conn, frame_operands(cancel.length));
    source_load[SRC_SPACE] = space_valid && space_ready;
    source_next[SRC_SPACE] = make_event(EV_SPACE, space.conn, space_operands(space.bytes));
    if (teardown_valid && teardown_ready) begin
      source_load[SRC_REQUEST] = 1'b1;
      source_next[SRC_REQUEST] = make_event(EV_TEARDOWN, teardown_conn, teardown_operands(teardown_reset));
    end else if (drained_valid && drained_ready) begin
      source_load[SRC_REQUEST] = 1'b1;
      source_next[SRC_REQUEST] = make_event(EV_DRAINED, drained_conn, '0);
    end else if (reuse_valid && reuse_ready) begin
      source_load[SRC_REQUEST] = 1'b1;
      source_next[SRC_REQUEST] = make_event(EV_REUSE, reuse_conn, '0);
    end
    if (walk_active && !source_valid[SRC_SCAN]) begin
      source_load[SRC_SCAN] = 1'b1;
      case (walk_kind)
        WALK_INIT: source_next[SRC_SCAN] = make_event(EV_INIT, walk_index, '0);
        WALK_PHY: source_next[SRC_SCAN] = make_event(EV_SWEEP_PHY, walk_index, '0);
        WALK_RING: source_next[SRC_SCAN] = make_event(EV_SWEEP_RING, walk_index, '0);
        default: source_next[SRC_SCAN] = make_event(EV_TIMER, walk_index, '0);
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
      link_down_seen <= link_down;
      if (link_down && !link_down_seen)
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

      // ready opens only once the init sweep has left the pipeline; a sweep
      // queued behind it (ports disabled or a receive clock missing at reset)
      // must not hold the ready off
      if (init_walked && pipe_empty)
        init_done <= 1'b1;
    end
  end

  // age-ordered arbiter: the oldest waiting event issues, same-cycle
  // arrivals are ordered by source number
  logic [SOURCES-1:0] head_onehot;
  logic head_any;
  pipe_event_t head_event;

  // operands that only one source carries are taken from its register as
  // they are, whichever source is at the head
  function automatic logic [31:0] gated(input logic select, input logic [31:0] value);
    return select ? value : 32'd0;
  endfunction

  always_comb begin
    operands_t segment_in, tx_in, grant_in, cancel_in, space_in;

    head_onehot = '0;
    for (int s = 0; s < SOURCES; s++)
      head_onehot[s] = source_valid[s] && !(|(older[s] & source_valid));
    head_any = |head_onehot;

    head_event.kind = EV_SEGMENT;
    head_event.conn = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (head_onehot[s]) begin
        head_event.kind = event_kind_t'(head_event.kind | source_event[s].kind);
        head_event.conn = head_event.conn | source_event[s].conn;
      end
    end
    head_event.no_tcb = 1'b0;

    segment_in = source_event[SRC_SEGMENT].operands;
    tx_in = source_event[SRC_TX].operands;
    grant_in = source_event[SRC_GRANT].operands;
    cancel_in = source_event[SRC_CANCEL].operands;
    space_in = source_event[SRC_SPACE].operands;
    head_event.operands = segment_in;
    head_event.operands.blocked = tx_in.blocked;
    head_event.operands.release_frame = tx_in.release_frame;
    head_event.operands.seq = gated(head_onehot[SRC_SEGMENT], segment_in.seq) |
                              gated(head_onehot[SRC_TX], tx_in.seq);
    head_event.operands.ack = gated(head_onehot[SRC_SEGMENT], segment_in.ack) |
                              gated(head_onehot[SRC_TX], tx_in.ack);
    head_event.operands.length = 16'(gated(head_onehot[SRC_SEGMENT], 32'(segment_in.length)) |
                                     gated(head_onehot[SRC_TX], 32'(tx_in.length)) |
                                     gated(head_onehot[SRC_SPACE], 32'(space_in.length)));
    head_event.operands.fin = head_onehot[SRC_SEGMENT] && segment_in.fin ||
                              head_onehot[SRC_TX] && tx_in.fin;
    head_event.operands.rst = head_onehot[SRC_REQUEST] ? source_event[SRC_REQUEST].operands.rst : segment_in.rst;
    head_event.operands.frame = 12'(gated(head_onehot[SRC_TX], 32'(tx_in.frame)) |
                                    gated(head_onehot[SRC_GRANT], 32'(grant_in.frame)) |
                                    gated(head_onehot[SRC_CANCEL], 32'(cancel_in.frame)));
  end

  // free list of tcbs
  local_t free_list [N];
  logic [INDEX_BITS:0] free_count;
  logic [INDEX_BITS-1:0] free_head, free_tail;
  logic free_push;
  local_t free_push_conn;
  local_t free_top;

  assign free_top = free_list[free_head];

  // output fifos must hold what every event in flight can push
  logic [3:0] control_count, window_count, closed_count, remove_count;
  logic outputs_have_room;

  assign outputs_have_room = control_count <= 4'd4 && window_count <= 4'd4 &&
                             closed_count <= 4'd4 && remove_count <= 4'd4;

  // pick in the last cycle of a beat, issue in the first cycle of the next.
  // stages a and b keep their events across that edge, so the interlock
  // compares hold for the issue, and the free list only moves in other cycles.
  logic pick, picked, issue;
  pipe_event_t head_issue, picked_event;
  logic issue_alloc, picked_alloc;
  logic [SOURCES-1:0] picked_onehot, source_clear;

  always_comb begin
    head_issue = head_event;
    issue_alloc = 1'b0;
    if (head_event.kind == EV_SEGMENT && !head_event.operands.lookup_hit) begin
      if (free_count != '0) begin
        head_issue.conn = free_top;
        issue_alloc = 1'b1;
      end else begin
        head_issue.conn = '0;
        head_issue.no_tcb = 1'b1;
      end
    end
  end

  // every source is compared with stages a and b, so the compares run
  // beside the arbiter instead of after it
  always_comb begin
    pipe_event_t issue_event;

    for (int s = 0; s < SOURCES; s++) begin
      issue_event = source_event[s];
      if (s == SRC_SEGMENT && !issue_event.operands.lookup_hit)
        issue_event.conn = (|free_count) ? free_top : '0;
      source_clear[s] = !(a_valid && a_event.conn == issue_event.conn) &&
                        !(b_valid && b_event.conn == issue_event.conn);
    end
  end

  assign pick = phase == 2'd3 && head_any && outputs_have_room && |(head_onehot & source_clear);

  assign issue = phase == 2'd0 && picked;

  always_ff @(posedge clk) begin
    if (rst)
      picked <= 1'b0;
    else
      picked <= pick;
    if (phase == 2'd3) begin
      picked_event <= head_issue;
      picked_alloc <= issue_alloc;
      picked_onehot <= head_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      source_valid <= '0;
      for (int s = 0; s < SOURCES; s++)
        older[s] <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if (issue && picked_onehot[s]) begin
          source_valid[s] <= 1'b0;
          older[s] <= '0;
        end
        if (source_load[s]) begin
          source_valid[s] <= 1'b1;
          older[s] <= '0;
          for (int t = 0; t < SOURCES; t++) begin
            if (source_valid[t] && !(issue && picked_onehot[t]))
              older[s][t] <= 1'b1;
            else if (source_load[t] && t < s)
              older[s][t] <= 1'b1;
          end
        end else begin
          for (int t = 0; t < SOURCES; t++)
            if (issue && picked_onehot[t])
              older[s][t] <= 1'b0;
        end
      end
    end
    for (int s = 0; s < SOURCES; s++)
      if (source_load[s])
        source_event[s] <= source_next[s];
  end

  // stage a: the four words arrive in the cycles after issue, the last one
  // goes straight to stage b
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd0) begin
        a_valid <= issue;
        b_valid <= a_valid;
      end
    end
    case (phase)
      2'd0: begin
        if (issue)
          a_event <= picked_event;
        b_event <= a_event;
        b_row0 <= a_row0;
        b_row1 <= tcb_row1_t'({a_word2, read_data});
      end
      2'd1: a_row0[ROW_BITS-1:WORD_BITS] <= read_data;
      2'd2: a_row0[WORD_BITS-1:0] <= read_data;
      default: a_word2 <= read_data;
    endcase
  end

  always_comb begin
    if (phase == 2'd0)
      read_address = {picked_event.conn[INDEX_BITS-1:0], 2'd0};
    else
      read_address = {a_event.conn[INDEX_BITS-1:0], phase};
  end

  // operand views of the event in stage b
  segment_event_t b_segment;
  tx_event_t b_tx;
  grant_request_t b_grant;
  receive_space_t b_space;
  operands_t b_operands;

  assign b_operands = b_event.operands;

  always_comb begin
    b_segment = '0;
    b_segment.conn = b_event.conn;
    b_segment.lookup_hit = b_operands.lookup_hit;
    b_segment.seq = b_operands.seq;
    b_segment.ack = b_operands.ack;
    b_segment.window = b_operands.window;
    b_segment.fin = b_operands.fin;
    b_segment.syn = b_operands.syn;
    b_segment.rst = b_operands.rst;
    b_segment.ack_flag = b_operands.ack_flag;
    b_segment.payload_length = b_operands.length;
    b_segment.mss_present = b_operands.mss_present;
    b_segment.mss = b_operands.mss;
    b_segment.wscale_present = b_operands.wscale_present;
    b_segment.wscale = b_operands.wscale;
    b_segment.remote_mac = b_operands.remote_mac;
    b_segment.remote_ip = b_operands.remote_ip;
    b_segment.remote_port = b_operands.remote_port;

    b_tx = '0;
    b_tx.conn = b_event.conn;
    b_tx.kind = b_operands.blocked ? TX_BLOCKED : TX_SENT;
    b_tx.seq = b_operands.ack;
    b_tx.length = b_operands.length;
    b_tx.fin = b_operands.fin;
    b_tx.ack = b_operands.seq;
    b_tx.release_frame = b_operands.release_frame;
    b_tx.release_length = b_operands.frame;

    b_grant.conn = b_event.conn;
    b_grant.length = b_operands.frame;
    b_space.conn = b_event.conn;
    b_space.bytes = b_operands.length;
  end

  // stage b, first cycle: differences and comparisons
  typedef struct packed {
    logic in_order;
    logic in_window;
    logic fits;
    logic syn_repeat;
    logic ack_old;
    logic ack_same;
    logic ack_future;
    logic ack_beyond_nxt;
    logic ack_is_max;
    logic ack_full;
    logic ack_over;
    logic ack_syn;
    window_t acked;
    window_t flight;
    window_t flight_after;
    window_t flight_nxt;
    window_t flight_less;
    logic [29:0] scaled_window;
    logic rtt_done;
    logic [15:0] sample;
    logic [18:0] delta;
    logic [17:0] rttvar_base;
    logic [16:0] rto_calc;
    window_t send_limit;
    window_t acked_sum;
    logic [13:0] grant_need;
    logic tx_new;
    logic tx_moves_nxt;
    logic tx_moves_max;
    logic [31:0] tx_end;
    logic tx_ack_current;
    window_t cwnd_grow;
    window_t three_mss;
    logic [12:0] frame_cost;
    logic [10:0] syn_mss;
    logic [3:0] syn_shift;
    logic [31:0] iss;
    logic [31:0] iss_next;
    logic [31:0] syn_rcv_nxt;
    logic [31:0] rcv_nxt_after;
    logic [15:0] rcv_wnd_after;
    logic [15:0] rcv_wnd_returned;
    logic [31:0] una_less;
    logic timer_running;
    logic [15:0] timer_less;
    logic has_length;
  } precompute_t;

  precompute_t pre, pre_next;

  always_comb begin
    logic [31:0] seq_offset, ack_una, ack_max, ack_nxt, ack_rec, rtt_left, tx_offset, tx_over;
    logic [15:0] window_floor;
    logic [29:0] scaled;
    logic [3:0] shift;
    logic [18:0] srtt;
    logic [16:0] space_sum;

    seq_offset = b_segment.seq - b_row0.rcv_nxt;
    window_floor = (b_row0.rcv_wnd == 16'd0) ? 16'd1 : b_row0.rcv_wnd;
    pre_next.in_order = seq_offset == 32'd0;
    pre_next.in_window = seq_offset[31:16] == 16'd0 && seq_offset[15:0] < window_floor;
    pre_next.fits = b_segment.payload_length <= b_row0.rcv_wnd;
    pre_next.syn_repeat = seq_offset == 32'hFFFF_FFFF;

    ack_una = b_segment.ack - b_row0.snd_una;
    ack_max = b_segment.ack - b_row0.snd_max;
    ack_nxt = b_segment.ack - b_row0.snd_nxt;
    ack_rec = b_segment.ack - b_row0.recover;
    pre_next.ack_old = ack_una[31];
    pre_next.ack_same = ack_una == 32'd0;
    pre_next.ack_future = !ack_max[31] && ack_max != 32'd0;
    pre_next.ack_beyond_nxt = !ack_nxt[31] && ack_nxt != 32'd0;
    pre_next.ack_is_max = ack_max == 32'd0;
    pre_next.ack_full = !ack_rec[31];
    pre_next.ack_over = !ack_rec[31] && ack_rec != 32'd0;
    pre_next.ack_syn = ack_una == 32'd1;
    pre_next.acked = ack_una[WINDOW_BITS-1:0];
    pre_next.flight = window_t'(b_row0.snd_max - b_row0.snd_una);
    pre_next.flight_after = window_t'(b_row0.snd_max - b_segment.ack);
    pre_next.flight_nxt = window_t'(b_row0.snd_nxt - b_row0.snd_una);
    pre_next.flight_less = window_t'(b_row0.snd_max + ~b_row0.snd_una);

    shift = b_segment.syn ? 4'd0 : b_row0.snd_shift;
    scaled = 30'(b_segment.window) << shift;
    pre_next.scaled_window = scaled;

    rtt_left = b_segment.ack - b_row1.rtt_seq;
    pre_next.rtt_done = b_row1.rtt_active && !rtt_left[31];
    pre_next.sample = now - b_row1.rtt_start;
    srtt = {3'b000, b_row1.srtt8[18:3]};
    pre_next.delta = 19'(now - b_row1.rtt_start) - srtt;
    pre_next.rttvar_base = b_row1.rttvar4 - {2'b00, b_row1.rttvar4[17:2]};
    pre_next.rto_calc = 17'(b_row1.srtt8[18:3]) +
                        ((b_row1.rttvar4 == 18'd0) ? 17'd1 :
                         (b_row1.rttvar4 > 18'h0FFFF) ? 17'h0FFFF : 17'(b_row1.rttvar4));

    pre_next.send_limit = window_min(b_row0.cwnd, b_row0.snd_wnd);
    pre_next.acked_sum = b_row0.acked_count + ack_una[WINDOW_BITS-1:0];
    pre_next.grant_need = 14'(b_row1.reserved) + 14'(b_grant.length) + 14'(PDU_OVERHEAD);
    pre_next.cwnd_grow = (ack_una[WINDOW_BITS-1:0] < window_t'(b_row0.mss)) ?
                         ack_una[WINDOW_BITS-1:0] : window_t'(b_row0.mss);
    pre_next.three_mss = (window_t'(b_row0.mss) << 1) + window_t'(b_row0.mss);
    pre_next.frame_cost = 13'(b_tx.release_length) + 13'(PDU_OVERHEAD);

    // the sent segment's sequence number is the received segment's ack operand
    tx_offset = b_tx.seq - b_row0.snd_nxt;
    pre_next.tx_end = b_tx.seq + 32'(b_tx.length) + 32'(b_tx.fin);
    tx_over = pre_next.tx_end - b_row0.snd_max;
    pre_next.tx_new = ack_max == 32'd0;
    pre_next.tx_moves_nxt = (tx_offset[31] || tx_offset == 32'd0) &&
                            seq_before(b_row0.snd_nxt, pre_next.tx_end);
    pre_next.tx_moves_max = !tx_over[31] && tx_over != 32'd0;
    pre_next.tx_ack_current = seq_offset == 32'd0;

    // opening syn
    pre_next.syn_mss = !b_segment.mss_present ? MSS_DEFAULT :
                       (b_segment.mss > 16'(MSS_LOCAL)) ? MSS_LOCAL :
                       (b_segment.mss < 16'(MSS_DEFAULT)) ? MSS_DEFAULT : b_segment.mss[10:0];
    pre_next.syn_shift = !b_segment.wscale_present ? 4'd0 :
                         (b_segment.wscale > 4'd14) ? 4'd14 : b_segment.wscale;
    // an even iss gives the next sequence number without an adder
    pre_next.iss = {iss_counter[31:1], 1'b0};
    pre_next.iss_next = {iss_counter[31:1], 1'b1};
    pre_next.syn_rcv_nxt = b_segment.seq + 32'd1;

    // receive sequence and window
    pre_next.rcv_nxt_after = b_row0.rcv_nxt + 32'(b_segment.payload_length) + 32'(b_segment.fin);
    pre_next.rcv_wnd_after = b_row0.rcv_wnd - b_segment.payload_length;
    space_sum = 17'(b_row0.rcv_wnd) + 17'(b_space.bytes);
    pre_next.rcv_wnd_returned = space_sum[16] ? 16'hFFFF : space_sum[15:0];

    // timers
    pre_next.una_less = b_row0.snd_una - 32'd1;
    pre_next.timer_running = b_row1.timer > 16'd1;
    pre_next.timer_less = b_row1.timer - 16'd1;

    // payload, sent length and returned space are one operand
    pre_next.has_length = b_segment.payload_length != 16'd0;
  end

  always_ff @(posedge clk)
    if (phase == 2'd1)
      pre <= pre_next;

  // stage b, second cycle: window and timer arithmetic
  typedef struct packed {
    window_t seg_window;
    window_t recovered;
    window_t deflated;
    window_t cwnd_step;
    logic avoidance_step;
    window_t acked_rest;
    window_t halved;
    window_t inflated;
    window_t resend_length;
    window_t usable;
    logic grant_fits;
    logic [15:0] rto_clamped;
    logic [15:0] rto_doubled;
    logic [15:0] persist_doubled;
    logic [12:0] released;
    logic [18:0] srtt_after;
    logic [17:0] rttvar_after;
    window_t syn_cwnd;
    logic one_in_flight;
    logic several_in_flight;
    logic slow_start;
    logic retries_spent;
    logic syn_retries_spent;
    logic flight_zero;
    logic new_ack;
    logic duplicate_ack;
    logic segment_ack;
    logic timer_expired;
  } arith_t;

  arith_t arith, arith_next;

  always_comb begin
    window_t mss_window, two_mss, deflated, resend;
    logic [WINDOW_BITS:0] grant_total;
    logic [17:0] delta_size;

    mss_window = window_t'(b_row0.mss);
    two_mss = mss_window << 1;

    arith_next.seg_window = (pre.scaled_window > 30'(RING_BYTES)) ? RING_BYTES : window_t'(pre.scaled_window);
    arith_next.recovered = window_max(pre.flight_after, mss_window) + mss_window;
    deflated = (b_row0.cwnd > pre.acked) ? b_row0.cwnd - pre.acked : '0;
    arith_next.deflated = (pre.acked >= mss_window) ? deflated + mss_window : deflated;
    arith_next.cwnd_step = window_min(b_row0.cwnd + mss_window, RING_BYTES);
    arith_next.avoidance_step = pre.acked_sum >= b_row0.cwnd;
    arith_next.acked_rest = pre.acked_sum - b_row0.cwnd;
    arith_next.halved = window_max(pre.flight >> 1, two_mss);
    arith_next.inflated = window_max(pre.flight >> 1, two_mss) + pre.three_mss;

    // one length for every retransmission, the event picks the operand
    if (b_event.kind == EV_TIMER)
      resend = (b_row0.state == TCP_LAST_ACK) ? pre.flight_less : pre.flight;
    else if (pre.ack_same)
      resend = pre.flight;
    else
      resend = pre.flight_after;
    arith_next.resend_length = window_min(resend, mss_window);

    arith_next.usable = (pre.send_limit > pre.flight_nxt) ? pre.send_limit - pre.flight_nxt : '0;
    grant_total = (WINDOW_BITS + 1)'(pre.flight) + (WINDOW_BITS + 1)'(pre.grant_need);
    arith_next.grant_fits = grant_total <= (WINDOW_BITS + 1)'(b_row0.snd_wnd);

    arith_next.rto_clamped = (pre.rto_calc < 17'(config_in.rto_min)) ? config_in.rto_min :
                             (pre.rto_calc > 17'(config_in.rto_max)) ? config_in.rto_max :
                             pre.rto_calc[15:0];
    arith_next.rto_doubled = (b_row1.rto > (config_in.rto_max >> 1)) ? config_in.rto_max :
                             (b_row1.rto << 1);
    arith_next.persist_doubled = (b_row1.persist_interval > (config_in.rto_max >> 1)) ?
                                 config_in.rto_max : (b_row1.persist_interval << 1);

    // a sent frame and a cancelled grant give back the same reservation
    arith_next.released = (b_row1.reserved > pre.frame_cost) ? b_row1.reserved - pre.frame_cost : '0;

    delta_size = pre.delta[18] ? 18'(-pre.delta) : 18'(pre.delta);
    arith_next.srtt_after = b_row1.srtt8 + pre.delta;
    arith_next.rttvar_after = pre.rttvar_base + delta_size;

    arith_next.syn_cwnd = (pre.syn_mss > 11'd1095) ? (window_t'(pre.syn_mss) << 1) + window_t'(pre.syn_mss) :
                          window_t'(pre.syn_mss) << 2;
    arith_next.one_in_flight = pre.flight == window_t'(1);
    arith_next.several_in_flight = pre.flight > window_t'(1);
    arith_next.slow_start = b_row0.cwnd < b_row0.ssthresh;
    arith_next.retries_spent = b_row1.retries >= config_in.retries;
    arith_next.syn_retries_spent = b_row1.retries >= config_in.syn_retries;

    // ack classes of a segment that passed the sequence checks
    arith_next.flight_zero = pre.flight == '0;
    arith_next.new_ack = !pre.ack_old && !pre.ack_same;
    arith_next.duplicate_ack = !pre.ack_old && pre.ack_same && !pre.has_length && !b_segment.fin &&
                               pre.flight != '0 && arith_next.seg_window == b_row0.snd_wnd;
    arith_next.segment_ack = b_event.kind == EV_SEGMENT && b_segment.lookup_hit &&
                             (b_row0.state == TCP_ESTABLISHED || b_row0.state == TCP_CLOSE_WAIT ||
                              b_row0.state == TCP_LAST_ACK) &&
                             !b_segment.rst && !b_segment.syn && b_segment.ack_flag &&
                             (pre.in_order || pre.in_window) && !pre.ack_future;

    // timer visit that finds the one timer run out
    arith_next.timer_expired = b_event.kind == EV_TIMER && b_row0.state != TCP_FREE &&
                               b_row0.state != TCP_ENDED && b_row1.timer_kind != TIMER_OFF &&
                               !pre.timer_running;
  end

  always_ff @(posedge clk)
    if (phase == 2'd2)
      arith <= arith_next;

  // stage b, third cycle: the update
  typedef struct packed {
    tcb_row0_t row0;
    tcb_row1_t row1;
    logic write;
    logic control;
    control_kind_t kind;
    logic [31:0] seq;
    window_t length;
    logic deliver;
    logic granted;
    logic window;
    logic closed;
    logic remove;
    logic free;
    logic check_open;
    logic ack_now;
    logic abort_now;
    logic abort_quiet;
    logic free_tcb;
    logic flight_zero;
    logic data_sent;
    logic was_synchronized;
  } update_t;

  update_t update, update_next;

  always_comb begin
    tcb_row0_t r0, n0;
    tcb_row1_t r1, n1;
    segment_event_t seg;
    logic live, synchronized, ack_usable, accept_data, ack_now, flight_zero;
    logic data_sent, abort, abort_quiet, free_tcb;
    logic n_write, n_control, n_window, n_closed, n_remove, n_free, n_check_open, deliver;
    control_kind_t kind;
    logic [31:0] seq;
    window_t length, mss_window;

    r0 = b_row0;
    r1 = b_row1;
    seg = b_segment;
    ack_usable = 1'b0;
    accept_data = 1'b0;
    n0 = r0;
    n1 = r1;
    n_write = !b_event.no_tcb;
    n_control = 1'b0;
    kind = CONTROL_ACK;
    seq = r0.snd_una;
    length = arith.resend_length;
    deliver = 1'b0;
    n_window = 1'b0;
    n_closed = 1'b0;
    n_remove = 1'b0;
    n_free = 1'b0;
    n_check_open = 1'b0;

    live = r0.state == TCP_ESTABLISHED || r0.state == TCP_CLOSE_WAIT;
    synchronized = live || r0.state == TCP_LAST_ACK;
    ack_now = 1'b0;
    abort = 1'b0;
    abort_quiet = 1'b0;
    free_tcb = 1'b0;
    flight_zero = arith.flight_zero;
    data_sent = 1'b0;
    mss_window = window_t'(r0.mss);

    // acceptable ack of a synchronized connection
    if (arith.segment_ack) begin
      ack_usable = !pre.ack_old;

      // window from every usable ack
      if (ack_usable)
        n0.snd_wnd = arith.seg_window;

      if (arith.new_ack) begin
        n0.snd_una = seg.ack;
        if (pre.ack_beyond_nxt)
          n0.snd_nxt = seg.ack;
        n0.dupacks = '0;
        n1.retries = '0;
        flight_zero = pre.ack_is_max;
        n_check_open = 1'b1;

        // rtt sample
        if (pre.rtt_done) begin
          n1.rtt_active = 1'b0;
          n1.rto_stale = 1'b1;
          n1.rtt_measured = 1'b1;
          if (!r1.rtt_measured) begin
            n1.srtt8 = 19'(pre.sample) << 3;
            n1.rttvar4 = 18'(pre.sample) << 1;
          end else begin
            n1.srtt8 = arith.srtt_after;
            n1.rttvar4 = arith.rttvar_after;
          end
        end

        // congestion window
        if (r0.in_recovery) begin
          if (pre.ack_full) begin
            n0.in_recovery = 1'b0;
            n0.cwnd = window_min(r0.ssthresh, arith.recovered);
          end else begin
            n0.cwnd = window_max(arith.deflated, mss_window);
            n0.partial_seen = 1'b1;
            n1.rtt_active = 1'b0;
            n_control = 1'b1;
            kind = CONTROL_RETRANSMIT;
            seq = seg.ack;
          end
        end else if (arith.slow_start) begin
          n0.cwnd = window_min(r0.cwnd + pre.cwnd_grow, RING_BYTES);
        end else if (arith.avoidance_step) begin
          n0.cwnd = arith.cwnd_step;
          n0.acked_count = arith.acked_rest;
        end else begin
          n0.acked_count = pre.acked_sum;
        end

        // retransmission timer
        if (pre.ack_is_max) begin
          if (r1.timer_kind == TIMER_RTO)
            n1.timer_kind = TIMER_OFF;
        end else if (!r0.in_recovery || pre.ack_full || !r0.partial_seen) begin
          n1.timer_kind = TIMER_RTO;
          n1.timer = r1.rto;
        end

        // fin acknowledged
        if (r0.state == TCP_LAST_ACK && pre.ack_is_max) begin
          n0.state = TCP_ENDED;
          n_closed = 1'b1;
          n_remove = 1'b1;
          n1.timer_kind = TIMER_OFF;
        end
      end else if (arith.duplicate_ack) begin
        // duplicate ack
        if (r0.in_recovery) begin
          n0.cwnd = arith.cwnd_step;
        end else if (r0.dupacks != 2'd3) begin
          n0.dupacks = r0.dupacks + 2'd1;
          if (r0.dupacks == 2'd2 && pre.ack_over) begin
            n0.ssthresh = arith.halved;
            n0.cwnd = arith.inflated;
            n0.recover = r0.snd_max;
            n0.in_recovery = 1'b1;
            n0.partial_seen = 1'b0;
            n1.rtt_active = 1'b0;
            n_control = 1'b1;
            kind = CONTROL_RETRANSMIT;
          end
        end
      end else if (ack_usable) begin
        n_check_open = 1'b1;
      end

      // in-order data and fin
      accept_data = pre.in_order && pre.fits && r0.state != TCP_LAST_ACK &&
                    r0.state != TCP_CLOSE_WAIT;
      if (pre.has_length || seg.fin) begin
        if (accept_data) begin
          deliver = pre.has_length;
          n0.rcv_nxt = pre.rcv_nxt_after;
          n0.rcv_wnd = pre.rcv_wnd_after;
          if (seg.fin) begin
            n0.state = TCP_CLOSE_WAIT;
            ack_now = 1'b1;
          end else if (r1.delack != 4'd0) begin
            ack_now = 1'b1;
          end else begin
            n1.delack = config_in.delack_ticks;
          end
        end else begin
          ack_now = 1'b1;
        end
      end
    end else begin
      case (b_event.kind)

        // segment from the parser
        EV_SEGMENT: begin
          if (!seg.lookup_hit) begin
            // opening syn: the parser has checked flags, port and lookup room
            if (!b_event.no_tcb) begin
              deliver = 1'b1;
              n0 = '0;
              n0.state = TCP_SYN_RECEIVED;
              n0.wscale_ok = seg.wscale_present;
              n0.snd_shift = pre.syn_shift;
              n0.mss = pre.syn_mss;
              n0.snd_una = pre.iss;
              n0.snd_nxt = pre.iss_next;
              n0.snd_max = pre.iss_next;
              n0.recover = pre.iss;
              n0.rcv_nxt = pre.syn_rcv_nxt;
              n0.snd_wnd = arith.seg_window;
              n0.cwnd = arith.syn_cwnd;
              n0.ssthresh = RING_BYTES;
              n0.rcv_wnd = config_in.rcv_window_init;
              n1 = '0;
              n1.remote_mac = seg.remote_mac;
              n1.remote_ip = seg.remote_ip;
              n1.remote_port = seg.remote_port;
              n1.rto = config_in.rto_init;
              n1.timer_kind = TIMER_RTO;
              n1.timer = config_in.rto_init;
              n_control = 1'b1;
              kind = CONTROL_SYN_ACK;
              seq = pre.iss;
            end
          end else if (r0.state == TCP_SYN_RECEIVED) begin
            if (seg.rst) begin
              if (pre.in_order)
                free_tcb = 1'b1;
            end else if (seg.syn) begin
              if (pre.syn_repeat) begin
                n_control = 1'b1;
                kind = CONTROL_SYN_ACK;
              end
            end else if (seg.ack_flag && pre.ack_syn) begin
              n0.state = TCP_ESTABLISHED;
              n0.snd_una = seg.ack;
              n0.snd_wnd = arith.seg_window;
              n1.timer_kind = TIMER_OFF;
              n1.timer = '0;
              n1.retries = '0;
              n1.rto = config_in.rto_init;
              if (pre.in_order && pre.fits && (pre.has_length || seg.fin)) begin
                deliver = pre.has_length;
                n0.rcv_nxt = pre.rcv_nxt_after;
                n0.rcv_wnd = pre.rcv_wnd_after;
                if (seg.fin)
                  n0.state = TCP_CLOSE_WAIT;
                ack_now = 1'b1;
              end
            end
          end else if (synchronized) begin
            if (seg.rst) begin
              if (pre.in_order) begin
                abort = 1'b1;
                abort_quiet = 1'b1;
              end else if (pre.in_window) begin
                ack_now = 1'b1;
              end
            end else if (seg.syn) begin
              ack_now = 1'b1;
            end else if (!(pre.in_order || pre.in_window) || !seg.ack_flag) begin
              ack_now = seg.ack_flag;
            end else if (pre.ack_future) begin
              ack_now = 1'b1;
            end
          end else begin
            // lookup hit on a tcb that has ended: drop
            n_write = 1'b0;
          end
        end

        // segment sent or blocked
        EV_TX: begin
          if (synchronized) begin
            if (b_tx.kind == TX_BLOCKED) begin
              n1.tx_blocked = 1'b1;
            end else begin
              data_sent = pre.has_length || b_tx.fin;
              if (pre.tx_moves_nxt)
                n0.snd_nxt = pre.tx_end;
              if (pre.tx_moves_max)
                n0.snd_max = pre.tx_end;
              if (data_sent) begin
                n1.sent_since = 1'b1;
                n1.tx_blocked = 1'b0;
                flight_zero = 1'b0;
                if (r1.timer_kind != TIMER_RTO) begin
                  n1.timer_kind = TIMER_RTO;
                  n1.timer = r1.rto;
                end
                if (!pre.tx_new)
                  n1.rtt_active = 1'b0;
                else if (!r1.rtt_active && pre.has_length) begin
                  n1.rtt_active = 1'b1;
                  n1.rtt_seq = pre.tx_end;
                  n1.rtt_start = now;
                end
              end
              if (pre.tx_ack_current)
                n1.delack = '0;
              if (b_tx.release_frame)
                n1.reserved = arith.released;
              if (b_tx.fin && r0.state == TCP_CLOSE_WAIT)
                n0.state = TCP_LAST_ACK;
              n_check_open = 1'b1;
            end
          end else begin
            n_write = 1'b0;
          end
        end

        // scheduler query, answered in the last cycle from the rows
        EV_QUERY: n_write = 1'b0;

        // credit manager
        EV_GRANT: begin
          if (live && arith.grant_fits) begin
            n1.reserved = pre.grant_need[12:0];
          end else if (live) begin
            n1.grant_closed = 1'b1;
            n1.wanted = b_grant.length;
            n_window = !r1.grant_closed;
          end else begin
            n_write = 1'b0;
          end
        end

        EV_CANCEL: begin
          n1.reserved = arith.released;
          n_check_open = 1'b1;
        end

        // receive pool returned
        EV_SPACE: begin
          if (synchronized || r0.state == TCP_SYN_RECEIVED) begin
            n0.rcv_wnd = pre.rcv_wnd_returned;
            ack_now = synchronized && pre.has_length;
          end else begin
            n_write = 1'b0;
          end
        end

        // capsule queue requests
        EV_TEARDOWN: begin
          if (r0.state == TCP_SYN_RECEIVED)
            free_tcb = 1'b1;
          else if (synchronized && b_event.operands.rst)
            abort = 1'b1;
          else if (synchronized) begin
            n1.reset_wanted = 1'b1;
            n1.sent_since = 1'b0;
          end else
            n_write = 1'b0;
        end

        EV_DRAINED: begin
          if (synchronized)
            n1.fin_wanted = 1'b1;
          else
            n_write = 1'b0;
        end

        EV_REUSE: begin
          if (r0.state == TCP_ENDED) begin
            n0.state = TCP_FREE;
            n_free = 1'b1;
          end else begin
            n_write = 1'b0;
          end
        end

        // timer scan
        EV_TIMER: begin
          if (r0.state == TCP_FREE || r0.state == TCP_ENDED) begin
            n_write = 1'b0;
          end else begin
            if (r1.rto_stale) begin
              n1.rto_stale = 1'b0;
              n1.rto = arith.rto_clamped;
            end

            if (r1.delack != 4'd0) begin
              n1.delack = r1.delack - 4'd1;
              if (r1.delack == 4'd1)
                ack_now = 1'b1;
            end

            if (r1.timer_kind != TIMER_OFF && pre.timer_running)
              n1.timer = pre.timer_less;
          end
        end

        EV_SWEEP_PHY: begin
          if (r0.state == TCP_SYN_RECEIVED)
            free_tcb = 1'b1;
          else if (synchronized) begin
            abort = 1'b1;
            abort_quiet = 1'b1;
          end else
            n_write = 1'b0;
        end

        EV_SWEEP_RING: begin
          if ((live && !flight_zero) || (r0.state == TCP_LAST_ACK && arith.several_in_flight))
            abort = 1'b1;
          else
            n_write = 1'b0;
        end

        EV_INIT: begin
          n0 = '0;
          n1 = '0;
          n_free = 1'b1;
        end

        default: n_write = 1'b0;
      endcase
    end

    // retransmission, persist or syn-ack timer expired
    if (arith.timer_expired) begin
      if (r1.timer_kind == TIMER_PERSIST) begin
        n1.persist_interval = arith.persist_doubled;
        n1.timer = arith.persist_doubled;
        n_control = 1'b1;
        kind = CONTROL_PROBE;
        seq = pre.una_less;
      end else if (r0.state == TCP_SYN_RECEIVED) begin
        if (arith.syn_retries_spent) begin
          free_tcb = 1'b1;
        end else begin
          n1.retries = r1.retries + 4'd1;
          n1.rto = arith.rto_doubled;
          n1.timer = arith.rto_doubled;
          n_control = 1'b1;
          kind = CONTROL_SYN_ACK;
        end
      end else if (arith.retries_spent) begin
        abort = 1'b1;
      end else begin
        n1.retries = r1.retries + 4'd1;
        n1.rto = arith.rto_doubled;
        n1.timer = arith.rto_doubled;
        n1.rtt_active = 1'b0;
        n0.ssthresh = arith.halved;
        n0.cwnd = mss_window;
        n0.recover = r0.snd_max;
        n0.in_recovery = 1'b0;
        n0.dupacks = '0;
        n0.acked_count = '0;
        n_control = 1'b1;
        if (r0.state == TCP_LAST_ACK && arith.one_in_flight) begin
          kind = CONTROL_FIN;
        end else begin
          kind = CONTROL_RETRANSMIT;
          if (r0.state != TCP_LAST_ACK)
            n0.snd_nxt = r0.snd_una;
        end
      end
    end

    if (kind != CONTROL_RETRANSMIT)
      length = '0;

    update_next.row0 = n0;
    update_next.row1 = n1;
    update_next.write = n_write;
    update_next.control = n_control;
    update_next.kind = kind;
    update_next.seq = seq;
    update_next.length = length;
    update_next.deliver = deliver;
    update_next.granted = live && arith.grant_fits;
    update_next.window = n_window;
    update_next.closed = n_closed;
    update_next.remove = n_remove;
    update_next.free = n_free;
    update_next.check_open = n_check_open;
    update_next.ack_now = ack_now;
    update_next.abort_now = abort;
    update_next.abort_quiet = abort_quiet;
    update_next.free_tcb = free_tcb;
    update_next.flight_zero = flight_zero;
    update_next.data_sent = data_sent;
    update_next.was_synchronized = synchronized;
  end

  always_ff @(posedge clk)
    if (phase == 2'd3)
      update <= update_next;

  // stage b, last cycle: persist timer, close requests and the overrides
  tcb_row0_t f_row0;
  tcb_row1_t f_row1;
  logic f_write, f_control, f_closed, f_remove, f_free, f_check_open;
  control_request_t f_control_data;

  always_comb begin
    tcb_row0_t r0, n0;
    tcb_row1_t n1;
    logic waiting, flight_zero, abort;

    r0 = b_row0;
    n0 = update.row0;
    n1 = update.row1;
    flight_zero = update.flight_zero;
    abort = update.abort_now;
    f_write = update.write;
    f_control = update.control;
    f_control_data.conn = b_event.conn;
    f_control_data.kind = update.kind;
    f_control_data.seq = update.seq;
    f_control_data.length = 32'(update.length);
    f_control_data.quiet = 1'b0;
    f_closed = update.closed;
    f_remove = update.remove;
    f_free = update.free;
    f_check_open = update.check_open;

    // persist timer and the waiting flags
    waiting = n1.grant_closed || n1.tx_blocked;
    if (f_write && (n0.state == TCP_ESTABLISHED || n0.state == TCP_CLOSE_WAIT) && !abort) begin
      if (waiting && flight_zero && n1.timer_kind != TIMER_PERSIST) begin
        n1.timer_kind = TIMER_PERSIST;
        n1.timer = n1.rto;
        n1.persist_interval = n1.rto;
      end else if (n1.timer_kind == TIMER_PERSIST && (!waiting || !flight_zero) && !update.data_sent) begin
        n1.timer_kind = TIMER_OFF;
      end
    end

    // fin or reset once everything sent is acknowledged
    if (f_write && !abort && !update.free_tcb && flight_zero && !f_control) begin
      if (n1.reset_wanted && n1.sent_since && update.was_synchronized) begin
        abort = 1'b1;
      end else if (n1.fin_wanted && !n1.fin_requested && n0.state == TCP_CLOSE_WAIT) begin
        n1.fin_requested = 1'b1;
        f_control = 1'b1;
        f_control_data.kind = CONTROL_FIN;
        f_control_data.seq = n0.snd_max;
      end
    end

    if (update.ack_now && !f_control) begin
      f_control = 1'b1;
      f_control_data.kind = CONTROL_ACK;
      f_control_data.seq = n0.snd_nxt;
      n1.delack = '0;
    end

    if (abort) begin
      n0.state = TCP_ENDED;
      n1.timer_kind = TIMER_OFF;
      f_closed = 1'b1;
      f_remove = 1'b1;
      f_check_open = 1'b0;
      f_control = 1'b1;
      f_control_data.kind = CONTROL_RST;
      f_control_data.seq = r0.snd_max;
      f_control_data.length = '0;
      f_control_data.quiet = update.abort_quiet;
    end

    if (update.free_tcb) begin
      n0.state = TCP_FREE;
      n1.timer_kind = TIMER_OFF;
      f_free = 1'b1;
      f_remove = 1'b1;
      f_check_open = 1'b0;
      f_control = 1'b1;
      f_control_data.kind = CONTROL_RST;
      f_control_data.seq = r0.snd_max;
      f_control_data.length = '0;
      f_control_data.quiet = 1'b1;
    end

    f_row0 = n0;
    f_row1 = n1;
  end

  // stage c: the four words are written in the cycles after stage b, the
  // outputs leave in the first of them
  tcb_row0_t c_row0;
  tcb_row1_t c_row1;
  local_t c_conn;
  logic c_write;
  logic c_check_open;
  logic c_control, c_window, c_closed, c_remove, c_free;
  control_request_t c_control_data;
  logic [WINDOW_BITS+1:0] open_need;
  logic open_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      verdict_valid <= 1'b0;
      answer_valid <= 1'b0;
      context_valid <= 1'b0;
    end else begin
      verdict_valid <= 1'b0;
      answer_valid <= 1'b0;
      context_valid <= 1'b0;
      if (phase == 2'd0) begin
        c_valid <= b_valid;
        verdict_valid <= b_valid && b_event.kind == EV_SEGMENT;
        answer_valid <= b_valid && b_event.kind == EV_GRANT;
        context_valid <= b_valid && b_event.kind == EV_QUERY;
      end
    end
    case (phase)
      2'd0: begin
        c_row0 <= f_row0;
        c_row1 <= f_row1;
        c_conn <= b_event.conn;
        c_write <= f_write;
        c_check_open <= f_check_open && f_row1.grant_closed;
        c_control <= f_control;
        c_control_data <= f_control_data;
        c_window <= update.window;
        c_closed <= f_closed;
        c_remove <= f_remove;
        c_free <= f_free;
        verdict.conn <= b_event.conn;
        verdict.deliver <= update.deliver;
        answer.conn <= b_event.conn;
        answer.granted <= update.granted;
        context_out.conn <= b_event.conn;
        context_out.state <= b_row0.state;
        context_out.snd_una <= b_row0.snd_una;
        context_out.snd_nxt <= b_row0.snd_nxt;
        context_out.snd_max <= b_row0.snd_max;
        context_out.usable <= (b_row0.state == TCP_ESTABLISHED || b_row0.state == TCP_CLOSE_WAIT) ?
                              arith.usable : '0;
        context_out.mss <= b_row0.mss;
        context_out.rcv_nxt <= b_row0.rcv_nxt;
        context_out.window <= b_row0.rcv_wnd;
        context_out.wscale_ok <= b_row0.wscale_ok;
        context_out.remote_mac <= b_row1.remote_mac;
        context_out.remote_ip <= b_row1.remote_ip;
        context_out.remote_port <= b_row1.remote_port;
      end
      2'd1: open_need <= (WINDOW_BITS + 2)'(c_row0.snd_max - c_row0.snd_una) +
                         (WINDOW_BITS + 2)'(c_row1.reserved) + (WINDOW_BITS + 2)'(c_row1.wanted) +
                         (WINDOW_BITS + 2)'(PDU_OVERHEAD);
      2'd2: open_now <= c_valid && c_write && c_check_open &&
                        open_need <= (WINDOW_BITS + 2)'(c_row0.snd_wnd);
      default: ;
    endcase
  end

  // a closed window reopens once the refused frame fits
  tcb_row1_t c_row1_final;

  always_comb begin
    c_row1_final = c_row1;
    if (open_now) begin
      c_row1_final.grant_closed = 1'b0;
      if (!c_row1.tx_blocked && c_row1.timer_kind == TIMER_PERSIST)
        c_row1_final.timer_kind = TIMER_OFF;
    end
  end

  always_comb begin
    write_enable = c_valid && c_write;
    write_address = {c_conn[INDEX_BITS-1:0], phase - 2'd1};
    case (phase)
      2'd1: write_data = c_row0[ROW_BITS-1:WORD_BITS];
      2'd2: write_data = c_row0[WORD_BITS-1:0];
      2'd3: write_data = c_row1_final[ROW_BITS-1:WORD_BITS];
      default: write_data = c_row1_final[WORD_BITS-1:0];
    endcase
  end

  // output fifos, pushed in the first cycle of stage c, a reopened window
  // in the third
  logic control_push, closed_push, remove_push, window_push;
  window_event_t window_push_data;

  assign control_push = c_valid && phase == 2'd1 && c_control;
  assign closed_push = c_valid && phase == 2'd1 && c_closed;
  assign remove_push = c_valid && phase == 2'd1 && c_remove;
  assign free_push = c_valid && phase == 2'd1 && c_free;
  assign free_push_conn = c_conn;

  always_comb begin
    window_push = 1'b0;
    window_push_data.conn = c_conn;
    window_push_data.open = 1'b0;
    if (c_valid && phase == 2'd1 && c_window)
      window_push = 1'b1;
    else if (phase == 2'd3 && open_now) begin
      window_push = 1'b1;
      window_push_data.open = 1'b1;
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

  assign control_push_entry = '{conn: c_control_data.conn, kind: c_control_data.kind,
                                seq: c_control_data.seq, length: c_control_data.length[10:0],
                                quiet: c_control_data.quiet};
  assign control = '{conn: control_pop_entry.conn, kind: control_pop_entry.kind,
                     seq: control_pop_entry.seq, length: 32'(control_pop_entry.length),
                     quiet: control_pop_entry.quiet};

  conn_state_fifo #(.WIDTH($bits(control_entry_t)), .DEPTH(8)) control_fifo (
    .clk, .rst,
    .push(control_push), .push_data(control_push_entry),
    .pop_valid(control_valid), .pop_data(control_pop_entry), .pop_ready(control_ready),
    .count(control_count)
  );

  conn_state_fifo #(.WIDTH($bits(window_event_t)), .DEPTH(8)) window_fifo (
    .clk, .rst,
    .push(window_push), .push_data(window_push_data),
    .pop_valid(window_valid), .pop_data(window), .pop_ready(window_ready),
    .count(window_count)
  );

  conn_state_fifo #(.WIDTH($bits(local_t)), .DEPTH(8)) closed_fifo (
    .clk, .rst,
    .push(closed_push), .push_data(c_conn),
    .pop_valid(closed_valid), .pop_data(closed_conn), .pop_ready(closed_ready),
    .count(closed_count)
  );

  lookup_remove_t remove_push_data;
  assign remove_push_data = '{conn: c_conn, remote_ip: c_row1.remote_ip, remote_port: c_row1.remote_port};

  conn_state_fifo #(.WIDTH($bits(lookup_remove_t)), .DEPTH(8)) remove_fifo (
    .clk, .rst,
    .push(remove_push), .push_data(remove_push_data),
    .pop_valid(remove_valid), .pop_data(remove), .pop_ready(remove_ready),
    .count(remove_count)
  );

  // free list: popped at issue, pushed from stage c
  logic free_pop;
  assign free_pop = issue && picked_alloc;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= '0;
      free_head <= '0;
      free_tail <= '0;
    end else begin
      if (free_push)
        free_tail <= free_tail + 1'b1;
      if (free_pop)
        free_head <= free_head + 1'b1;
      free_count <= free_count + (INDEX_BITS + 1)'(free_push) - (INDEX_BITS + 1)'(free_pop);
    end
    if (free_push)
      free_list[free_tail] <= free_push_conn;
  end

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
  output logic [3:0] count
);

  localparam int BITS = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [BITS-1:0] head, tail;

  assign pop_valid = count != 4'd0;
  assign pop_data = entries[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push)
        tail <= tail + 1'b1;
      if (pop_valid && pop_ready)
        head <= head + 1'b1;
      count <= count + 4'(push) - 4'(pop_valid && pop_ready);
    end
    if (push)
      entries[tail] <= push_data;
  end

endmodule
