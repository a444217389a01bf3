module tx_scheduler
  import nvmetcp_pkg::*;
  import conn_state_pkg::*;
  import tx_scheduler_pkg::*;
#(
  parameter int CONNECTIONS_PER_PORT = 32,
  parameter logic [1:0] PORT = 2'd0,
  parameter int RETRY_CYCLES = 4096
) (
  input  logic clk,
  input  logic rst,

  // port addresses
  input  logic [47:0] port_mac,
  input  logic [31:0] port_ip,
  input  logic [15:0] listen_port,

  // pdu_builder
  input  logic pdu_valid,
  input  pdu_ready_t pdu,
  output logic pdu_ready,
  output logic txb_read_enable,
  output logic [9:0] txb_read_address,
  input  logic [63:0] txb_read_data,
  output logic [4:0] txb_chain_block,
  input  logic [4:0] txb_chain_next,
  output logic txb_free_valid,
  output logic [4:0] txb_free_block,

  // credit manager
  output logic credit_release_valid,
  output txb_release_t credit_release,
  input  logic credit_release_ready,

  // capsule_queue
  output logic descriptor_release,

  // conn_state
  output logic tx_valid,
  output tx_event_t tx_event,
  input  logic tx_ready,
  output logic query_valid,
  output local_t query_conn,
  input  logic query_ready,
  input  logic context_valid,
  input  tx_context_t context_in,
  input  logic control_valid,
  input  control_request_t control,
  output logic control_ready,
  input  logic wake_valid,
  input  local_t wake_conn,
  output logic wake_ready,
  output logic ring_error_valid,
  output local_t ring_error_conn,

  // rx_parser
  input  logic arp_valid,
  input  arp_request_t arp,
  output logic arp_ready,
  input  logic reset_valid,
  input  reset_request_t reset_request,
  output logic reset_ready,

  // sdram_ctrl, retention writes
  output logic retain_valid,
  output word_t retain_word,
  output conn_t retain_conn,
  output logic [19:0] retain_address,
  input  logic retain_ready,

  // sdram_ctrl, retransmission reads
  output logic fetch_valid,
  output conn_t fetch_conn,
  output logic [19:0] fetch_address,
  output logic [12:0] fetch_length,
  output logic fetch_id,
  input  logic fetch_ready,
  input  logic return_valid,
  input  word_t return_word,
  input  logic return_error,
  output logic return_ready,

  // rgmii_mac transmit stream
  output logic [63:0] mac_data,
  output logic [7:0] mac_keep,
  output logic mac_sof,
  output logic mac_eof,
  output logic mac_valid,
  input  logic mac_ready,

  output logic busy
);

  localparam int N = CONNECTIONS_PER_PORT;
  localparam int INDEX_BITS = $clog2(N);

  typedef logic [INDEX_BITS-1:0] index_t;

  function automatic window_t window_min(input window_t a, input window_t b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [15:0] fold_sum(input logic [15:0] sum, input logic add_psh);
    logic [16:0] total;
    total = 17'(sum) + (add_psh ? 17'd8 : 17'd0);
    return total[15:0] + 16'(total[16]);
  endfunction

  function automatic logic [11:0] header_length_bytes(input job_t j);
    if (j.kind == JOB_ARP)
      return 12'd42;
    case (j.options)
      OPTIONS_MSS: return 12'd58;
      OPTIONS_SCALE: return 12'd62;
      default: return 12'd54;
    endcase
  endfunction

  function automatic logic [5:0] tcp_header_bytes(input options_t options);
    case (options)
      OPTIONS_MSS: return 6'd24;
      OPTIONS_SCALE: return 6'd28;
      default: return 6'd20;
    endcase
  endfunction

  // a credited PDU may hold a block beyond its bytes, added by the builder
  function automatic logic needs_extra(input logic [11:0] length, input logic [3:0] blocks);
    return blocks > length[11:8] + 4'(length[7:0] != 8'd0);
  endfunction

  function automatic logic request_bit(input record_t r);
    if (r.flags[FLAG_DEAD])
      return r.bytes != 14'd0;
    return (r.bytes != 14'd0 || r.flags[FLAG_RESEND] || r.flags[FLAG_FIN_PENDING]) &&
           !r.flags[FLAG_BLOCKED];
  endfunction

  // queue manager, records in block RAM and PDU descriptors by first block

  record_t records [N];
  record_t record_read;
  record_t record_held;
  record_t record_next;
  logic [N-1:0] request;

  logic [18:0] info_mem [32];
  logic [4:0] next_mem [32];
  logic [16:0] position_mem [32];
  logic [2:0] kind_mem [32];

  op_t op_in;
  op_t op_held;
  logic op_accept;
  logic [1:0] op_stage;
  logic op_done;
  logic op_write;

  logic init_done;
  index_t init_index;

  assign op_done = op_stage == 2'd3;

  // accept, read, hold, then update and write back
  always_ff @(posedge clk) begin
    if (op_stage == 2'd1)
      record_read <= records[op_held.conn[INDEX_BITS-1:0]];
    if (op_stage == 2'd2)
      record_held <= record_read;
    if (op_write)
      records[op_held.conn[INDEX_BITS-1:0]] <= record_next;
  end

  always_comb begin
    record_next = record_held;
    op_write = op_done && op_held.code != OP_READ;
    case (op_held.code)
      OP_UPDATE: begin
        record_next.bytes = record_held.bytes - op_held.subtract;
        record_next.flags = (record_held.flags & ~op_held.clear) | op_held.set;
      end
      OP_ENQUEUE: begin
        if (!record_held.listed)
          record_next.head = op_held.pdu;
        record_next.tail = op_held.pdu;
        record_next.listed = 1'b1;
        record_next.bytes = record_held.bytes + 14'(op_held.length);
      end
      OP_DEQUEUE: begin
        if (record_held.head == record_held.tail)
          record_next.listed = 1'b0;
        else
          record_next.head = next_mem[record_held.head];
      end
      OP_PROGRESS: begin
        record_next.flags = (record_held.flags & ~op_held.clear) | op_held.set;
      end
      OP_CLEAR: record_next = '0;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (op_done && op_held.code == OP_ENQUEUE) begin
      if (record_held.listed)
        next_mem[record_held.tail] <= op_held.pdu;
      info_mem[op_held.pdu] <= {op_held.length > 12'd15, needs_extra(op_held.length, op_held.blocks),
                                op_held.length, op_held.blocks, op_held.credited};
    end
    if (op_done && (op_held.code == OP_ENQUEUE || op_held.code == OP_PROGRESS && op_held.write_position))
      position_mem[op_held.pdu] <= (op_held.code == OP_ENQUEUE) ? {12'd0, op_held.pdu}
                                                               : {op_held.length, op_held.block};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_stage <= 2'd0;
      request <= '0;
    end else begin
      case (op_stage)
        2'd0: if (op_accept) op_stage <= 2'd1;
        2'd1: op_stage <= 2'd2;
        2'd2: op_stage <= 2'd3;
        default: op_stage <= 2'd0;
      endcase
      if (op_write)
        request[op_held.conn[INDEX_BITS-1:0]] <= request_bit(record_next);
    end
    // loaded in every idle cycle, and used only once accepted
    if (op_stage == 2'd0)
      op_held <= op_in;
  end

  // operation sources, highest priority first
  logic exec_op_valid, front_op_valid, sweep_op_valid;
  op_t exec_op, front_op, sweep_op, wake_op, enqueue_op;
  logic exec_op_grant, front_op_grant, wake_op_grant, enqueue_op_grant, sweep_op_grant;
  logic op_idle;

  assign op_idle = op_stage == 2'd0;

  always_comb begin
    wake_op = '0;
    wake_op.code = OP_UPDATE;
    wake_op.conn = wake_conn;
    wake_op.clear[FLAG_BLOCKED] = 1'b1;

    enqueue_op = '0;
    enqueue_op.code = OP_ENQUEUE;
    enqueue_op.conn = pdu.conn;
    enqueue_op.pdu = pdu.first_block;
    enqueue_op.length = pdu.length;
    enqueue_op.blocks = pdu.blocks;
    enqueue_op.credited = pdu.credited;

    exec_op_grant = 1'b0;
    front_op_grant = 1'b0;
    wake_op_grant = 1'b0;
    enqueue_op_grant = 1'b0;
    sweep_op_grant = 1'b0;
    op_in = sweep_op;
    if (!init_done) begin
      sweep_op_grant = op_idle;
    end else if (exec_op_valid) begin
      exec_op_grant = op_idle;
      op_in = exec_op;
    end else if (front_op_valid) begin
      front_op_grant = op_idle;
      op_in = front_op;
    end else if (wake_valid) begin
      wake_op_grant = op_idle;
      op_in = wake_op;
    end else if (pdu_valid) begin
      enqueue_op_grant = op_idle;
      op_in = enqueue_op;
    end else begin
      sweep_op_grant = op_idle && sweep_op_valid;
    end
    op_accept = exec_op_grant || front_op_grant || wake_op_grant || enqueue_op_grant ||
                sweep_op_grant;
  end

  assign wake_ready = wake_op_grant;
  assign pdu_ready = enqueue_op_grant;

  // init sweep after reset, then a periodic sweep that clears every
  // blocked flag so that a connection waiting on its window is tried again
  logic sweeping;
  index_t sweep_index;
  logic [$clog2(RETRY_CYCLES)-1:0] retry_count;

  always_comb begin
    sweep_op = '0;
    sweep_op.code = init_done ? OP_UPDATE : OP_CLEAR;
    sweep_op.conn = init_done ? local_t'(sweep_index) : local_t'(init_index);
    sweep_op.clear[FLAG_BLOCKED] = 1'b1;
    sweep_op_valid = sweeping;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
      init_index <= '0;
      sweeping <= 1'b0;
      sweep_index <= '0;
      retry_count <= '0;
    end else begin
      if (!init_done && sweep_op_grant) begin
        init_index <= init_index + 1'b1;
        if (init_index == index_t'(N - 1))
          init_done <= 1'b1;
      end
      retry_count <= retry_count + 1'b1;
      if (init_done && retry_count == '1)
        sweeping <= 1'b1;
      if (init_done && sweep_op_grant) begin
        sweep_index <= sweep_index + 1'b1;
        if (sweep_index == index_t'(N - 1))
          sweeping <= 1'b0;
      end
    end
  end

  assign busy = !init_done;

  // retransmission slots, two halves of the staging buffer

  typedef enum logic [1:0] {
    SLOT_FREE = 2'd0,
    SLOT_WAIT = 2'd1,
    SLOT_FILL = 2'd2,
    SLOT_DONE = 2'd3
  } slot_state_t;

  slot_state_t slot_state [2];
  logic slot_taken [2];
  local_t slot_conn [2];
  logic [31:0] slot_seq [2];
  logic [11:0] slot_length [2];
  logic slot_error [2];
  logic allocate_pointer, issue_pointer, fill_pointer, take_pointer;
  logic [7:0] fill_word;

  logic [63:0] staging [512];
  logic [8:0] staging_read_address;
  logic staging_read_enable;
  logic [63:0] staging_read_data;

  logic slot_allocate;
  local_t allocate_conn;
  logic [31:0] allocate_seq;
  logic [11:0] allocate_length;
  logic slot_take;
  logic exec_slot_free;
  logic front_slot;
  logic exec_slot_index;
  logic front_slot_free;
  logic slot_free_now;
  logic slot_ready_now;

  assign slot_free_now = slot_state[allocate_pointer] == SLOT_FREE;
  assign slot_ready_now = slot_state[take_pointer] == SLOT_DONE && !slot_taken[take_pointer];

  assign fetch_valid = slot_state[issue_pointer] == SLOT_WAIT;
  assign fetch_conn = {PORT, slot_conn[issue_pointer]};
  assign fetch_address = slot_seq[issue_pointer][19:0];
  assign fetch_length = {1'b0, slot_length[issue_pointer]};
  assign fetch_id = issue_pointer;
  assign return_ready = slot_state[fill_pointer] == SLOT_FILL;

  always_ff @(posedge clk) begin
    if (return_valid && return_ready)
      staging[{fill_pointer, fill_word}] <= return_word.data;
    if (staging_read_enable)
      staging_read_data <= staging[staging_read_address];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 2; s++) begin
        slot_state[s] <= SLOT_FREE;
        slot_taken[s] <= 1'b0;
        slot_error[s] <= 1'b0;
      end
      allocate_pointer <= 1'b0;
      issue_pointer <= 1'b0;
      fill_pointer <= 1'b0;
      take_pointer <= 1'b0;
      fill_word <= '0;
    end else begin
      if (slot_allocate) begin
        slot_state[allocate_pointer] <= SLOT_WAIT;
        slot_conn[allocate_pointer] <= allocate_conn;
        slot_seq[allocate_pointer] <= allocate_seq;
        slot_length[allocate_pointer] <= allocate_length;
        slot_error[allocate_pointer] <= 1'b0;
        allocate_pointer <= !allocate_pointer;
      end
      if (fetch_valid && fetch_ready) begin
        slot_state[issue_pointer] <= SLOT_FILL;
        issue_pointer <= !issue_pointer;
      end
      if (return_valid && return_ready) begin
        fill_word <= fill_word + 8'd1;
        if (return_error)
          slot_error[fill_pointer] <= 1'b1;
        if (return_word.eof || return_error) begin
          slot_state[fill_pointer] <= SLOT_DONE;
          fill_pointer <= !fill_pointer;
          fill_word <= '0;
        end
      end
      if (slot_take) begin
        slot_taken[take_pointer] <= 1'b1;
        take_pointer <= !take_pointer;
      end
      if (exec_slot_free) begin
        slot_state[exec_slot_index] <= SLOT_FREE;
        slot_taken[exec_slot_index] <= 1'b0;
      end
      if (front_slot_free) begin
        slot_state[front_slot] <= SLOT_FREE;
        slot_taken[front_slot] <= 1'b0;
      end
    end
  end

  // round robin over connections with work

  logic winner_valid;
  index_t winner;
  logic winner_take;

  tx_scheduler_arbiter #(.CONNECTIONS(N)) round_robin (
    .clk, .rst,
    .request(request),
    .take(winner_take),
    .winner_valid,
    .winner
  );

  // transmit event queue to conn_state

  tx_event_t tx_entries [2];
  logic [1:0] tx_count;
  logic tx_head;
  logic tx_push_exec, tx_push_front;
  tx_event_t tx_push_exec_data, tx_push_front_data;
  logic tx_push;
  tx_event_t tx_push_data;
  logic tx_room;
  logic tx_select_exec;

  assign tx_valid = tx_count != 2'd0;
  assign tx_event = tx_entries[tx_head];
  assign tx_room = tx_count != 2'd2;
  assign tx_push = tx_push_exec || tx_push_front;
  assign tx_push_data = tx_select_exec ? tx_push_exec_data : tx_push_front_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_count <= '0;
      tx_head <= 1'b0;
    end else begin
      if (tx_valid && tx_ready)
        tx_head <= !tx_head;
      tx_count <= tx_count + 2'(tx_push) - 2'(tx_valid && tx_ready);
    end
    if (tx_push)
      tx_entries[tx_head ^ tx_count[0]] <= tx_push_data;
  end

  // front end

  typedef enum logic [2:0] {
    SOURCE_CONTROL = 3'd0,
    SOURCE_ARP = 3'd1,
    SOURCE_RESET = 3'd2,
    SOURCE_SLOT = 3'd3,
    SOURCE_ARBITER = 3'd4
  } source_t;

  typedef enum logic [2:0] {
    FRONT_IDLE = 3'd0,
    FRONT_READ = 3'd1,
    FRONT_QUERY = 3'd2,
    FRONT_CONTEXT = 3'd3,
    FRONT_DECIDE = 3'd4,
    FRONT_APPLY = 3'd5,
    FRONT_PREPARE = 3'd6
  } front_state_t;

  front_state_t front_state;
  source_t source;
  local_t front_conn;
  control_request_t request_held;
  arp_request_t arp_held;
  reset_request_t reset_held;
  logic need_query;
  logic read_pending;
  record_t front_record;
  tx_context_t front_context;

  logic job_valid;
  job_t job_next;
  logic job_take;

  // window figures of the decision, registered in three steps
  logic [1:0] prepare_count;
  logic flight_zero, usable_zero, gap_zero, slot_psh;
  window_t gap, want, resend_want;
  logic eligible, resend_eligible;
  logic [13:0] data_length;
  logic [11:0] resend_length, control_length;

  // decision outcome
  logic apply_update, apply_event, apply_fetch, apply_job, apply_error, apply_free;
  op_t update_op;
  tx_event_t event_data;
  logic [31:0] decided_fetch_seq;
  logic [11:0] decided_fetch_length;

  logic decide_update, decide_event, decide_fetch, decide_job, decide_error, decide_free;
  op_t decide_op;
  job_t decide_job_data;
  logic [31:0] decide_fetch_seq;
  logic [11:0] decide_fetch_length;

  logic control_usable;
  logic exec_reported;
  logic exec_busy;
  logic finish_pending;
  local_t exec_conn;
  logic query_clear;
  logic fetch_conn_busy;

  // a query must follow every transmit event of its connection into conn_state
  assign query_clear = !tx_valid && !tx_push_exec && !finish_pending &&
                       !(exec_busy && !exec_reported && exec_conn == front_conn);

  // registered, which is safe because a request holds while valid and a
  // slot is taken only outside FRONT_IDLE
  logic control_usable_held;

  always_ff @(posedge clk)
    control_usable_held <= control_valid && !(control.kind == CONTROL_RETRANSMIT && control.length != 32'd0 &&
                                              (!slot_free_now || slot_allocate));

  assign control_usable = control_valid && control_usable_held;

  assign fetch_conn_busy = (slot_state[0] != SLOT_FREE && slot_conn[0] == front_conn) ||
                           (slot_state[1] != SLOT_FREE && slot_conn[1] == front_conn);

  // registered, since job_valid rises only in FRONT_APPLY and may clear late
  logic front_start;
  logic front_open;

  always_ff @(posedge clk) begin
    if (rst)
      front_open <= 1'b0;
    else
      front_open <= init_done && !job_valid && front_state != FRONT_APPLY;
  end

  assign front_start = front_state == FRONT_IDLE && front_open;

  assign control_ready = front_start && control_usable;
  assign arp_ready = front_start && !control_usable && arp_valid;
  assign reset_ready = front_start && !control_usable && !arp_valid && reset_valid;
  assign slot_take = front_start && !control_usable && !arp_valid && !reset_valid && slot_ready_now;
  assign winner_take = front_start && !control_usable && !arp_valid && !reset_valid &&
                       !slot_ready_now && winner_valid;

  assign query_valid = front_state == FRONT_QUERY && query_clear;
  assign query_conn = front_conn;

  always_comb begin
    front_op = update_op;
    front_op_valid = 1'b0;
    if (front_state == FRONT_READ && !read_pending) begin
      front_op = '0;
      front_op.code = OP_READ;
      front_op.conn = front_conn;
      front_op_valid = 1'b1;
    end else if (front_state == FRONT_APPLY && apply_update) begin
      front_op_valid = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    flight_zero <= front_context.snd_nxt[WINDOW_BITS-1:0] == front_context.snd_una[WINDOW_BITS-1:0];
    usable_zero <= front_context.usable == '0;
    gap <= window_t'(front_context.snd_max - front_context.snd_nxt);
    gap_zero <= front_context.snd_max[WINDOW_BITS-1:0] == front_context.snd_nxt[WINDOW_BITS-1:0];
    want <= window_min(window_t'(front_context.mss), window_t'(front_record.bytes));
    slot_psh <= slot_seq[front_slot] + 32'(slot_length[front_slot]) == front_context.snd_max;
    control_length <= (request_held.length > 32'(MSS_LIMIT)) ? MSS_LIMIT : request_held.length[11:0];

    resend_want <= window_min(window_t'(front_context.mss), gap);
    eligible <= front_context.usable >= want || (flight_zero && !usable_zero);
    data_length <= 14'(window_min(want, front_context.usable));

    resend_eligible <= front_context.usable >= resend_want || (flight_zero && !usable_zero);
    resend_length <= 12'(window_min(resend_want, front_context.usable));
  end

  // decision
  always_comb begin
    job_t base;
    logic exists, live, synchronized, psh;

    exists = front_context.state != TCP_FREE;
    live = front_context.state == TCP_ESTABLISHED || front_context.state == TCP_CLOSE_WAIT;
    synchronized = live || front_context.state == TCP_LAST_ACK;

    base = '0;
    base.kind = JOB_CONTROL;
    base.conn = front_conn;
    base.mac = front_context.remote_mac;
    base.ip = front_context.remote_ip;
    base.local_port = listen_port;
    base.remote_port = front_context.remote_port;
    base.ack = front_context.rcv_nxt;
    base.window = front_context.window;
    base.flags = FLAG_ACK;
    base.report = 1'b1;

    decide_update = 1'b0;
    decide_event = 1'b0;
    decide_fetch = 1'b0;
    decide_job = 1'b0;
    decide_error = 1'b0;
    decide_free = 1'b0;
    decide_op = '0;
    decide_op.code = OP_UPDATE;
    decide_op.conn = front_conn;
    decide_job_data = base;
    decide_fetch_seq = request_held.seq;
    decide_fetch_length = control_length;
    psh = 1'b0;

    case (source)
      SOURCE_CONTROL: begin
        case (request_held.kind)
          CONTROL_RST: begin
            decide_update = 1'b1;
            decide_op.set[FLAG_DEAD] = 1'b1;
            decide_op.clear[FLAG_BLOCKED] = 1'b1;
            decide_op.clear[FLAG_FIN_PENDING] = 1'b1;
            decide_op.clear[FLAG_RESEND] = 1'b1;
            decide_job = !request_held.quiet && exists;
            decide_job_data.flags = FLAG_RST | FLAG_ACK;
            decide_job_data.seq = request_held.seq;
            decide_job_data.window = '0;
            decide_job_data.report = 1'b0;
          end
          CONTROL_SYN_ACK: begin
            decide_update = 1'b1;
            decide_op.clear = '1;
            decide_job = exists;
            decide_job_data.flags = FLAG_SYN | FLAG_ACK;
            decide_job_data.seq = request_held.seq;
            decide_job_data.options = front_context.wscale_ok ? OPTIONS_SCALE : OPTIONS_MSS;
          end
          CONTROL_FIN: begin
            if (front_record.bytes != 14'd0) begin
              decide_update = 1'b1;
              decide_op.set[FLAG_FIN_PENDING] = 1'b1;
            end else begin
              decide_job = exists;
              decide_job_data.flags = FLAG_FIN | FLAG_ACK;
              decide_job_data.seq = request_held.seq;
            end
          end
          CONTROL_PROBE: begin
            decide_job = exists;
            decide_job_data.seq = request_held.seq;
          end
          CONTROL_RETRANSMIT: begin
            decide_fetch = request_held.length != 32'd0;
          end
          default: begin
            decide_job = exists;
            decide_job_data.seq = front_context.snd_nxt;
          end
        endcase
      end

      SOURCE_ARP: begin
        decide_job = 1'b1;
        decide_job_data.kind = JOB_ARP;
        decide_job_data.mac = arp_held.mac;
        decide_job_data.ip = arp_held.ip;
      end

      SOURCE_RESET: begin
        decide_job = 1'b1;
        decide_job_data.kind = JOB_CONTROL;
        decide_job_data.window = '0;
        decide_job_data.report = 1'b0;
        decide_job_data.mac = reset_held.remote_mac;
        decide_job_data.ip = reset_held.remote_ip;
        decide_job_data.local_port = reset_held.local_port;
        decide_job_data.remote_port = reset_held.remote_port;
        decide_job_data.seq = reset_held.seq;
        decide_job_data.ack = reset_held.ack_flag ? reset_held.ack : 32'd0;
        decide_job_data.flags = FLAG_RST | (reset_held.ack_flag ? FLAG_ACK : 8'h00);
      end

      SOURCE_SLOT: begin
        // PSH only where the end is known to be a PDU boundary: at SND.MAX
        // with no PDU of the connection partly sent
        psh = slot_psh && !front_record.flags[FLAG_SPLIT];
        if (slot_error[front_slot]) begin
          decide_error = 1'b1;
          decide_free = 1'b1;
        end else if (synchronized) begin
          decide_job = 1'b1;
          decide_job_data.kind = JOB_RESEND;
          decide_job_data.seq = slot_seq[front_slot];
          decide_job_data.length = 14'(slot_length[front_slot]);
          decide_job_data.flags = FLAG_ACK | (psh ? FLAG_PSH : 8'h00);
          decide_job_data.slot = front_slot;
        end else begin
          decide_free = 1'b1;
        end
      end

      default: begin
        decide_update = 1'b1;
        if (front_record.flags[FLAG_DEAD]) begin
          decide_update = front_record.bytes != 14'd0;
          decide_job = front_record.bytes != 14'd0;
          decide_job_data.kind = JOB_DISCARD;
          decide_job_data.length = front_record.bytes;
          decide_job_data.report = 1'b0;
          decide_op.subtract = front_record.bytes;
        end else if (!live) begin
          decide_op.set[FLAG_BLOCKED] = 1'b1;
        end else if (!gap_zero) begin
          // go back to SND.NXT: resend from the retention ring first
          if (fetch_conn_busy || !resend_eligible) begin
            decide_op.set[FLAG_BLOCKED] = 1'b1;
          end else if (slot_free_now) begin
            decide_fetch = 1'b1;
            decide_fetch_seq = front_context.snd_nxt;
            decide_fetch_length = resend_length;
            decide_op.clear[FLAG_RESEND] = 1'b1;
          end
        end else if (front_record.bytes != 14'd0) begin
          decide_op.clear[FLAG_RESEND] = 1'b1;
          if (eligible) begin
            decide_job = 1'b1;
            decide_job_data.kind = JOB_DATA;
            decide_job_data.seq = front_context.snd_max;
            decide_job_data.length = data_length;
            decide_op.subtract = data_length;
          end else begin
            decide_op.set[FLAG_BLOCKED] = 1'b1;
            decide_event = 1'b1;
          end
        end else if (front_record.flags[FLAG_FIN_PENDING]) begin
          decide_op.clear[FLAG_FIN_PENDING] = 1'b1;
          decide_op.clear[FLAG_RESEND] = 1'b1;
          decide_job = 1'b1;
          decide_job_data.flags = FLAG_FIN | FLAG_ACK;
          decide_job_data.seq = front_context.snd_max;
        end else begin
          decide_op.clear[FLAG_RESEND] = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      front_state <= FRONT_IDLE;
      read_pending <= 1'b0;
      apply_update <= 1'b0;
      apply_event <= 1'b0;
      apply_fetch <= 1'b0;
      apply_job <= 1'b0;
      apply_error <= 1'b0;
      apply_free <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      if (job_take)
        job_valid <= 1'b0;

      case (front_state)
        FRONT_IDLE: begin
          prepare_count <= 2'd0;
          if (front_start) begin
            need_query <= 1'b1;
            front_record <= '0;
            if (control_usable) begin
              source <= SOURCE_CONTROL;
              request_held <= control;
              front_conn <= control.conn;
              need_query <= !(control.kind == CONTROL_RST && control.quiet) &&
                            control.kind != CONTROL_RETRANSMIT;
              front_state <= (control.kind == CONTROL_FIN) ? FRONT_READ :
                             (control.kind == CONTROL_RST && control.quiet ||
                              control.kind == CONTROL_RETRANSMIT) ? FRONT_PREPARE : FRONT_QUERY;
            end else if (arp_valid) begin
              source <= SOURCE_ARP;
              arp_held <= arp;
              front_state <= FRONT_PREPARE;
            end else if (reset_valid) begin
              source <= SOURCE_RESET;
              reset_held <= reset_request;
              front_state <= FRONT_PREPARE;
            end else if (slot_ready_now) begin
              source <= SOURCE_SLOT;
              front_slot <= take_pointer;
              front_conn <= slot_conn[take_pointer];
              need_query <= !slot_error[take_pointer];
              front_state <= slot_error[take_pointer] ? FRONT_PREPARE : FRONT_READ;
            end else if (winner_valid) begin
              source <= SOURCE_ARBITER;
              front_conn <= local_t'(winner);
              front_state <= FRONT_READ;
            end
          end
        end

        FRONT_READ: begin
          if (front_op_grant)
            read_pending <= 1'b1;
          if (read_pending && op_done) begin
            read_pending <= 1'b0;
            front_record <= record_held;
            front_state <= (need_query && !(source == SOURCE_ARBITER && record_held.flags[FLAG_DEAD]))
                           ? FRONT_QUERY : FRONT_PREPARE;
          end
        end

        FRONT_QUERY: begin
          if (query_valid && query_ready)
            front_state <= FRONT_CONTEXT;
        end

        FRONT_CONTEXT: begin
          if (context_valid && context_in.conn == front_conn) begin
            front_context <= context_in;
            front_state <= FRONT_PREPARE;
          end
        end

        FRONT_PREPARE: begin
          prepare_count <= prepare_count + 2'd1;
          if (prepare_count == 2'd2)
            front_state <= FRONT_DECIDE;
        end

        FRONT_DECIDE: begin
          apply_update <= decide_update;
          apply_event <= decide_event;
          apply_fetch <= decide_fetch;
          apply_job <= decide_job;
          apply_error <= decide_error;
          apply_free <= decide_free;
          update_op <= decide_op;
          // job_next is free from the start of a decision until job_valid
          job_next <= decide_job_data;
          decided_fetch_seq <= decide_fetch_seq;
          decided_fetch_length <= decide_fetch_length;
          event_data <= '{conn: front_conn, kind: TX_BLOCKED, default: '0};
          front_state <= FRONT_APPLY;
        end

        default: begin
          if (front_op_grant)
            apply_update <= 1'b0;
          if (tx_push_front)
            apply_event <= 1'b0;
          apply_fetch <= 1'b0;
          apply_error <= 1'b0;
          apply_free <= 1'b0;
          if (apply_job) begin
            job_valid <= 1'b1;
            apply_job <= 1'b0;
          end
          if (!(apply_update && !front_op_grant) && !(apply_event && !tx_push_front))
            front_state <= FRONT_IDLE;
        end
      endcase
    end
  end

  assign tx_push_front = front_state == FRONT_APPLY && apply_event && !tx_push_exec && !finish_pending && tx_room;
  assign tx_push_front_data = event_data;

  assign slot_allocate = front_state == FRONT_APPLY && apply_fetch;
  assign allocate_conn = front_conn;
  assign allocate_seq = decided_fetch_seq;
  assign allocate_length = decided_fetch_length;

  assign front_slot_free = front_state == FRONT_APPLY && apply_free;
  assign ring_error_valid = front_state == FRONT_APPLY && apply_error;
  assign ring_error_conn = front_conn;

  // executor, checksum pass then transmit pass

  typedef enum logic [3:0] {
    EXEC_IDLE = 4'd0,
    EXEC_HEAD = 4'd1,
    EXEC_CHECK = 4'd2,
    EXEC_SUM = 4'd3,
    EXEC_REPORT = 4'd4,
    EXEC_SEND = 4'd5,
    EXEC_DISCARD = 4'd6,
    EXEC_END = 4'd7
  } exec_state_t;

  exec_state_t exec_state;
  job_t job;
  logic [31:0] job_end;
  logic [15:0] job_tcp_length;
  logic [15:0] job_ip_length;
  logic head_pending;
  logic [3:0] header_step;
  logic [3:0] header_select;
  run_t header_run;
  logic [3:0] tcp_last;
  logic header_done;
  logic [63:0] header_word;
  logic [7:0] header_keep;
  logic [2:0] frame_words;
  logic [15:0] ip_checksum;
  logic [15:0] tcp_checksum;
  logic [15:0] tcp_sum;
  logic [1:0] sums_seen;
  logic psh_seen;
  logic payload_done;
  logic end_pending;

  assign exec_busy = exec_state != EXEC_IDLE;
  assign exec_conn = job.conn;
  assign job_take = exec_state == EXEC_IDLE && job_valid;

  tx_scheduler_headers headers (
    .job,
    .port_mac,
    .port_ip,
    .psh(psh_seen),
    .ip_checksum,
    .tcp_checksum,
    .tcp_length(job_tcp_length),
    .ip_length(job_ip_length),
    .select(header_select),
    .run(header_run),
    .word(header_word),
    .keep(header_keep),
    .frame_words
  );

  // checksum pass order: IPv4 header in frame words 1 to 4, then the pseudo
  // header tail and the TCP header in frame words 3 to 7. the select is
  // registered with the step.
  function automatic logic [3:0] select_of(input logic [3:0] step, input logic checking);
    if (!checking)
      return step;
    if (step < 4'd4)
      return step + 4'd1;
    if (step == 4'd4)
      return 4'd8;
    return step - 4'd2;
  endfunction

  function automatic run_t run_of(input logic [3:0] step, input logic checking);
    if (!checking)
      return RUN_FRAME;
    return (step < 4'd4) ? RUN_IPV4 : RUN_TCP;
  endfunction

  assign tcp_last = (job.options == OPTIONS_NONE) ? 4'd8 : 4'd9;

  // payload reader over TXB or the staging buffer
  logic read_active;
  logic read_hold;
  logic head_settle;
  logic read_commit;
  logic read_staging;
  logic read_sink;
  logic [4:0] read_pdu;
  logic [11:0] read_length;
  logic [11:0] read_position;
  logic [4:0] read_block;
  logic [4:0] read_next;
  logic read_extra;
  logic [1:0] chain_age;
  logic [13:0] read_left;
  logic [11:0] pdu_left;
  logic read_end_at_pdu;

  // the byte counts limited to 15, so that each step is decided by 4-bit
  // compares; the staging buffer keeps the PDU count at 15
  logic [3:0] left_clip;
  logic [3:0] pdu_clip;

  logic [4:0] start_pdu;
  logic [11:0] start_length;
  logic [11:0] start_position;
  logic [4:0] start_block;
  logic start_extra;
  logic [11:0] start_pdu_left;
  logic [3:0] start_pdu_clip;

  logic [3:0] lane_room;
  logic segment_first;
  logic pdu_first;
  logic left_fills;
  logic pdu_fills;
  logic [7:0] step_keep;
  logic step_segment_end;
  logic step_pdu_end;
  logic step_cross;
  logic [11:0] step_position;
  logic step_want;
  logic step;
  logic [3:0] left_clip_next;
  logic [3:0] pdu_clip_next;

  // the next PDU of the chain and its figures
  logic [4:0] next_pdu;
  logic [11:0] next_length;
  logic next_extra;

  // read data, one cycle after the step, or a header word
  logic issued;
  logic issued_header;
  logic [7:0] issued_keep;
  logic issued_staging;
  logic issued_capture;
  logic [4:0] issued_pdu;
  logic [63:0] issued_word;
  logic [63:0] issued_data;
  logic header_issue;

  // word queue ahead of the gearbox
  logic landed;
  logic [63:0] landed_data;
  logic [7:0] landed_keep;
  logic [63:0] queue_data [4];
  logic [7:0] queue_keep [4];
  logic [2:0] queue_count;
  logic [1:0] queue_head;
  logic queue_pop;
  logic queue_room;

  // released blocks, one a cycle
  logic [4:0] free_entries [3];
  logic [1:0] free_count;

  function automatic logic [3:0] clip(input logic [13:0] count);
    return (count > 14'd15) ? 4'd15 : count[3:0];
  endfunction

  function automatic logic extra_of(input logic [18:0] info);
    return info[17];
  endfunction

  function automatic logic [3:0] length_clip(input logic [18:0] info);
    return info[18] ? 4'd15 : info[8:5];
  endfunction

  assign next_pdu = next_mem[read_pdu];
  assign next_length = info_mem[next_pdu][16:5];
  assign next_extra = extra_of(info_mem[next_pdu]);

  assign lane_room = 4'd8 - {1'b0, read_position[2:0]};
  assign segment_first = left_clip <= lane_room && left_clip <= pdu_clip;
  assign pdu_first = pdu_clip <= lane_room && pdu_clip <= left_clip;
  assign left_fills = left_clip >= lane_room;
  assign pdu_fills = pdu_clip > lane_room;

  // each figure below is needed only where the step leaves it in use, so it
  // is formed from registers alone: the PDU count while the PDU goes on, the
  // segment count while the segment goes on
  logic word_fills;
  logic [3:0] end_bytes;
  logic [2:0] end_lane;
  logic [8:0] word_next;
  logic [13:0] left_after_pdu, left_after_word;
  logic [11:0] pdu_after_word;

  always_comb begin
    for (int i = 0; i < 8; i++)
      step_keep[i] = 3'(i) >= read_position[2:0] && 4'(3'(i) - read_position[2:0]) < left_clip &&
                     4'(3'(i) - read_position[2:0]) < pdu_clip;
    step_segment_end = segment_first;
    step_pdu_end = pdu_first;
    step_cross = !read_staging && read_position[7:3] == 5'h1f && left_fills && pdu_fills;

    word_fills = left_fills && pdu_clip >= lane_room;
    end_bytes = (left_clip < pdu_clip) ? left_clip : pdu_clip;
    end_lane = read_position[2:0] + end_bytes[2:0];
    word_next = read_position[11:3] + 9'd1;
    step_position = word_fills ? {word_next, 3'd0} : {read_position[11:3], end_lane};

    left_after_pdu = read_left - 14'(pdu_clip);
    left_after_word = read_left - 14'(lane_room);
    pdu_after_word = pdu_left - 12'(lane_room);
  end

  assign left_clip_next = pdu_first ? clip(left_after_pdu) : clip(left_after_word);
  assign pdu_clip_next = clip(14'(pdu_after_word));

  logic cross_free;
  logic cross_pending;
  logic [4:0] cross_block;
  logic cross_stall;
  logic end_stall;

  // PDU end in the transmit pass, its side effects one cycle or more later
  logic finish_ready;
  logic finish_go;
  logic [4:0] finish_pdu;
  logic [4:0] finish_block;
  logic [4:0] finish_next;
  logic finish_extra;
  logic finish_sink;
  logic finish_credited;
  logic finish_response;
  logic [3:0] finish_blocks;
  logic [11:0] frame_length;

  // ready at the earliest a cycle after the capture, as finish_room is
  always_ff @(posedge clk) begin
    finish_credited <= info_mem[finish_pdu][0];
    finish_blocks <= info_mem[finish_pdu][4:1];
    finish_response <= kind_mem[finish_pdu][2];
    case (kind_mem[finish_pdu][1:0])
      2'b00: frame_length <= info_mem[finish_pdu][16:5] - 12'd24;
      2'b11: frame_length <= info_mem[finish_pdu][16:5] - 12'd32;
      default: frame_length <= info_mem[finish_pdu][16:5] - 12'd28;
    endcase
  end

  // every condition here only relaxes while a PDU waits, because the other
  // pushers hold off, so the registered copy is safe a cycle late
  logic finish_room;

  always_ff @(posedge clk)
    finish_room <= finish_pending && free_count == 2'd0 && !cross_pending && !credit_release_valid &&
                   (finish_sink || tx_room);

  assign finish_ready = finish_pending && finish_room;
  // the only executor operation while a PDU waits, so no other source is checked
  assign finish_go = finish_ready && op_idle && init_done;

  assign queue_room = 3'(queue_count) + 3'(issued) + 3'(landed) < 3'd4;
  assign step_want = read_active && !read_hold && (read_sink || queue_room);


  assign cross_free = read_commit && read_block != read_pdu;
  assign cross_stall = chain_age != 2'd2 ||
                       cross_free && (free_count > 2'd1 || finish_pending || cross_pending);
  assign end_stall = read_commit && (finish_pending || read_extra && chain_age != 2'd2);
  assign step = step_want && !(step_cross && cross_stall) && !(step_pdu_end && end_stall);

  assign txb_read_enable = step && !read_staging;
  assign txb_read_address = {read_block, read_position[7:3]};
  assign staging_read_enable = step && read_staging;
  assign staging_read_address = {job.slot, read_position[10:3]};
  assign txb_chain_block = read_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= '0;
    end else if (finish_go) begin
      free_count <= 2'(finish_block != finish_pdu) + 2'd1 + 2'(finish_extra);
    end else if (cross_pending) begin
      free_count <= 2'd1;
    end else if (free_count != 2'd0) begin
      free_count <= free_count - 2'd1;
    end
    if (finish_go) begin
      if (finish_block != finish_pdu)
        free_entries <= '{finish_block, finish_pdu, finish_next};
      else
        free_entries <= '{finish_pdu, finish_next, finish_next};
    end else if (cross_pending) begin
      free_entries[0] <= cross_block;
    end else begin
      free_entries[0] <= free_entries[1];
      free_entries[1] <= free_entries[2];
    end
  end

  assign txb_free_valid = free_count != 2'd0;
  assign txb_free_block = free_entries[0];

  // reader state
  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_hold <= 1'b0;
      head_settle <= 1'b0;
      chain_age <= 2'd0;
      issued <= 1'b0;
      issued_header <= 1'b0;
      issued_capture <= 1'b0;
      finish_pending <= 1'b0;
      cross_pending <= 1'b0;
    end else begin
      cross_pending <= step && step_cross && cross_free;
      cross_block <= read_block;
      if (chain_age != 2'd2)
        chain_age <= chain_age + 2'd1;
      if (chain_age == 2'd1)
        read_next <= txb_chain_next;

      issued <= (step && !read_sink) || header_issue;
      issued_header <= header_issue;
      issued_capture <= step && !read_staging && read_position == 12'd0;
      issued_keep <= header_issue ? header_keep : step_keep;
      issued_staging <= read_staging;
      issued_pdu <= read_pdu;

      if (finish_go)
        finish_pending <= 1'b0;
      if (step && read_commit && step_pdu_end) begin
        finish_pending <= 1'b1;
        finish_pdu <= read_pdu;
        finish_block <= read_block;
        finish_next <= read_next;
        finish_extra <= read_extra;
        finish_sink <= read_sink;
      end

      // start or restart a pass
      if (exec_state == EXEC_HEAD && head_pending && op_done) begin
        read_pdu <= record_held.head;
        read_length <= info_mem[record_held.head][16:5];
        read_extra <= extra_of(info_mem[record_held.head]);
        read_position <= position_mem[record_held.head][16:5];
        read_block <= position_mem[record_held.head][4:0];
        start_pdu <= record_held.head;
        start_length <= info_mem[record_held.head][16:5];
        start_extra <= extra_of(info_mem[record_held.head]);
        start_position <= position_mem[record_held.head][16:5];
        start_block <= position_mem[record_held.head][4:0];
        read_left <= job.length;
        left_clip <= clip(job.length);
        read_staging <= 1'b0;
        read_sink <= job.kind == JOB_DISCARD;
        read_commit <= job.kind == JOB_DISCARD;
        head_settle <= 1'b1;
        chain_age <= 2'd0;
      end

      // the bytes left in the PDU a cycle after the loads
      if (head_settle) begin
        pdu_left <= read_length - read_position;
        pdu_clip <= clip(14'(read_length - read_position));
        start_pdu_left <= read_length - read_position;
        start_pdu_clip <= clip(14'(read_length - read_position));
        head_settle <= 1'b0;
        read_active <= 1'b1;
      end
      if (job_take && job_next.kind == JOB_RESEND) begin
        read_staging <= 1'b1;
        read_sink <= 1'b0;
        read_commit <= 1'b0;
        read_position <= '0;
        read_left <= job_next.length;
        left_clip <= clip(job_next.length);
        pdu_clip <= 4'd15;
        read_active <= 1'b1;
      end

      // the transmit pass reads once its header words are queued
      if (exec_state == EXEC_SUM && sums_seen == 2'd2 && job.length != 14'd0) begin
        read_active <= 1'b1;
        read_hold <= 1'b1;
        read_left <= job.length;
        left_clip <= clip(job.length);
        read_commit <= job.kind == JOB_DATA;
        if (read_staging) begin
          read_position <= '0;
        end else begin
          read_pdu <= start_pdu;
          read_length <= start_length;
          read_extra <= start_extra;
          read_position <= start_position;
          read_block <= start_block;
          pdu_left <= start_pdu_left;
          pdu_clip <= start_pdu_clip;
          chain_age <= 2'd0;
        end
      end
      if (exec_state == EXEC_SEND && header_done)
        read_hold <= 1'b0;

      // A discard leaves the sink set, and a control job that follows without
      // a data job between would never pass its header words to the gearbox.
      if (exec_state == EXEC_DISCARD && !read_active && !head_settle)
        read_sink <= 1'b0;

      // a step never meets a start, and comes last as the latest select
      if (step) begin
        read_left <= pdu_first ? left_after_pdu : left_after_word;
        left_clip <= left_clip_next;
        if (step_segment_end) begin
          read_active <= 1'b0;
          read_end_at_pdu <= step_pdu_end;
        end
        if (step_pdu_end && !step_segment_end) begin
          read_pdu <= next_pdu;
          read_block <= next_pdu;
          read_length <= next_length;
          read_extra <= next_extra;
          pdu_left <= next_length;
          pdu_clip <= length_clip(info_mem[next_pdu]);
          read_position <= '0;
          chain_age <= 2'd0;
        end else begin
          read_position <= step_position;
          if (!read_staging) begin
            pdu_left <= pdu_after_word;
            pdu_clip <= pdu_clip_next;
          end
          if (step_cross) begin
            read_block <= read_next;
            chain_age <= 2'd0;
          end
        end
      end
    end
  end

  // PDU type and digest flags from the first word of every PDU
  always_ff @(posedge clk) begin
    if (issued_capture)
      kind_mem[issued_pdu] <= {txb_read_data[7:0] == PDU_CAPSULE_RESP, txb_read_data[8], txb_read_data[9]};
  end

  always_ff @(posedge clk) begin
    if (header_issue)
      issued_word <= header_word;
  end

  assign issued_data = issued_header ? issued_word : issued_staging ? staging_read_data : txb_read_data;

  // one register between the block RAM outputs and the queue

  always_ff @(posedge clk) begin
    if (rst) begin
      landed <= 1'b0;
      queue_count <= '0;
      queue_head <= '0;
    end else begin
      landed <= issued;
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count - 3'(queue_pop) + 3'(landed);
    end
    landed_data <= issued_data;
    landed_keep <= issued_keep;
    if (landed) begin
      queue_data[queue_head + queue_count[1:0]] <= landed_data;
      queue_keep[queue_head + queue_count[1:0]] <= landed_keep;
    end
  end

  // gearbox input from the queue, header words first in the transmit pass
  logic gear_in_valid, gear_in_ready;
  logic gear_cut_valid, gear_cut_ready;
  logic [11:0] gear_cut_length;
  logic gear_out_valid, gear_out_ready;
  logic [63:0] gear_out_data;
  logic [7:0] gear_out_keep;
  logic gear_out_first, gear_out_last;
  logic cut_sent;

  assign header_issue = exec_state == EXEC_SEND && !header_done && queue_room;
  assign gear_in_valid = queue_count != 3'd0 && !read_sink;
  assign queue_pop = gear_in_valid && gear_in_ready;

  always_comb begin
    gear_cut_valid = 1'b0;
    gear_cut_length = job.length[11:0];
    if (!cut_sent) begin
      if (exec_state == EXEC_CHECK && job.length != 14'd0)
        gear_cut_valid = 1'b1;
      if (exec_state == EXEC_SEND) begin
        gear_cut_valid = 1'b1;
        gear_cut_length = header_length_bytes(job) + job.length[11:0];
      end
    end
  end

  pdu_gearbox #(.LENGTH_WIDTH(12)) gearbox (
    .clk, .rst,
    .in_valid(gear_in_valid),
    .in_ready(gear_in_ready),
    .in_data(queue_data[queue_head]),
    .in_keep(queue_keep[queue_head]),
    .cut_valid(gear_cut_valid),
    .cut_ready(gear_cut_ready),
    .cut_length(gear_cut_length),
    .flush(1'b0),
    .out_valid(gear_out_valid),
    .out_ready(gear_out_ready),
    .out_data(gear_out_data),
    .out_keep(gear_out_keep),
    .out_first(gear_out_first),
    .out_last(gear_out_last)
  );

  // checksum pass: IPv4 header, pseudo header and TCP header straight
  // into the adder, the payload through the gearbox
  logic sum_in_valid, sum_in_start, sum_in_last;
  logic [63:0] sum_in_data;
  logic [7:0] sum_in_keep;
  logic sum_valid, sum_start, sum_last;
  logic [63:0] sum_data;
  logic [7:0] sum_keep;
  logic sum_out_valid;
  logic [15:0] sum_out_sum, sum_out_checksum;
  logic header_to_sum;

  assign header_to_sum = exec_state == EXEC_CHECK && !header_done;
  assign gear_out_ready = (exec_state == EXEC_CHECK && header_done &&
                           (job.kind != JOB_DATA || retain_ready)) ||
                          (exec_state == EXEC_SEND && mac_ready);

  always_comb begin
    sum_in_valid = 1'b0;
    sum_in_start = 1'b0;
    sum_in_last = 1'b0;
    sum_in_data = header_word;
    sum_in_keep = header_keep;
    if (header_to_sum) begin
      sum_in_valid = 1'b1;
      sum_in_start = header_step == 4'd0 || header_step == 4'd4;
      sum_in_last = header_step == 4'd3 || header_step == tcp_last && job.length == 14'd0;
    end else if (exec_state == EXEC_CHECK && gear_out_valid && gear_out_ready) begin
      sum_in_valid = 1'b1;
      sum_in_last = gear_out_last;
      sum_in_data = gear_out_data;
      sum_in_keep = gear_out_keep;
    end
  end

  // one register ahead of the adder
  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= sum_in_valid;
    sum_start <= sum_in_start;
    sum_last <= sum_in_last;
    sum_data <= sum_in_data;
    sum_keep <= sum_in_keep;
  end

  csum16_64 checksum (
    .clk, .rst,
    .in_valid(sum_valid),
    .in_start(sum_start),
    .in_last(sum_last),
    .in_odd(1'b0),
    .in_data(sum_data),
    .in_keep(sum_keep),
    .in_seed(32'd0),
    .out_valid(sum_out_valid),
    .out_sum(sum_out_sum),
    .out_checksum(sum_out_checksum)
  );

  // retention writes leave with the checksum pass of new data
  assign retain_valid = exec_state == EXEC_CHECK && header_done && job.kind == JOB_DATA && gear_out_valid;
  assign retain_word = '{data: gear_out_data, keep: gear_out_keep, sof: gear_out_first, eof: gear_out_last};
  assign retain_conn = {PORT, job.conn};
  assign retain_address = job.seq[19:0];

  // transmit pass to the MAC
  assign mac_valid = exec_state == EXEC_SEND && gear_out_valid;
  assign mac_data = gear_out_data;
  assign mac_keep = gear_out_keep;
  assign mac_sof = gear_out_first;
  assign mac_eof = gear_out_last;

  // record operations of the executor, a finished PDU first
  assign exec_op_valid = finish_ready ||
                         (exec_state == EXEC_HEAD && !head_pending) ||
                         (exec_state == EXEC_END && end_pending && !finish_pending);

  always_comb begin
    exec_op = '0;
    exec_op.conn = job.conn;
    exec_op.code = OP_DEQUEUE;
    if (finish_pending) begin
      exec_op.code = OP_DEQUEUE;
    end else if (exec_state == EXEC_HEAD) begin
      exec_op.code = OP_READ;
    end else if (exec_state == EXEC_END) begin
      if (job.kind == JOB_RESEND) begin
        exec_op.code = OP_UPDATE;
        exec_op.clear[FLAG_BLOCKED] = 1'b1;
        exec_op.set[FLAG_RESEND] = 1'b1;
      end else begin
        exec_op.code = OP_PROGRESS;
        exec_op.pdu = read_pdu;
        exec_op.block = read_block;
        exec_op.length = read_position;
        exec_op.write_position = !read_end_at_pdu;
        exec_op.set[FLAG_SPLIT] = !read_end_at_pdu;
        exec_op.clear[FLAG_SPLIT] = read_end_at_pdu;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_release_valid <= 1'b0;
      descriptor_release <= 1'b0;
    end else begin
      if (credit_release_ready)
        credit_release_valid <= 1'b0;
      descriptor_release <= 1'b0;
      if (finish_go) begin
        credit_release_valid <= finish_credited;
        credit_release.port <= PORT;
        credit_release.blocks <= {1'b0, finish_blocks};
        descriptor_release <= finish_response && !finish_sink;
      end
    end
  end

  // the event mux follows registered state only
  assign tx_select_exec = finish_pending || exec_state == EXEC_REPORT && job.report;

  always_comb begin
    tx_push_exec = 1'b0;
    tx_push_exec_data = '0;
    tx_push_exec_data.conn = job.conn;
    tx_push_exec_data.kind = TX_SENT;
    tx_push_exec_data.ack = job.ack;
    if (finish_pending) begin
      tx_push_exec = finish_go && finish_credited && !finish_sink;
      tx_push_exec_data.seq = job_end;
      tx_push_exec_data.release_frame = 1'b1;
      tx_push_exec_data.release_length = frame_length;
    end else if (exec_state == EXEC_REPORT && tx_room) begin
      tx_push_exec = job.report;
      tx_push_exec_data.seq = job.seq;
      tx_push_exec_data.length = 16'(job.length);
      tx_push_exec_data.fin = job.flags[0];
    end
  end

  // executor sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      exec_state <= EXEC_IDLE;
      exec_reported <= 1'b0;
      head_pending <= 1'b0;
      header_done <= 1'b0;
      cut_sent <= 1'b0;
      sums_seen <= '0;
      psh_seen <= 1'b0;
      payload_done <= 1'b0;
      end_pending <= 1'b0;
      exec_slot_free <= 1'b0;
    end else begin
      exec_slot_free <= 1'b0;
      if (gear_cut_valid && gear_cut_ready)
        cut_sent <= 1'b1;
      if (sum_out_valid) begin
        sums_seen <= sums_seen + 2'd1;
        if (sums_seen == 2'd0)
          ip_checksum <= sum_out_checksum;
        else
          tcp_sum <= sum_out_sum;
      end

      case (exec_state)
        EXEC_IDLE: begin
          if (job_valid) begin
            job <= job_next;
            job_end <= job_next.seq + 32'(job_next.length);
            job_tcp_length <= 16'(tcp_header_bytes(job_next.options)) + 16'(job_next.length);
            job_ip_length <= 16'(tcp_header_bytes(job_next.options)) + 16'(job_next.length) + 16'd20;
            exec_reported <= 1'b0;
            header_done <= 1'b0;
            cut_sent <= 1'b0;
            sums_seen <= '0;
            psh_seen <= 1'b0;
            payload_done <= 1'b0;
            ip_checksum <= '0;
            tcp_checksum <= '0;
            header_step <= 4'd0;
            header_select <= select_of(4'd0, job_next.kind != JOB_ARP);
            header_run <= run_of(4'd0, job_next.kind != JOB_ARP);
            case (job_next.kind)
              JOB_DATA, JOB_DISCARD: exec_state <= EXEC_HEAD;
              JOB_ARP: begin
                exec_reported <= 1'b1;
                exec_state <= EXEC_SEND;
              end
              default: exec_state <= EXEC_CHECK;
            endcase
          end
        end

        EXEC_HEAD: begin
          if (exec_op_grant)
            head_pending <= 1'b1;
          if (head_pending && op_done) begin
            head_pending <= 1'b0;
            exec_state <= (job.kind == JOB_DISCARD) ? EXEC_DISCARD : EXEC_CHECK;
          end
        end

        EXEC_CHECK: begin
          if (header_to_sum) begin
            header_step <= header_step + 4'd1;
            header_select <= select_of(header_step + 4'd1, 1'b1);
            header_run <= run_of(header_step + 4'd1, 1'b1);
            if (header_step == tcp_last)
              header_done <= 1'b1;
          end
          if (gear_out_valid && gear_out_ready && gear_out_last)
            payload_done <= 1'b1;
          if (header_done && (job.length == 14'd0 || payload_done)) begin
            exec_state <= EXEC_SUM;
            psh_seen <= job.kind == JOB_DATA && read_end_at_pdu;
          end
        end

        EXEC_SUM: begin
          if (sums_seen == 2'd2) begin
            tcp_checksum <= ~fold_sum(tcp_sum, psh_seen);
            header_done <= 1'b0;
            cut_sent <= 1'b0;
            header_step <= 4'd0;
            header_select <= 4'd0;
            header_run <= RUN_FRAME;
            payload_done <= 1'b0;
            exec_state <= EXEC_REPORT;
          end
        end

        EXEC_REPORT: begin
          if (tx_room && !finish_pending) begin
            exec_reported <= 1'b1;
            exec_state <= EXEC_SEND;
          end
        end

        EXEC_SEND: begin
          if (header_issue) begin
            header_step <= header_step + 4'd1;
            header_select <= header_step + 4'd1;
            if (header_step == {1'b0, frame_words})
              header_done <= 1'b1;
          end
          if (mac_valid && mac_ready && gear_out_last) begin
            end_pending <= job.kind == JOB_DATA || job.kind == JOB_RESEND;
            exec_state <= EXEC_END;
          end
        end

        EXEC_DISCARD: begin
          if (!read_active && !head_settle) begin
            end_pending <= 1'b1;
            exec_state <= EXEC_END;
          end
        end

        default: begin
          if (exec_op_grant && !finish_pending)
            end_pending <= 1'b0;
          if (!finish_pending && (!end_pending || exec_op_grant)) begin
            exec_slot_free <= job.kind == JOB_RESEND;
            exec_state <= EXEC_IDLE;
          end
        end
      endcase
    end
    exec_slot_index <= job.slot;
  end

endmodule
