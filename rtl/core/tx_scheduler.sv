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
  input  logic ring_open,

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
  output logic resent,

  output logic busy
);

  localparam int N = CONNECTIONS_PER_PORT;
  localparam int INDEX_BITS = $clog2(N);

  typedef logic [INDEX_BITS-1:0] index_t;

  // The builder's PDUs and the wakes land in registers of their own. The
  // front end's sources are offered a cycle ahead of the take instead, so
  // every ready is a flip-flop and no input reaches an output through logic.
  logic init_done;
  logic pdu_held_valid, wake_held_valid;
  logic pdu_take, wake_take;
  pdu_ready_t pdu_in;
  local_t wake_in;

  tx_scheduler_hold #(.WIDTH($bits(pdu_ready_t))) pdu_hold (
    .clk, .rst, .open(init_done),
    .in_valid(pdu_valid), .in_data(pdu), .in_ready(pdu_ready),
    .out_valid(pdu_held_valid), .out_data(pdu_in), .out_take(pdu_take)
  );

  tx_scheduler_hold #(.WIDTH($bits(local_t))) wake_hold (
    .clk, .rst, .open(init_done),
    .in_valid(wake_valid), .in_data(wake_conn), .in_ready(wake_ready),
    .out_valid(wake_held_valid), .out_data(wake_in), .out_take(wake_take)
  );

  function automatic logic [15:0] fold_sum(input logic [15:0] sum, input logic add_psh);
    logic [16:0] total;
    total = 17'(sum) + (add_psh ? 17'd8 : 17'd0);
    return total[15:0] + 16'(total[16]);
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

  // an operation reads two cycles after the write of the one before, so
  // the read and write ports never meet and need no collision logic
  (* ram_style = "block", no_rw_check *)
  record_t records [N];
  record_t record_read;
  record_t record_held;
  record_t record_next;
  logic request_write;
  index_t request_index;
  logic request_value;

  logic [18:0] info_mem [32];
  logic [4:0] next_mem [32];
  logic [16:0] position_mem [32];
  logic [3:0] kind_mem [32];

  op_t op_in;
  op_t op_held;
  logic op_accept;
  logic [1:0] op_stage;
  logic op_done;
  logic op_write;

  // ring_open a cycle late, and a ring copy cut before its last word
  logic ring_held, retain_owed;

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
      request_write <= 1'b0;
    end else begin
      case (op_stage)
        2'd0: if (op_accept) op_stage <= 2'd1;
        2'd1: op_stage <= 2'd2;
        2'd2: op_stage <= 2'd3;
        default: op_stage <= 2'd0;
      endcase
      request_write <= op_write;
    end
    // the request bit follows its record a cycle later, off the record path
    request_index <= op_held.conn[INDEX_BITS-1:0];
    request_value <= request_bit(record_next);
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
    wake_op.conn = wake_in;
    wake_op.clear[FLAG_BLOCKED] = 1'b1;

    enqueue_op = '0;
    enqueue_op.code = OP_ENQUEUE;
    enqueue_op.conn = pdu_in.conn;
    enqueue_op.pdu = pdu_in.first_block;
    enqueue_op.length = pdu_in.length;
    enqueue_op.blocks = pdu_in.blocks;
    enqueue_op.credited = pdu_in.credited;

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
    end else if (wake_held_valid) begin
      wake_op_grant = op_idle;
      op_in = wake_op;
    end else if (pdu_held_valid) begin
      enqueue_op_grant = op_idle;
      op_in = enqueue_op;
    end else begin
      sweep_op_grant = op_idle && sweep_op_valid;
    end
    op_accept = exec_op_grant || front_op_grant || wake_op_grant || enqueue_op_grant ||
                sweep_op_grant;
  end

  assign wake_take = wake_op_grant;
  assign pdu_take = enqueue_op_grant;

  // init sweep after reset, then a periodic sweep that clears every
  // blocked flag so that a connection waiting on its window is tried again.
  // both walk the same index, which is back at zero when the init sweep ends
  logic sweeping;
  index_t sweep_index;
  logic [$clog2(RETRY_CYCLES)-1:0] retry_count;

  always_comb begin
    sweep_op = '0;
    sweep_op.code = init_done ? OP_UPDATE : OP_CLEAR;
    sweep_op.conn = local_t'(sweep_index);
    sweep_op.clear[FLAG_BLOCKED] = 1'b1;
    sweep_op_valid = sweeping;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
      sweeping <= 1'b0;
      sweep_index <= '0;
      retry_count <= '0;
    end else begin
      retry_count <= retry_count + 1'b1;
      if (init_done && retry_count == '1)
        sweeping <= 1'b1;
      if (sweep_op_grant) begin
        sweep_index <= sweep_index + 1'b1;
        if (sweep_index == index_t'(N - 1)) begin
          init_done <= 1'b1;
          sweeping <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk)
    busy <= rst || !init_done;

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

  // the slot being filled is never the one being read
  (* no_rw_check *)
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

  assign fetch_conn = {PORT, slot_conn[issue_pointer]};
  assign fetch_address = slot_seq[issue_pointer][19:0];
  assign fetch_length = {1'b0, slot_length[issue_pointer]};
  assign fetch_id = issue_pointer;

  slot_state_t slot_next [2];
  logic issue_next, fill_next;

  always_comb begin
    slot_next = slot_state;
    issue_next = issue_pointer;
    fill_next = fill_pointer;
    if (slot_allocate)
      slot_next[allocate_pointer] = SLOT_WAIT;
    if (fetch_valid && fetch_ready) begin
      slot_next[issue_pointer] = SLOT_FILL;
      issue_next = !issue_pointer;
    end
    if (return_valid && return_ready && (return_word.eof || return_error)) begin
      slot_next[fill_pointer] = SLOT_DONE;
      fill_next = !fill_pointer;
    end
    if (exec_slot_free)
      slot_next[exec_slot_index] = SLOT_FREE;
    if (front_slot_free)
      slot_next[front_slot] = SLOT_FREE;
  end

  always_ff @(posedge clk) begin
    if (return_valid && return_ready)
      staging[{fill_pointer, fill_word}] <= return_word.data;
    if (staging_read_enable)
      staging_read_data <= staging[staging_read_address];
    else
      staging_read_data <= '0;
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
      fetch_valid <= 1'b0;
      return_ready <= 1'b0;
    end else begin
      slot_state <= slot_next;
      issue_pointer <= issue_next;
      fill_pointer <= fill_next;
      fetch_valid <= slot_next[issue_next] == SLOT_WAIT;
      return_ready <= slot_next[fill_next] == SLOT_FILL;
      if (slot_allocate) begin
        slot_conn[allocate_pointer] <= allocate_conn;
        slot_seq[allocate_pointer] <= allocate_seq;
        slot_length[allocate_pointer] <= allocate_length;
        slot_error[allocate_pointer] <= 1'b0;
        allocate_pointer <= !allocate_pointer;
      end
      if (return_valid && return_ready) begin
        fill_word <= fill_word + 8'd1;
        if (return_error)
          slot_error[fill_pointer] <= 1'b1;
        if (return_word.eof || return_error)
          fill_word <= '0;
      end
      if (slot_take) begin
        slot_taken[take_pointer] <= 1'b1;
        take_pointer <= !take_pointer;
      end
      if (exec_slot_free)
        slot_taken[exec_slot_index] <= 1'b0;
      if (front_slot_free)
        slot_taken[front_slot] <= 1'b0;
    end
  end

  // round robin over connections with work

  logic winner_valid;
  index_t winner;
  logic winner_take;

  tx_scheduler_arbiter #(.CONNECTIONS(N)) round_robin (
    .clk, .rst,
    .write_valid(request_write),
    .write_index(request_index),
    .write_bit(request_value),
    .take(winner_take),
    .winner_valid,
    .winner
  );

  // transmit event register to conn_state

  logic tx_push_exec, tx_push_front;
  tx_event_t tx_push_exec_data, tx_push_front_data;
  logic tx_push;
  tx_event_t tx_push_data;
  logic tx_room;
  logic tx_select_exec;

  assign tx_room = !tx_valid;
  assign tx_push = tx_push_exec || tx_push_front;
  assign tx_push_data = tx_select_exec ? tx_push_exec_data : tx_push_front_data;

  always_ff @(posedge clk) begin
    if (rst)
      tx_valid <= 1'b0;
    else if (tx_push)
      tx_valid <= 1'b1;
    else if (tx_ready)
      tx_valid <= 1'b0;
    // loaded in every free cycle, so that no push decision drives the
    // enables of the whole event
    if (!tx_valid)
      tx_event <= tx_push_data;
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
  window_t gap;
  logic [10:0] want, send_length;
  logic eligible;
  logic [11:0] control_length;
  logic control_nonzero;
  logic control_bytes;
  logic fetch_repeat;

  // sequence number of the job, from the request or the context. every
  // holder but the control request is zero unless it belongs to the
  // decision, and new data leaves at SND.MAX only when it equals SND.NXT. an
  // ACK request carries the SND.NXT of its own time, which is masked because
  // the context is newer
  logic [31:0] front_seq;
  logic [31:0] slot_seq_held;
  logic use_next;
  logic use_request;

  always_ff @(posedge clk)
    front_seq <= reset_held.seq | slot_seq_held |
                 (use_next ? front_context.snd_nxt : use_request ? request_held.seq : 32'd0);

  // decision outcome
  logic apply_update, apply_event, apply_fetch, apply_job, apply_error, apply_free;
  op_t update_op;
  tx_event_t event_data;
  logic [31:0] decided_fetch_seq;
  logic [11:0] decided_fetch_length;

  logic decide_update, decide_event, decide_fetch, decide_job, decide_error, decide_free, decide_rst;
  logic decide_again;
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
  // A retransmission request waits while both slots are busy. Slots only
  // free up between the offer and the take, because none is allocated while
  // the front end is idle.
  logic offer_open;
  logic control_repeat;

  // A go-back decided just ahead of a timeout's request already fetches the
  // segment at SND.UNA, and both would leave, so such a request takes no slot
  // and does not wait for one. 20 bits tell apart any two sequence numbers
  // that the ring holds. The slot may be freed before the decision, but only
  // once its segment has left.
  assign control_repeat = slot_state[0] != SLOT_FREE && slot_conn[0] == control.conn &&
                          slot_seq[0][19:0] == control.seq[19:0] ||
                          slot_state[1] != SLOT_FREE && slot_conn[1] == control.conn &&
                          slot_seq[1][19:0] == control.seq[19:0];

  assign control_nonzero = control.length != 32'd0;
  assign control_usable = control_valid &&
                          !(control.kind == CONTROL_RETRANSMIT && control_nonzero && !slot_free_now &&
                            !control_repeat);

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

  // an offer made while the front end is idle and takes nothing holds in the
  // next cycle, which then starts with the offered source
  logic control_offer, arp_offer, reset_offer;

  // a SYN-ACK may find work of the number's previous connection still queued.
  // it then discards that work and runs again before it opens the new
  // connection, and nothing but a slot is taken in between
  logic control_again;
  logic old_work;

  assign offer_open = front_start && !slot_take && !winner_take && !control_again;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_offer <= 1'b0;
      arp_offer <= 1'b0;
      reset_offer <= 1'b0;
    end else begin
      control_offer <= offer_open && !control_offer && !arp_offer && !reset_offer && control_usable;
      arp_offer <= offer_open && !control_offer && !arp_offer && !reset_offer && !control_usable && arp_valid;
      reset_offer <= offer_open && !control_offer && !arp_offer && !reset_offer && !control_usable && !arp_valid &&
                     reset_valid;
    end
  end

  assign control_ready = control_offer && !rst;
  assign arp_ready = arp_offer && !rst;
  assign reset_ready = reset_offer && !rst;
  // a request that waited in the cycle before holds off the slot and the winner, so it gets the next offer.
  // a connection that always has data would otherwise win every idle cycle and hold back the port's rsts
  logic request_waiting;

  always_ff @(posedge clk)
    if (rst)
      request_waiting <= 1'b0;
    else
      request_waiting <= control_usable || arp_valid || reset_valid;

  assign slot_take = front_start && (control_again || !request_waiting && !control_offer && !arp_offer &&
                     !reset_offer) && slot_ready_now;
  assign winner_take = front_start && !request_waiting && !control_offer && !arp_offer && !reset_offer &&
                       !control_again && !slot_ready_now && winner_valid;

  // registered a cycle after the clear test. A transmit event pushed in that
  // cycle can only be the end of a PDU, whose release only makes the window
  // of the answer smaller than it is.
  always_ff @(posedge clk)
    if (rst)
      query_valid <= 1'b0;
    else
      query_valid <= front_state == FRONT_QUERY && query_clear && !(query_valid && query_ready);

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

  // one compare chain serves new data and the resend of rule 1, because
  // only one of them applies. every difference of sequence numbers here is
  // below 2**21, so 21 bits decide it.
  // the wanted length is at most the MSS, so 11 bits hold it
  logic usable_fits;
  logic want_large;
  logic [10:0] want_low;

  assign want_large = gap_zero ? |front_record.bytes[13:11] : |gap[WINDOW_BITS-1:11];
  assign want_low = gap_zero ? front_record.bytes[10:0] : gap[10:0];
  assign usable_fits = |front_context.usable[WINDOW_BITS-1:11] || front_context.usable[10:0] >= want;

  always_ff @(posedge clk) begin
    flight_zero <= front_context.snd_nxt[WINDOW_BITS-1:0] == front_context.snd_una[WINDOW_BITS-1:0];
    usable_zero <= front_context.usable == '0;
    gap <= window_t'(front_context.snd_max - front_context.snd_nxt);
    gap_zero <= front_context.snd_max[WINDOW_BITS-1:0] == front_context.snd_nxt[WINDOW_BITS-1:0];
    slot_psh <= window_t'(front_context.snd_max - front_seq) == window_t'(slot_length[front_slot]);
    control_length <= (|request_held.length[31:11] || request_held.length[10:0] > MSS_LIMIT[10:0]) ?
                      MSS_LIMIT : request_held.length[11:0];

    want <= (want_large || want_low > front_context.mss) ? front_context.mss : want_low;

    eligible <= usable_fits || (flight_zero && !usable_zero);
    send_length <= usable_fits ? want : front_context.usable[10:0];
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
    // each address source is zero unless it is this decision's own
    base.mac = front_context.remote_mac | arp_held.mac | reset_held.remote_mac;
    base.ip = front_context.remote_ip | arp_held.ip | reset_held.remote_ip;
    base.seq = front_seq;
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
    decide_rst = 1'b0;
    decide_again = 1'b0;
    decide_op = '0;
    decide_op.code = OP_UPDATE;
    decide_op.conn = front_conn;
    decide_job_data = base;
    decide_fetch_seq = front_seq;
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
            // a segment chosen before the abort may have moved SND.MAX since
            // the request was formed, and the query follows its report
            decide_job_data.seq = front_context.snd_max;
            decide_job_data.flags = FLAG_RST | FLAG_ACK;
            decide_job_data.window = '0;
            // conn_state frees the tcb only on this report, so an rst that
            // sends nothing reports from here
            decide_event = request_held.quiet || !exists;
            decide_rst = 1'b1;
          end
          CONTROL_SYN_ACK: begin
            if (front_record.flags[FLAG_DEAD] && (front_record.bytes != 14'd0 || old_work)) begin
              decide_again = 1'b1;
              decide_update = front_record.bytes != 14'd0;
              decide_job = front_record.bytes != 14'd0;
              decide_job_data.kind = JOB_DISCARD;
              decide_job_data.length = front_record.bytes;
              decide_job_data.report = 1'b0;
              decide_op.subtract = front_record.bytes;
            end else begin
              decide_update = 1'b1;
              decide_op.clear = '1;
              decide_job = exists;
              decide_job_data.flags = FLAG_SYN | FLAG_ACK;
              decide_job_data.options = front_context.wscale_ok ? OPTIONS_SCALE : OPTIONS_MSS;
            end
          end
          CONTROL_FIN: begin
            if (front_record.bytes != 14'd0) begin
              decide_update = 1'b1;
              decide_op.set[FLAG_FIN_PENDING] = 1'b1;
            end else begin
              decide_job = exists;
              decide_job_data.flags = FLAG_FIN | FLAG_ACK;
            end
          end
          CONTROL_PROBE: begin
            decide_job = exists;
          end
          CONTROL_RETRANSMIT: begin
            decide_fetch = control_bytes && !fetch_repeat;
          end
          default: begin
            decide_job = exists;
          end
        endcase
      end

      SOURCE_ARP: begin
        decide_job = 1'b1;
        decide_job_data.kind = JOB_ARP;
      end

      SOURCE_RESET: begin
        decide_job = 1'b1;
        decide_job_data.kind = JOB_CONTROL;
        decide_job_data.window = '0;
        decide_job_data.report = 1'b0;
        decide_job_data.local_port = reset_held.local_port;
        decide_job_data.remote_port = reset_held.remote_port;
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
          if (fetch_conn_busy || !eligible) begin
            decide_op.set[FLAG_BLOCKED] = 1'b1;
          end else if (slot_free_now) begin
            decide_fetch = 1'b1;
            decide_fetch_length = 12'(send_length);
            decide_op.clear[FLAG_RESEND] = 1'b1;
          end
        end else if (front_record.bytes != 14'd0) begin
          decide_op.clear[FLAG_RESEND] = 1'b1;
          if (!ring_held) begin
            // no new data without a ring to keep it, the retry sweep tries again
            decide_op.set[FLAG_BLOCKED] = 1'b1;
          end else if (eligible) begin
            decide_job = 1'b1;
            decide_job_data.kind = JOB_DATA;
            decide_job_data.length = 14'(send_length);
            decide_op.subtract = 14'(send_length);
          end else begin
            decide_op.set[FLAG_BLOCKED] = 1'b1;
            decide_event = 1'b1;
          end
        end else if (front_record.flags[FLAG_FIN_PENDING]) begin
          decide_op.clear[FLAG_FIN_PENDING] = 1'b1;
          decide_op.clear[FLAG_RESEND] = 1'b1;
          decide_job = 1'b1;
          decide_job_data.flags = FLAG_FIN | FLAG_ACK;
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
      control_again <= 1'b0;
    end else begin
      if (job_take)
        job_valid <= 1'b0;

      case (front_state)
        FRONT_IDLE: begin
          prepare_count <= 2'd0;
          if (front_start) begin
            need_query <= 1'b1;
            front_record <= '0;
            use_request <= 1'b0;
            arp_held <= '0;
            reset_held <= '0;
            slot_seq_held <= '0;
            use_next <= 1'b0;
            front_context.remote_mac <= '0;
            front_context.remote_ip <= '0;
            if (control_offer) begin
              source <= SOURCE_CONTROL;
              request_held <= control;
              use_request <= 1'b1;
              fetch_repeat <= control_repeat;
              control_bytes <= control_nonzero;
              use_next <= control.kind == CONTROL_ACK || control.kind > CONTROL_RETRANSMIT;
              front_conn <= control.conn;
              need_query <= !(control.kind == CONTROL_RST && control.quiet) &&
                            control.kind != CONTROL_RETRANSMIT;
              front_state <= (control.kind == CONTROL_FIN || control.kind == CONTROL_SYN_ACK) ? FRONT_READ :
                             (control.kind == CONTROL_RST && control.quiet ||
                              control.kind == CONTROL_RETRANSMIT) ? FRONT_PREPARE : FRONT_QUERY;
            end else if (arp_offer) begin
              source <= SOURCE_ARP;
              arp_held <= arp;
              front_state <= FRONT_PREPARE;
            end else if (reset_offer) begin
              source <= SOURCE_RESET;
              reset_held <= reset_request;
              front_state <= FRONT_PREPARE;
            end else if (slot_take) begin
              source <= SOURCE_SLOT;
              front_slot <= take_pointer;
              slot_seq_held <= slot_seq[take_pointer];
              front_conn <= slot_conn[take_pointer];
              need_query <= !slot_error[take_pointer];
              front_state <= slot_error[take_pointer] ? FRONT_PREPARE : FRONT_READ;
            end else if (control_again) begin
              // the SYN-ACK request is still held, since only a slot was
              // taken in between
              control_again <= 1'b0;
              source <= SOURCE_CONTROL;
              use_request <= 1'b1;
              front_conn <= request_held.conn;
              front_state <= FRONT_READ;
            end else if (winner_take) begin
              source <= SOURCE_ARBITER;
              front_conn <= local_t'(winner);
              use_next <= 1'b1;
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
          old_work <= pdu_valid && pdu.conn == front_conn || pdu_held_valid && pdu_in.conn == front_conn ||
                      fetch_conn_busy;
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
          event_data <= '{conn: front_conn, kind: decide_rst ? TX_SENT : TX_BLOCKED, rst: decide_rst, default: '0};
          control_again <= decide_again;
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

  // an rst report waits until no job of its connection is left in the executor
  assign tx_push_front = front_state == FRONT_APPLY && apply_event && !tx_push_exec && !finish_pending && tx_room &&
                         !(event_data.rst && exec_busy && exec_conn == front_conn);
  assign tx_push_front_data = event_data;

  assign slot_allocate = front_state == FRONT_APPLY && apply_fetch;
  assign allocate_conn = front_conn;
  assign allocate_seq = decided_fetch_seq;
  assign allocate_length = decided_fetch_length;

  assign front_slot_free = front_state == FRONT_APPLY && apply_free;
  logic cut_error;
  local_t cut_conn;

  always_ff @(posedge clk) begin
    if (rst)
      ring_error_valid <= 1'b0;
    else
      ring_error_valid <= front_state == FRONT_APPLY && apply_error || cut_error;
    ring_error_conn <= (front_state == FRONT_APPLY && apply_error) ? front_conn : cut_conn;
  end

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
  piece_t header_piece;
  logic header_checking;
  logic [3:0] header_last;
  logic header_done;
  logic [63:0] header_word;
  logic [2:0] header_lane;
  logic [3:0] header_count;
  // sums kept uncomplemented, all ones (a zero field) in the checksum pass
  logic [15:0] ip_sum;
  logic [15:0] tcp_total;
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
    .ip_sum,
    .tcp_sum(tcp_total),
    .tcp_length(job_tcp_length),
    .ip_length(job_ip_length),
    .piece(header_piece),
    .checking(header_checking),
    .word(header_word),
    .lane(header_lane),
    .count(header_count)
  );

  // header pieces of each step. the checksum pass sends the IPv4 header
  // (20 bytes), then the pseudo header tail, the addresses and the TCP
  // header. the piece is registered with the step.
  function automatic piece_t piece_of(input logic [3:0] step, input logic checking, input logic reply);
    if (checking) begin
      case (step)
        4'd0: return PIECE_TYPE;
        4'd1: return PIECE_FRAGMENT;
        4'd2, 4'd5: return PIECE_PORT_IP;
        4'd3, 4'd6: return PIECE_REMOTE_IP;
        4'd4: return PIECE_PSEUDO;
        4'd7: return PIECE_PORTS;
        4'd8: return PIECE_ACK;
        4'd9: return PIECE_CHECKSUM;
        default: return PIECE_SCALE;
      endcase
    end
    if (reply) begin
      case (step)
        4'd0, 4'd6: return PIECE_REMOTE_MAC;
        4'd1, 4'd4: return PIECE_PORT_MAC;
        4'd2: return PIECE_TYPE;
        4'd3: return PIECE_FRAGMENT;
        4'd5: return PIECE_PORT_IP;
        default: return PIECE_REMOTE_IP;
      endcase
    end
    return piece_t'(step);
  endfunction

  always_comb begin
    if (job.kind == JOB_ARP)
      header_last = 4'd7;
    else
      header_last = 4'(header_checking) + ((job.options == OPTIONS_SCALE) ? 4'd9 : 4'd8);
  end

  // payload reader over TXB or the staging buffer
  logic read_active;
  logic read_hold;
  logic head_fetch;
  logic head_settle;
  logic read_commit;
  logic read_staging;
  logic read_sink;
  logic [4:0] read_pdu;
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

  // the transmit pass of new data reads the record head again
  logic reread;

  logic [3:0] lane_room;
  logic segment_first;
  logic pdu_first;
  logic left_fills;
  logic pdu_fills;
  logic [3:0] step_count;
  logic step_segment_end;
  logic step_pdu_end;
  logic step_cross;
  logic [11:0] step_position;
  logic step_want;
  logic step;
  logic [3:0] left_clip_next;
  logic [3:0] pdu_clip_next;

  // the next PDU of the chain and its figures, registered. a crossing
  // comes three or more steps after the PDU starts, because every PDU holds
  // at least 24 bytes, and the next PDU was listed before the segment was
  // decided, so the copies are current when used.
  logic [4:0] next_pdu;
  logic [11:0] next_length;
  logic next_extra;
  logic [3:0] next_clip;

  // read data, one cycle after the step, or a header word
  logic issued;
  logic [2:0] issued_lane;
  logic [3:0] issued_count;
  logic issued_last;
  logic header_run_end;
  logic issued_txb;
  logic issued_capture;
  logic [4:0] issued_pdu;
  logic [63:0] issued_word;
  logic [63:0] issued_data;
  logic header_issue;

  // word queue ahead of the gearbox
  logic landed;
  logic [63:0] landed_data;
  logic [2:0] landed_lane;
  logic [3:0] landed_count;
  logic landed_last;
  logic [63:0] queue_data [4];
  logic [2:0] queue_lane [4];
  logic [3:0] queue_bytes [4];
  logic queue_last [4];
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

  always_ff @(posedge clk) begin
    next_pdu <= next_mem[read_pdu];
    next_length <= info_mem[next_mem[read_pdu]][16:5];
    next_extra <= extra_of(info_mem[next_mem[read_pdu]]);
    next_clip <= length_clip(info_mem[next_mem[read_pdu]]);
  end

  assign lane_room = 4'd8 - {1'b0, read_position[2:0]};
  assign segment_first = left_clip <= lane_room && left_clip <= pdu_clip;
  assign pdu_first = pdu_clip <= lane_room && pdu_clip <= left_clip;
  assign left_fills = left_clip >= lane_room;
  assign pdu_fills = pdu_clip > lane_room;

  // the PDU count is needed only while the PDU goes on, so it is formed from
  // registers alone. the segment count takes the bytes of the step through
  // one subtraction.
  logic word_fills;
  logic [3:0] end_bytes;
  logic [2:0] end_lane;
  logic [8:0] word_next;
  logic [3:0] step_bytes;
  logic [13:0] left_after_step;
  logic [11:0] pdu_after_word;

  always_comb begin
    end_bytes = (left_clip < pdu_clip) ? left_clip : pdu_clip;
    step_count = (end_bytes < lane_room) ? end_bytes : lane_room;
    step_segment_end = segment_first;
    step_pdu_end = pdu_first;
    step_cross = !read_staging && read_position[7:3] == 5'h1f && left_fills && pdu_fills;

    word_fills = left_fills && pdu_clip >= lane_room;
    end_lane = read_position[2:0] + end_bytes[2:0];
    word_next = read_position[11:3] + 9'd1;
    step_position = word_fills ? {word_next, 3'd0} : {read_position[11:3], end_lane};

    // the segment count is of no use once the segment ends, so the step
    // takes the PDU's bytes whenever they end within the word
    step_bytes = (pdu_clip <= lane_room) ? pdu_clip : lane_room;
    left_after_step = read_left - 14'(step_bytes);
    // the head load leaves the PDU length here, less its position a cycle later
    pdu_after_word = pdu_left - (head_settle ? read_position : 12'(lane_room));
  end

  assign left_clip_next = clip(left_after_step);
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
  logic finish_term;
  logic [3:0] finish_blocks;
  logic [11:0] finish_length;
  logic [11:0] frame_length;

  // the descriptor of the PDU being read, the only read port of the info
  // table besides that of the next PDU
  logic [18:0] current_info;

  assign current_info = info_mem[read_pdu];

  // ready at the earliest a cycle after the capture, as finish_room is
  always_ff @(posedge clk) begin
    finish_response <= kind_mem[finish_pdu][2];
    finish_term <= kind_mem[finish_pdu][3];
    frame_length <= finish_length -
                    {6'd0, 4'd6 + 4'(kind_mem[finish_pdu][1]) + 4'(kind_mem[finish_pdu][0]), 2'd0};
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

  logic [1:0] free_count_next;

  always_comb begin
    if (finish_go)
      free_count_next = 2'(finish_block != finish_pdu) + 2'd1 + 2'(finish_extra);
    else if (cross_pending)
      free_count_next = 2'd1;
    else if (free_count != 2'd0)
      free_count_next = free_count - 2'd1;
    else
      free_count_next = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= '0;
      txb_free_valid <= 1'b0;
    end else begin
      free_count <= free_count_next;
      txb_free_valid <= free_count_next != 2'd0;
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

  assign txb_free_block = free_entries[0];

  // reader state
  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_hold <= 1'b0;
      head_fetch <= 1'b0;
      head_settle <= 1'b0;
      chain_age <= 2'd0;
      issued <= 1'b0;
      issued_capture <= 1'b0;
      finish_pending <= 1'b0;
      cross_pending <= 1'b0;
      read_sink <= 1'b0;
    end else begin
      cross_pending <= step && step_cross && cross_free;
      cross_block <= read_block;
      if (chain_age != 2'd2)
        chain_age <= chain_age + 2'd1;
      if (chain_age == 2'd1)
        read_next <= txb_chain_next;

      issued <= (step && !read_sink) || header_issue;
      issued_capture <= step && !read_staging && read_position == 12'd0;
      issued_lane <= header_issue ? header_lane : read_position[2:0];
      issued_count <= header_issue ? header_count : step_count;
      issued_last <= header_issue ? header_run_end : step_segment_end;
      issued_txb <= !header_issue && !read_staging;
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
        finish_credited <= current_info[0];
        finish_blocks <= current_info[4:1];
        finish_length <= current_info[16:5];
      end

      // start a pass over TXB
      if (head_pending && op_done) begin
        read_pdu <= record_held.head;
        read_position <= position_mem[record_held.head][16:5];
        read_block <= position_mem[record_held.head][4:0];
        read_left <= job.length;
        left_clip <= clip(job.length);
        read_staging <= 1'b0;
        read_sink <= job.kind == JOB_DISCARD;
        read_commit <= job.kind == JOB_DISCARD || reread;
        read_hold <= job.kind != JOB_DISCARD;
        head_fetch <= 1'b1;
        chain_age <= 2'd0;
      end

      // the PDU length a cycle after the loads, less the position a cycle later
      if (head_fetch) begin
        pdu_left <= current_info[16:5];
        read_extra <= extra_of(current_info);
        head_fetch <= 1'b0;
        head_settle <= 1'b1;
      end
      if (head_settle) begin
        pdu_left <= pdu_after_word;
        pdu_clip <= pdu_clip_next;
        head_settle <= 1'b0;
        read_active <= 1'b1;
      end
      // a resend reads the staging buffer from the first cycle of its
      // checksum pass, which always starts with header step 0
      if (exec_state == EXEC_CHECK && header_checking && header_step == 4'd0 && job.kind == JOB_RESEND &&
          !read_active) begin
        read_staging <= 1'b1;
        read_sink <= 1'b0;
        read_commit <= 1'b0;
        read_position <= '0;
        read_left <= job.length;
        left_clip <= clip(job.length);
        pdu_clip <= 4'd15;
        read_active <= 1'b1;
        read_hold <= 1'b1;
      end

      // A discard leaves the sink set, and a control job that follows without
      // a data job between would never pass its header words to the gearbox.
      if (exec_state == EXEC_DISCARD && !read_active && !head_fetch && !head_settle)
        read_sink <= 1'b0;

      // the transmit pass reads once its header words are queued
      if (exec_state == EXEC_SUM && sums_seen == 2'd2 && job.length != 14'd0 && read_staging) begin
        read_active <= 1'b1;
        read_hold <= 1'b1;
        read_left <= job.length;
        left_clip <= clip(job.length);
        read_commit <= 1'b0;
        read_position <= '0;
      end
      if ((exec_state == EXEC_CHECK || exec_state == EXEC_SEND) && header_done)
        read_hold <= 1'b0;

      // a step never meets a start, and comes last as the latest select
      if (step) begin
        read_left <= left_after_step;
        left_clip <= left_clip_next;
        if (step_segment_end) begin
          read_active <= 1'b0;
          read_end_at_pdu <= step_pdu_end;
        end
        if (step_pdu_end && !step_segment_end) begin
          read_pdu <= next_pdu;
          read_block <= next_pdu;
          read_extra <= next_extra;
          pdu_left <= next_length;
          pdu_clip <= next_clip;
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
      kind_mem[issued_pdu] <= {txb_read_data[7:0] == PDU_C2H_TERM, txb_read_data[7:0] == PDU_CAPSULE_RESP,
                               txb_read_data[8], txb_read_data[9]};
  end

  // the header word and the staging output are zero when not in use, so
  // the three sources meet in one LUT a bit
  always_ff @(posedge clk)
    issued_word <= header_issue ? header_word : '0;

  assign issued_data = issued_word | staging_read_data |
                       (issued_txb ? txb_read_data : 64'd0);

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
    landed_lane <= issued_lane;
    landed_count <= issued_count;
    landed_last <= issued_last;
    if (landed) begin
      queue_data[queue_head + queue_count[1:0]] <= landed_data;
      queue_lane[queue_head + queue_count[1:0]] <= landed_lane;
      queue_bytes[queue_head + queue_count[1:0]] <= landed_count;
      queue_last[queue_head + queue_count[1:0]] <= landed_last;
    end
  end

  // gearbox input from the queue, header words first in both passes
  logic gear_in_valid, gear_in_ready;
  logic gear_out_valid, gear_out_ready;
  logic [63:0] gear_out_data;
  logic [7:0] gear_out_keep;
  logic gear_out_first, gear_out_last;
  logic [3:0] check_words;
  logic retain_open;

  // copies of exec_state == EXEC_CHECK and EXEC_SEND, of job.kind == JOB_DATA
  // and of retain_open, kept as flip-flops so that the gearbox's ready, which
  // reaches the word queue in the same cycle, starts from registers
  logic in_check, in_send, job_is_data, retain_open_held;
  logic retain_data_take, job_closed;

  assign header_issue = (exec_state == EXEC_CHECK || exec_state == EXEC_SEND) && !header_done && queue_room;
  assign gear_in_valid = queue_count != 3'd0 && !read_sink;
  assign queue_pop = gear_in_valid && gear_in_ready;

  // a run ends with the IPv4 header of the checksum pass, or with the last
  // header piece of a segment without payload, or with its last payload word
  assign header_run_end = header_checking && header_step == 4'd3 ||
                          header_step == header_last && job.length == 14'd0;

  tx_scheduler_gearbox gearbox (
    .clk, .rst,
    .in_valid(gear_in_valid),
    .in_ready(gear_in_ready),
    .in_data(queue_data[queue_head]),
    .in_lane(queue_lane[queue_head]),
    .in_count(queue_bytes[queue_head]),
    .in_last(queue_last[queue_head]),
    .out_valid(gear_out_valid),
    .out_ready(gear_out_ready),
    .out_data(gear_out_data),
    .out_keep(gear_out_keep),
    .out_first(gear_out_first),
    .out_last(gear_out_last),
    .send(in_send),
    .send_valid(mac_valid)
  );

  // both checksum runs leave the gearbox with the masked bytes dropped and
  // the lanes past the end zero, so the adder takes no mask
  logic sum_valid, sum_last;
  logic [63:0] sum_data;
  logic sum_out_valid;
  logic [15:0] sum_out_sum;

  // the first seven words of a checksum pass are header, the rest of new
  // data also goes to the retention ring
  assign retain_open = check_words[3] || check_words == 4'd7;
  assign gear_out_ready = in_check && (!(job_is_data && retain_open_held) || retain_ready && !retain_owed ||
                                       !ring_held) ||
                          in_send && mac_ready;

  // one register ahead of the adder
  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= exec_state == EXEC_CHECK && gear_out_valid && gear_out_ready;
    sum_last <= gear_out_last;
    sum_data <= gear_out_data;
  end

  tx_scheduler_checksum checksum (
    .clk, .rst,
    .in_valid(sum_valid),
    .in_last(sum_last),
    .in_data(sum_data),
    .out_valid(sum_out_valid),
    .out_sum(sum_out_sum)
  );

  // retention writes leave with the checksum pass of new data
  // While the SDRAM initializes, a checksum pass goes on without its ring
  // copy rather than hold every control segment behind it. sdram_ctrl then
  // drops words until an end of segment, so a copy cut before its last word
  // is closed by one empty word once the ring is back.
  assign retain_valid = retain_owed ? ring_held :
                        exec_state == EXEC_CHECK && retain_open && job.kind == JOB_DATA && gear_out_valid;
  assign retain_word = '{data: gear_out_data, keep: retain_owed ? 8'h00 : gear_out_keep,
                         sof: !retain_owed && check_words == 4'd7, eof: retain_owed || gear_out_last};
  assign retain_data_take = retain_valid && retain_ready && !retain_owed;
  assign retain_conn = {PORT, job.conn};
  assign retain_address = job.seq[19:0];

  // transmit pass to the MAC
  // mac_valid is the gearbox's valid for words emitted in the transmit pass.
  // in_send changes only between passes, while the gearbox is empty.
  assign mac_data = gear_out_data;
  assign mac_keep = gear_out_keep;
  assign mac_sof = gear_out_first;
  assign mac_eof = gear_out_last;

  always_ff @(posedge clk)
    if (rst)
      resent <= 1'b0;
    else
      resent <= exec_state == EXEC_SEND && job.kind == JOB_RESEND && mac_valid && mac_ready && gear_out_last;

  // record operations of the executor, a finished PDU first
  assign exec_op_valid = finish_ready ||
                         ((exec_state == EXEC_HEAD || reread) && !head_pending) ||
                         (exec_state == EXEC_END && end_pending && !finish_pending);

  always_comb begin
    exec_op = '0;
    exec_op.conn = job.conn;
    exec_op.code = OP_DEQUEUE;
    if (finish_pending) begin
      exec_op.code = OP_DEQUEUE;
    end else if (exec_state == EXEC_HEAD || reread) begin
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
        descriptor_release <= finish_response;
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
      tx_push_exec = finish_go && (finish_credited || finish_term) && !finish_sink;
      tx_push_exec_data.seq = job_end;
      tx_push_exec_data.release_frame = finish_credited;
      tx_push_exec_data.release_length = frame_length;
      tx_push_exec_data.term = finish_term;
    end else if (exec_state == EXEC_REPORT && tx_room) begin
      tx_push_exec = job.report;
      tx_push_exec_data.seq = job.seq;
      tx_push_exec_data.length = 16'(job.length);
      tx_push_exec_data.fin = job.flags[0];
      tx_push_exec_data.rst = job.flags[2];
    end
  end

  // a ring lost after the first retention word of a segment loses the rest
  // of it in sdram_ctrl. the segment is still sent and reported, so a ring
  // error follows its report and the ring-loss sweep resets its connection.
  logic job_retained, job_cut, cut_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_retained <= 1'b0;
      job_closed <= 1'b0;
      job_cut <= 1'b0;
      cut_pending <= 1'b0;
      retain_owed <= 1'b0;
      ring_held <= 1'b0;
    end else begin
      ring_held <= ring_open;
      if (job_take) begin
        job_retained <= 1'b0;
        job_closed <= 1'b0;
        job_cut <= 1'b0;
      end else begin
        if (retain_data_take)
          job_retained <= 1'b1;
        if (retain_data_take && retain_word.eof)
          job_closed <= 1'b1;
        if (job_retained && !ring_open || in_check && job_is_data && retain_open_held && !ring_held)
          job_cut <= 1'b1;
      end
      if (retain_owed && retain_valid && retain_ready)
        retain_owed <= 1'b0;
      else if (exec_state == EXEC_CHECK && payload_done && job_is_data && job_retained && !job_closed)
        retain_owed <= 1'b1;
      if (exec_state == EXEC_END && job_cut && !finish_pending && (!end_pending || exec_op_grant)) begin
        cut_pending <= 1'b1;
        cut_conn <= job.conn;
      end else if (cut_error) begin
        cut_pending <= 1'b0;
      end
    end
  end

  assign cut_error = cut_pending && !tx_valid && !(front_state == FRONT_APPLY && apply_error);

  // executor sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      exec_state <= EXEC_IDLE;
      exec_reported <= 1'b0;
      head_pending <= 1'b0;
      reread <= 1'b0;
      header_done <= 1'b0;
      sums_seen <= '0;
      psh_seen <= 1'b0;
      payload_done <= 1'b0;
      end_pending <= 1'b0;
      exec_slot_free <= 1'b0;
      in_check <= 1'b0;
      in_send <= 1'b0;
    end else begin
      exec_slot_free <= 1'b0;
      if (reread) begin
        if (exec_op_grant)
          head_pending <= 1'b1;
        if (head_pending && op_done) begin
          head_pending <= 1'b0;
          reread <= 1'b0;
        end
      end
      if (exec_state == EXEC_CHECK && gear_out_valid && gear_out_ready && !check_words[3]) begin
        check_words <= check_words + 4'd1;
        if (check_words == 4'd6)
          retain_open_held <= 1'b1;
      end
      if (sum_out_valid) begin
        sums_seen <= sums_seen + 2'd1;
        if (sums_seen == 2'd0)
          ip_sum <= sum_out_sum;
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
            check_words <= '0;
            retain_open_held <= 1'b0;
            job_is_data <= job_next.kind == JOB_DATA;
            sums_seen <= '0;
            psh_seen <= 1'b0;
            payload_done <= 1'b0;
            ip_sum <= '1;
            tcp_total <= '1;
            header_step <= 4'd0;
            header_checking <= job_next.kind != JOB_ARP;
            header_piece <= piece_of(4'd0, job_next.kind != JOB_ARP, job_next.kind == JOB_ARP);
            case (job_next.kind)
              JOB_DATA, JOB_DISCARD: exec_state <= EXEC_HEAD;
              JOB_ARP: begin
                exec_reported <= 1'b1;
                exec_state <= EXEC_SEND;
                in_send <= 1'b1;
              end
              default: begin
                exec_state <= EXEC_CHECK;
                in_check <= 1'b1;
              end
            endcase
          end
        end

        EXEC_HEAD: begin
          if (exec_op_grant)
            head_pending <= 1'b1;
          if (head_pending && op_done) begin
            head_pending <= 1'b0;
            exec_state <= (job.kind == JOB_DISCARD) ? EXEC_DISCARD : EXEC_CHECK;
            in_check <= job.kind != JOB_DISCARD;
          end
        end

        EXEC_CHECK: begin
          if (header_issue) begin
            header_step <= header_step + 4'd1;
            header_piece <= piece_of(header_step + 4'd1, 1'b1, 1'b0);
            if (header_step == header_last)
              header_done <= 1'b1;
          end
          // the IPv4 run always ends in the third word
          if (gear_out_valid && gear_out_ready && gear_out_last && check_words >= 4'd3)
            payload_done <= 1'b1;
          if (payload_done) begin
            exec_state <= EXEC_SUM;
            in_check <= 1'b0;
            psh_seen <= job.kind == JOB_DATA && read_end_at_pdu;
          end
        end

        EXEC_SUM: begin
          if (sums_seen == 2'd2) begin
            reread <= job.kind == JOB_DATA && job.length != 14'd0;
            tcp_total <= fold_sum(tcp_sum, psh_seen);
            header_done <= 1'b0;
            header_step <= 4'd0;
            header_checking <= 1'b0;
            header_piece <= piece_of(4'd0, 1'b0, 1'b0);
            payload_done <= 1'b0;
            exec_state <= EXEC_REPORT;
          end
        end

        EXEC_REPORT: begin
          if (tx_room && !finish_pending) begin
            exec_reported <= 1'b1;
            exec_state <= EXEC_SEND;
            in_send <= 1'b1;
          end
        end

        EXEC_SEND: begin
          if (header_issue) begin
            header_step <= header_step + 4'd1;
            header_piece <= piece_of(header_step + 4'd1, 1'b0, job.kind == JOB_ARP);
            if (header_step == header_last)
              header_done <= 1'b1;
          end
          if (mac_valid && mac_ready && gear_out_last) begin
            end_pending <= job.kind == JOB_DATA || job.kind == JOB_RESEND;
            exec_state <= EXEC_END;
            in_send <= 1'b0;
          end
        end

        EXEC_DISCARD: begin
          if (!read_active && !head_fetch && !head_settle) begin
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

module tx_scheduler_hold #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic open,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic in_ready,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_take
);

  logic full_next, empty;

  // the reset is the one input that reaches the ready through a gate, so
  // that nothing is taken in the first cycle of a reset
  assign in_ready = empty && !rst;
  assign full_next = out_valid && !out_take || in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      empty <= 1'b0;
    end else begin
      out_valid <= full_next;
      empty <= open && !full_next;
    end
    if (in_valid && in_ready)
      out_data <= in_data;
  end

endmodule
