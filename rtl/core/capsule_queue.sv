module capsule_queue
  import nvmetcp_pkg::*;
  import capsule_queue_pkg::*;
#(
  parameter int CONNECTIONS_PER_PORT = 32,
  parameter int TAGS_PER_PORT = 64,
  parameter int DESCRIPTORS_PER_PORT = 64,
  parameter int POOL_CHUNKS = 768
) (
  input  logic clk,
  input  logic rst,

  // registers
  input  logic [23:0] forward_budget,
  input  logic [6:0]  command_cap,

  // rx_parser
  input  word_t       rx_word  [PORTS],
  input  conn_t       rx_conn  [PORTS],
  input  logic [PORTS-1:0] rx_life,
  input  logic [PORTS-1:0] rx_valid,
  output logic [PORTS-1:0] rx_ready,

  // conn_state
  input  logic [PORTS-1:0] window_valid,
  input  window_event_t window [PORTS],
  output logic [PORTS-1:0] window_ready,
  output logic [PORTS-1:0] space_valid,
  output receive_space_t space [PORTS],
  input  logic [PORTS-1:0] space_ready,
  input  logic [PORTS-1:0] closed_valid,
  input  local_t      closed_conn [PORTS],
  input  logic [PORTS-1:0] closed_life,
  output logic [PORTS-1:0] closed_ready,
  output logic [PORTS-1:0] teardown_valid,
  output teardown_t   teardown [PORTS],
  input  logic [PORTS-1:0] teardown_ready,
  output logic [PORTS-1:0] reuse_valid,
  output local_t      reuse_conn [PORTS],
  input  logic [PORTS-1:0] reuse_ready,
  input  logic [PORTS-1:0] fin_valid,
  input  local_t      fin_conn [PORTS],
  input  logic [PORTS-1:0] fin_life,
  output logic [PORTS-1:0] fin_ready,
  output logic [PORTS-1:0] drained_valid,
  output local_t      drained_conn [PORTS],
  input  logic [PORTS-1:0] drained_ready,

  // pdu_builder and tx_scheduler
  output logic [PORTS-1:0] response_valid,
  output response_request_t response [PORTS],
  input  logic [PORTS-1:0] response_ready,
  input  logic [PORTS-1:0] descriptor_release,

  // link_rx
  input  epoch_t      link_epoch,
  input  logic        link_up,
  input  logic        link_retrain,
  input  logic        slots_valid,
  input  logic [15:0] slots_count,
  output logic        command_valid,
  output word_t       command_word,
  input  logic        command_ready,
  input  logic        completion_valid,
  input  tag_t        completion_tag,
  input  logic [127:0] completion_cqe,
  output logic        completion_ready,
  output logic        completion_reject,
  output logic        abort_valid,
  output conn_t       abort_conn,
  input  logic        abort_ready,
  input  logic        abort_done_valid,
  input  conn_t       abort_done_conn,
  output logic        abort_done_ready,
  input  logic        close_valid,
  input  conn_t       close_conn,
  output logic        close_ready,

  // frame router
  input  logic        lookup_valid,
  input  tag_t        lookup_tag,
  output tag_entry_t  lookup_entry,
  input  logic        update_valid,
  input  tag_t        update_tag,
  input  tag_entry_t  update_entry,
  input  logic        delivered_valid,
  input  conn_t       delivered_conn,
  input  logic [11:0] delivered_bytes,
  output logic        delivered_ready,

  output logic        pool_error,
  output logic [PORTS-1:0] header_digest_error,
  output logic [PORTS-1:0] data_digest_error,
  output logic        ready
);

  localparam int CHUNKS = POOL_CHUNKS;
  localparam int TAG_INDEX_BITS = $clog2(TAGS_PER_PORT);
  localparam int LOCAL_INDEX_BITS = $clog2(CONNECTIONS_PER_PORT);
  localparam int NUMBERS = PORTS * CONNECTIONS_PER_PORT;
  localparam int INIT_LAST = CHUNKS > 512 ? CHUNKS - 1 : 511;

  // receive window. a connection's reservation backs the worst case of its
  // window cap, two header parts in variant A and one in variant B.
  localparam int RESERVE = CONNECTIONS_PER_PORT <= 32 ? 4 : 1;
  localparam int CAP_PARTS = RESERVE == 4 ? 2 : 1;
  localparam int SHARED_CHUNKS = CHUNKS - NUMBERS * RESERVE;
  localparam int WINDOW_INIT = 72 * CAP_PARTS;

  // reassembly
  logic pool_write;
  logic [CHUNK_BITS+2:0] pool_write_address;
  logic [71:0] pool_write_data;
  logic chain_write;
  logic [CHUNK_BITS-1:0] chain_write_chunk, chain_write_next;
  logic free_valid;
  logic [CHUNK_BITS-1:0] free_chunk;
  logic free_pop;
  logic event_valid, event_ready;
  rx_event_t rx_event;
  logic control_valid, control_dead, control_life, control_ready;
  conn_t control_conn;
  logic rx_ready_init;

  capsule_queue_rx #(
    .CONNECTIONS_PER_PORT(CONNECTIONS_PER_PORT)
  ) reassembly (
    .clk, .rst,
    .in_word(rx_word), .in_conn(rx_conn), .in_life(rx_life), .in_valid(rx_valid), .in_ready(rx_ready),
    .fin_valid, .fin_conn, .fin_life, .fin_ready,
    .pool_write, .pool_address(pool_write_address), .pool_data(pool_write_data),
    .chain_write, .chain_chunk(chain_write_chunk), .chain_next(chain_write_next),
    .free_valid, .free_chunk, .free_pop,
    .event_valid, .event_ready, .event_out(rx_event),
    .control_valid, .control_conn, .control_dead, .control_life, .control_ready,
    .header_digest_error, .data_digest_error,
    .ready(rx_ready_init)
  );

  // the reassembly engine's writes are registered once, to keep its take path
  // off the block ram pins. nothing reads a word or link that young.
  logic pool_store, chain_store;
  logic [CHUNK_BITS+2:0] pool_store_address;
  logic [71:0] pool_store_data;
  logic [CHUNK_BITS-1:0] chain_store_chunk, chain_store_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_store <= 1'b0;
      chain_store <= 1'b0;
    end else begin
      pool_store <= pool_write;
      chain_store <= chain_write;
    end
    pool_store_address <= pool_write_address;
    pool_store_data <= pool_write_data;
    chain_store_chunk <= chain_write_chunk;
    chain_store_next <= chain_write_next;
  end

  // capsule pool and chunk chains. a read that meets a write of its own address
  // is left undefined in every table here (no_rw_check), because no read whose
  // data is used meets one. the tag table holds back its writes to make sure.
  (* no_rw_check *) logic [71:0] pool [CHUNKS * CHUNK_WORDS];
  logic [CHUNK_BITS+2:0] pool_read_address;
  logic [71:0] pool_read_data;

  always_ff @(posedge clk) begin
    if (pool_store)
      pool[pool_store_address] <= pool_store_data;
    pool_read_data <= pool[pool_read_address];
  end

  // free chunks form a stack linked through the chain table, so the table has
  // two ports. the reassembly engine writes links through one. the other
  // serves the streamer and the walk, which read links, the refill of
  // free_chunk, and the chunks given back, which are written a cycle or more
  // after their links were read (pending), because a port cannot read and
  // write at once. the write port's address never waits for the take path.
  (* no_rw_check *) logic [CHUNK_BITS-1:0] chain [CHUNKS];
  logic [CHUNK_BITS-1:0] chain_read_data;
  logic [CHUNK_BITS-1:0] chain_push_address;
  logic [CHUNK_BITS-1:0] chain_other_address;
  logic chain_push;

  logic [CHUNK_BITS-1:0] rest_head;
  logic [CHUNK_BITS:0] rest_count;
  logic refill, refill_start;
  logic stream_push_pending, walk_push_pending;
  logic [CHUNK_BITS-1:0] stream_push_chunk, walk_push_chunk;
  logic walk_step;
  logic walk_keep, walk_to_tail;
  logic link_pending, chain_link;
  logic [CHUNK_BITS-1:0] link_chunk, link_next;
  logic init_fill;
  logic [CHUNK_BITS:0] fill_index;
  logic [9:0] init_index;

  assign chain_push_address = init_fill ? fill_index[CHUNK_BITS-1:0] :
                              stream_push_pending ? stream_push_chunk : walk_push_chunk;

  // the two ports are written from blocks of their own, so that synthesis
  // gives neither write priority over the other. they never write one entry
  // in the same cycle.
  always_ff @(posedge clk)
    if (chain_store)
      chain[chain_store_chunk] <= chain_store_next;

  always_ff @(posedge clk) begin
    if (chain_push || chain_link)
      chain[chain_other_address] <= chain_push ? rest_head : link_next;
    else
      chain_read_data <= chain[chain_other_address];
  end

  // connection table
  (* no_rw_check *) conn_entry_t conn_table [512];
  logic conn_write;
  conn_t conn_write_address;
  conn_entry_t conn_write_data;
  conn_t conn_read_address;
  conn_entry_t conn_read_data;

  // block ram outputs are late in the cycle, so an entry is used from a
  // second register one cycle after it is read (settled)
  conn_entry_t conn_held;
  logic settled;

  always_ff @(posedge clk) begin
    if (conn_write)
      conn_table[conn_write_address] <= conn_write_data;
    conn_read_data <= conn_table[conn_read_address];
    conn_held <= conn_read_data;
  end

  // dword 2 of the last cqe from the array, for the cqes made here. a
  // terminated connection needs no cqe, so its entry keeps the status code and
  // field of a C2HTermReq that is still owed.
  (* no_rw_check *) logic [34:0] last_dword [512];
  logic dword_write;
  conn_t dword_write_address;
  logic [34:0] dword_write_data;
  logic [34:0] dword_read_data;

  always_ff @(posedge clk) begin
    if (dword_write)
      last_dword[dword_write_address] <= dword_write_data;
    dword_read_data <= last_dword[conn_read_address];
  end

  // round-robin rings of connections with queued capsules, and lists of
  // connections that owe an output to a busy port register, one each per port
  logic ring_write;
  logic [9:0] ring_write_address;
  local_t ring_write_data;
  logic [9:0] ring_read_address;
  local_t ring_read_data;

  // free tags, one ring per port
  logic tag_free_write;
  logic [7:0] tag_free_write_address;
  logic [TAG_INDEX_BITS-1:0] tag_free_write_data;
  logic [7:0] tag_free_read_address;
  logic [TAG_INDEX_BITS-1:0] tag_free_read_data;


  // outstanding commands, shared with the frame router, which has priority.
  // the upper half holds the rejected capsules that each port still has to
  // answer, in the free depth of the same block rams.
  (* no_rw_check *) tag_entry_t tag_table [512];
  logic tag_pending;
  logic [8:0] tag_pending_address;
  tag_entry_t tag_pending_data;
  logic [8:0] engine_tag_address;
  logic tag_table_write;
  logic [8:0] tag_table_write_address;
  tag_entry_t tag_table_write_data;
  tag_entry_t tag_read_data;

  // an engine write waits while the router writes or reads the same tag
  logic tag_engine_write;
  assign tag_engine_write = tag_pending && !update_valid && !(lookup_valid && {1'b0, lookup_tag} == tag_pending_address);
  assign tag_table_write = update_valid || tag_engine_write;
  assign tag_table_write_address = update_valid ? {1'b0, update_tag} : tag_pending_address;
  assign tag_table_write_data = update_valid ? update_entry : tag_pending_data;

  always_ff @(posedge clk) begin
    if (tag_table_write)
      tag_table[tag_table_write_address] <= tag_table_write_data;
    tag_read_data <= tag_table[lookup_valid ? {1'b0, lookup_tag} : engine_tag_address];
  end

  assign lookup_entry = tag_read_data;

  // engine
  typedef enum logic [5:0] {
    S_INIT,
    S_IDLE,
    S_SWEEP_READ,
    S_SWEEP_ENTRY,
    S_SWEEP_CHECK,
    S_COMPLETION_READ,
    S_COMPLETION_ENTRY,
    S_COMPLETION_CHECK,
    S_RETIRE_WAIT,
    S_RETIRE,
    S_DONE_READ,
    S_DONE_ENTRY,
    S_DONE_TAG,
    S_DONE_TAG_ENTRY,
    S_DONE_TAG_WAIT,
    S_DONE_TAG_FREE,
    S_DONE_FINISH,
    S_ABORT_READ,
    S_ABORT_ENTRY,
    S_FLUSH,
    S_FLUSH_CHECK,
    S_FLUSH_WALK,
    S_ABORT_FINISH,
    S_ABORT_CONTROL,
    S_EVENT_READ,
    S_EVENT_ENTRY,
    S_EVENT_LINK,
    S_EVENT_ACK,
    S_DELIVER_READ,
    S_DELIVER_ENTRY,
    S_WINDOW_READ,
    S_WINDOW_ENTRY,
    S_FORWARD_RING,
    S_FORWARD_CONN,
    S_FORWARD_WAIT,
    S_FORWARD_ENTRY,
    S_FORWARD_WORD0,
    S_FORWARD_WORD4,
    S_FORWARD_WORD5,
    S_FORWARD_SEEK,
    S_FORWARD_DECIDE,
    S_WALK,
    S_WALK_NEXT,
    S_FREE_READ,
    S_FREE_ENTRY,
    S_FREE_CLIP,
    S_FREE_APPLY,
    S_GRANT_READ,
    S_GRANT_CONN,
    S_GRANT_WAIT,
    S_GRANT_CHECK,
    S_GRANT_ENTRY,
    S_OPEN,
    S_OPEN_GIVE,
    S_RETRY_RING,
    S_RETRY_CONN,
    S_RETRY_WAIT,
    S_RETRY_ENTRY,
    S_REJECT_READ,
    S_REJECT_ENTRY,
    S_REJECT_WAIT,
    S_REJECT_ANSWER
  } state_t;

  (* fsm_encoding = "one-hot" *) state_t state;
  state_t walk_return;
  conn_t job_conn;
  logic [1:0] job_port;
  logic job_reset;
  logic job_life;
  logic job_event;
  logic job_open;
  logic job_sweep;
  tag_t job_tag;
  tag_entry_t job_tag_entry;
  conn_entry_t job_entry;
  logic [4:0] job_chunks;
  logic [10:0] job_length;
  logic job_header_digest, job_data_digest;
  logic [63:0] job_word0, job_word4, job_word5;
  logic [5:0] done_index;
  logic [CHUNK_BITS-1:0] walk_chunk;
  logic [4:0] walk_count;
  logic [5:0] walk_limit;
  logic walk_broken;
  tag_t sweep_tag;
  logic retrain_pending;
  logic [1:0] last_forward_port, last_closed_port, last_window_port;
  logic [9:0] reset_abort_count;

  // per-port counters. head and tail carry a wrap bit, so equal means empty
  logic [7:0] ring_head [PORTS];
  logic [7:0] ring_tail [PORTS];
  logic [TAG_INDEX_BITS:0] tag_head [PORTS];
  logic [TAG_INDEX_BITS:0] tag_tail [PORTS];
  logic [6:0] slots [PORTS];
  logic [7:0] descriptors [PORTS];
  logic [7:0] retry_head [PORTS];
  logic [7:0] retry_tail [PORTS];
  logic [6:0] reject_head [PORTS];
  logic [6:0] reject_tail [PORTS];

  // each port owns 64 of the shared chunks and queues its own requests for
  // them. a connection is queued at most once (requested stays set while an
  // entry of it is queued), so a port's queue never holds more than its 128
  // entries. shared_free goes below zero only after a broken chain.
  logic signed [7:0] shared_free [PORTS];
  logic [7:0] grant_stop [PORTS];
  logic [7:0] request_head [PORTS];
  logic [7:0] request_tail [PORTS];
  logic signed [7:0] share_change_held;
  logic request_push_held, grant_open_held;
  logic [1:0] share_port;
  logic request_write;
  logic [8:0] request_write_address;
  conn_t request_write_data;
  conn_t request_read_data;
  logic [PORTS-1:0] request_waiting, retry_waiting, reject_waiting, reject_full;
  logic push_ring, push_retry;
  logic [1:0] push_port;
  local_t push_conn;

  // a retry push still in flight counts as waiting, so that a reject never
  // passes the ICResp that it owes
  always_comb
    for (int p = 0; p < PORTS; p++) begin
      request_waiting[p] = request_head[p] != request_tail[p];
      retry_waiting[p] = retry_head[p] != retry_tail[p] || (push_retry && push_port == 2'(p));
      reject_waiting[p] = reject_head[p] != reject_tail[p];
      reject_full[p] = reject_head[p] == {~reject_tail[p][6], reject_tail[p][5:0]};
    end

  // the rings, the request queue and the free tags share one block ram. the
  // rings have one port, and the other port serves the request queue and the
  // free tags, which are never written in the same cycle. a port does not read
  // in a cycle in which it writes, and no read whose data is used falls in
  // such a cycle. the free tag at the head is read only in S_FORWARD_ENTRY.
  (* no_rw_check *) logic [8:0] lists [2048];
  logic [10:0] ring_address, other_address;
  logic other_write;
  logic [8:0] other_read_data;

  assign ring_address = {1'b0, ring_write ? ring_write_address : ring_read_address};
  assign other_write = request_write || tag_free_write;

  always_ff @(posedge clk)
    if (ring_write)
      lists[ring_address] <= 9'(ring_write_data);
    else
      ring_read_data <= local_t'(lists[ring_address]);

  always_ff @(posedge clk)
    if (other_write)
      lists[other_address] <= request_write ? request_write_data : 9'(tag_free_write_data);
    else
      other_read_data <= lists[other_address];

  assign request_read_data = other_read_data;
  assign tag_free_read_data = other_read_data[TAG_INDEX_BITS-1:0];

  // chunks given back by the streamer, counted once the capsule has gone
  logic freed_valid, freed_taken;
  conn_t freed_conn;
  logic [4:0] freed_chunks;
  logic [4:0] job_free_chunks;
  logic free_then_ack;
  logic open_ack;
  logic [7:0] open_target;
  logic grant_short;
  logic [2:0] free_reserved;
  logic [5:0] free_shared;

  // a drained report waits until the port's last response has been taken
  logic [PORTS-1:0] drained_hold;
  local_t drained_hold_conn [PORTS];

  // a drained report is held a cycle after its decision, and drained_busy
  // covers that cycle
  logic drained_give;
  logic [1:0] drained_give_port;
  local_t drained_give_conn;
  logic [PORTS-1:0] drained_busy;

  always_comb
    for (int p = 0; p < PORTS; p++)
      drained_busy[p] = drained_hold[p] || (drained_give && drained_give_port == 2'(p));

  function automatic logic drained_now(input conn_entry_t entry);
    return !entry.aborting && entry.fin && !entry.drained && entry.queued == 7'd0 &&
           entry.forwarded == 7'd0 && entry.rest == 9'd0 && !entry.waiting;
  endfunction

  // window that the chunks of a connection back, limited to its cap. the
  // region after the current pdu is backed by the free part of the
  // reservation, which covers two header parts when whole and one otherwise.
  function automatic logic [7:0] window_target(input conn_entry_t entry);
    logic [8:0] part;
    logic [9:0] cap, allowance;
    logic [10:0] sum;
    logic [2:0] free;
    part = entry.header_digest ? 9'd76 : 9'd72;
    cap = CAP_PARTS == 2 ? {part, 1'b0} : {1'b0, part};
    free = 3'(RESERVE) - entry.reserved;
    allowance = free == 3'd0 ? 10'd0 : (CAP_PARTS == 2 && free[2]) ? {part, 1'b0} : {1'b0, part};
    sum = {{2{entry.rest[8]}}, entry.rest} + 11'(allowance);
    if (entry.waiting || sum[10])
      return entry.offered;
    return sum > 11'(cap) ? 8'(cap) : 8'(sum);
  endfunction

  logic [PORTS-1:0] response_busy, space_busy, teardown_busy, reuse_busy;
  logic [PORTS-1:0] response_load, space_load;
  logic [PORTS-1:0] descriptors_given, descriptors_taken, descriptors_released;
  response_request_t response_next;
  receive_space_t space_next;
  assign response_busy = response_valid | response_load;
  assign space_busy = space_valid | space_load;
  assign teardown_busy = teardown_valid;
  assign reuse_busy = reuse_valid;

  function automatic logic eligible(input conn_entry_t entry);
    return !entry.aborting && !entry.window_closed && !entry.ic_owed && entry.queued != 7'd0 &&
           entry.forwarded < command_cap;
  endfunction

  // streamer
  typedef enum logic [2:0] {
    STREAM_IDLE,
    STREAM_HEADER,
    STREAM_FETCH,
    STREAM_DATA,
    STREAM_SEND,
    STREAM_CHAIN
  } stream_t;

  stream_t stream;
  logic [CHUNK_BITS-1:0] stream_chunk;
  logic [2:0] stream_word;
  conn_t stream_conn;
  logic [8:0] stream_left;
  logic [1:0] stream_port;
  logic stream_flush;
  logic stream_advance;
  logic stream_chunk_done;
  logic stream_push;
  logic stream_link_read;
  logic [CHUNK_BITS-1:0] stream_link;
  logic stream_start;
  logic [63:0] stream_header;
  logic [CHUNK_BITS-1:0] stream_start_chunk;
  logic [10:0] stream_start_length;
  logic [7:0] stream_tail_keep;

  assign stream_advance = stream == STREAM_SEND && (stream_flush || link_retrain || command_ready);
  assign stream_push = stream_advance && stream_chunk_done;

  // the link of a chunk is read with the fetch of its last word, so that the
  // chain port's address never waits for command_ready
  assign stream_link_read = stream == STREAM_FETCH && stream_chunk_done;

  // forwarding decision
  logic [7:0] opcode, fctype, sgl_id;
  logic [15:0] sqe_cid;
  logic [31:0] sgl_length;
  logic [1:0] direction;
  logic forward_error, forward_error_now;
  logic is_connect;
  logic [23:0] read_length, read_length_now;

  assign opcode = job_word0[7:0];
  assign sqe_cid = job_word0[31:16];
  assign fctype = job_word0[39:32];
  assign sgl_length = job_word4[31:0];
  assign sgl_id = job_word4[63:56];
  assign direction = opcode == 8'h7f ? fctype[1:0] : opcode[1:0];
  assign is_connect = opcode == 8'h7f && fctype == 8'h01;

  // host data outside the capsule would need R2T, and a read longer than the
  // link offset can carry is counted as the longest one
  assign forward_error_now = direction[0] && sgl_id != 8'h01;
  assign read_length_now = direction != 2'b10 ? 24'd0 :
                           sgl_length[31:24] != 8'd0 ? 24'hffffff : sgl_length[23:0];

  // word 4 is in place a cycle before the decision, so its results are
  // registered to keep the decode off the count adders
  always_ff @(posedge clk) begin
    forward_error <= forward_error_now;
    read_length <= read_length_now;
  end

  // budget compares, one port a cycle. a port's result is cleared whenever its
  // count changes and comes back within four cycles.
  logic [PORTS-1:0] under_budget;
  logic [1:0] budget_scan;

  // the port counts sit in a small lut ram with one adder for all ports. a
  // change is applied a cycle after its decision, and the scan and the adder
  // read copies of their own. the ram is cleared during init.
  logic [31:0] budget [PORTS];
  logic budget_apply, budget_apply_subtract, budget_write;
  logic [1:0] budget_apply_port, budget_write_port;
  logic [24:0] budget_apply_operand;
  logic [31:0] budget_scan_value, budget_base, budget_write_value;
  logic [31:0] budget_scan_held;
  logic [1:0] budget_scan_port;
  logic budget_scan_stale;
  logic slot_apply, slot_apply_return;
  logic [1:0] slot_apply_port;
  logic [32:0] budget_sum;

  assign budget_scan_value = budget[budget_scan];
  assign budget_base = budget[budget_apply_port];
  assign budget_sum = {budget_base, 1'b1} + {{7{budget_apply_subtract}}, budget_apply_operand, budget_apply_subtract};
  assign budget_write = budget_apply || state == S_INIT;
  assign budget_write_port = state == S_INIT ? init_index[1:0] : budget_apply_port;
  assign budget_write_value = state == S_INIT ? '0 : budget_sum[32:1];

  always_ff @(posedge clk)
    if (budget_write)
      budget[budget_write_port] <= budget_write_value;

  // the budget and retrain part of the forward decision is registered a cycle
  // ahead. the walk before the decision changes no count, and a retrain or a
  // link loss of the decision cycle is looked at directly.
  logic forward_stopped, budget_held;

  always_ff @(posedge clk) begin
    forward_stopped <= retrain_pending || link_retrain;
    budget_held <= read_length != 24'd0 && !under_budget[job_port];
  end

  // the first connection refused by a port's budget since the port's last
  // forward is marked. when the rotation brings the mark back to the head
  // with no other push in between, every connection in the ring is a
  // refused read, so the mark stays at the head and the port is parked
  // until its count falls under the budget. the ring keeps its order, and
  // the connection refused first is tried first when the budget opens.
  logic [PORTS-1:0] mark_valid, mark_dirty, parked;
  local_t mark_conn [PORTS];
  logic forward_is_mark;
  logic mark_touch;
  logic [1:0] mark_touch_port;

  logic [PORTS-1:0] port_can_forward;
  logic forward_found;
  logic [1:0] forward_port;

  // the port choice is registered in an idle cycle and used in the next one,
  // so that every count it reads has settled after the last job
  logic forward_ready;
  logic [1:0] forward_ready_port;

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      port_can_forward[p] = link_up && !retrain_pending && stream == STREAM_IDLE && !stream_start &&
                            ring_head[p] != ring_tail[p] && tag_head[p] != tag_tail[p] &&
                            slots[p] != 7'd0 && descriptors[p] != 8'd0 &&
                            !space_busy[p] && !response_busy[p] && !drained_busy[p] &&
                            (!parked[p] || under_budget[p]);
    forward_found = 1'b0;
    forward_port = last_forward_port;
    for (int i = 1; i <= PORTS; i++) begin
      if (!forward_found && port_can_forward[2'(last_forward_port + 2'(i))]) begin
        forward_found = 1'b1;
        forward_port = 2'(last_forward_port + 2'(i));
      end
    end
  end

  // retries, rejects and grants are chosen the same way. a retry starts only
  // when every output register of its port is free, so it never waits. a
  // reject waits for an empty retry list, so that an owed ICResp goes first.
  logic [PORTS-1:0] port_can_retry, port_can_reject, port_can_grant;
  logic retry_ready, reject_ready, grant_ready;
  logic [1:0] retry_ready_port, reject_ready_port, grant_ready_port;
  logic [1:0] last_retry_port, last_reject_port, last_grant_port;

  function automatic logic [2:0] pick(input logic [PORTS-1:0] request, input logic [1:0] last);
    for (int i = 1; i <= PORTS; i++)
      if (request[2'(last + 2'(i))])
        return {1'b1, 2'(last + 2'(i))};
    return {1'b0, last};
  endfunction

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      port_can_retry[p] = retry_waiting[p] && !space_busy[p] && !response_busy[p] && !teardown_busy[p] &&
                          !reuse_busy[p] && !drained_busy[p];
      port_can_reject[p] = reject_waiting[p] && !retry_waiting[p] && !response_busy[p] && !drained_busy[p] &&
                           descriptors[p] != 8'd0 && !descriptors_taken[p];
      port_can_grant[p] = request_head[p] != grant_stop[p];
    end

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_ready <= 1'b0;
      forward_ready_port <= '0;
      retry_ready <= 1'b0;
      reject_ready <= 1'b0;
      grant_ready <= 1'b0;
      retry_ready_port <= '0;
      reject_ready_port <= '0;
      grant_ready_port <= '0;
    end else begin
      forward_ready <= forward_found && state == S_IDLE;
      forward_ready_port <= forward_port;
      {retry_ready, retry_ready_port} <= pick(port_can_retry, last_retry_port);
      {reject_ready, reject_ready_port} <= pick(port_can_reject, last_reject_port);
      {grant_ready, grant_ready_port} <= pick(port_can_grant, last_grant_port);
      if (state != S_IDLE) begin
        retry_ready <= 1'b0;
        reject_ready <= 1'b0;
        grant_ready <= 1'b0;
      end
    end
  end

  // window events wait in a register of their own, so window_ready is a
  // flip-flop. window_done clears it a cycle after the event has run.
  logic [PORTS-1:0] window_held_valid, window_done;
  window_event_t window_held [PORTS];

  always_ff @(posedge clk) begin
    logic [PORTS-1:0] held_next;
    held_next = (window_held_valid & ~window_done) | (window_valid & window_ready);
    if (rst) begin
      window_held_valid <= '0;
      window_ready <= '0;
    end else begin
      window_held_valid <= held_next;
      window_ready <= ~held_next & {PORTS{ready}};
    end
    for (int p = 0; p < PORTS; p++)
      if (window_valid[p] && window_ready[p])
        window_held[p] <= window[p];
  end

  // closed and window reports, round robin over the ports. the port is
  // picked a cycle ahead and taken only if its report is still there. fin
  // reports pass the reassembly engine, which orders them behind the events
  // of the payload before them.
  logic [1:0] closed_port, window_port;
  logic closed_pick, window_pick;
  logic closed_any, window_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      {closed_pick, closed_port} <= '0;
      {window_pick, window_port} <= '0;
    end else begin
      {closed_pick, closed_port} <= pick(closed_valid, last_closed_port);
      {window_pick, window_port} <= pick(window_held_valid, last_window_port);
    end
  end

  assign closed_any = closed_pick && closed_valid[closed_port];
  assign window_any = window_pick && window_held_valid[window_port];

  logic acknowledged;
  assign acknowledged = |{window_done, closed_ready, completion_ready, event_ready, delivered_ready};

  // abort done and close items are taken as they arrive and wait here in
  // link order, so that no tag walk or abort holds the frames behind them on
  // the link. the array sends at most one of each kind per number before the
  // engine has served it, so 1,024 entries never fill.
  (* no_rw_check *) logic [9:0] item_queue [1024];
  logic [10:0] item_head, item_tail;
  logic [9:0] item_read, item_word;
  logic item_present, item_waiting, item_taken;
  logic item_close;
  conn_t item_conn;

  assign {item_close, item_conn} = item_word;

  // the EBR output comes late in the cycle and only feeds a register
  always_ff @(posedge clk) begin
    if (abort_done_valid && abort_done_ready)
      item_queue[item_tail[9:0]] <= {1'b0, abort_done_conn};
    else if (close_valid && close_ready)
      item_queue[item_tail[9:0]] <= {1'b1, close_conn};
    item_read <= item_queue[item_head[9:0]];
    item_word <= item_read;
  end

  // the head entry is offered two cycles after the head moves or a write
  // fills an empty queue, once it has passed both registers
  always_ff @(posedge clk)
    if (rst) begin
      item_head <= '0;
      item_tail <= '0;
      item_present <= 1'b0;
      item_waiting <= 1'b0;
      abort_done_ready <= 1'b0;
      close_ready <= 1'b0;
    end else begin
      abort_done_ready <= abort_done_valid && ready && !abort_done_ready && item_tail - item_head != 11'd1024;
      close_ready <= close_valid && ready && !close_ready && item_tail - item_head != 11'd1024;
      if (abort_done_valid && abort_done_ready || close_valid && close_ready)
        item_tail <= item_tail + 11'd1;
      if (item_taken)
        item_head <= item_head + 11'd1;
      item_present <= item_head != item_tail && !item_taken;
      item_waiting <= item_present && !item_taken;
    end

  // read addresses follow the state
  tag_entry_t retire_entry;
  assign retire_entry = job_tag_entry;

  // operands of the job's port, registered a cycle ahead. every state that
  // uses one follows a state of the same job that changes neither.
  // the limits of a header event are registered the same way, the shared one
  // as the room left under the limit and the reservation as a table over
  // the connection's reserved count. so are the busy flags of the port's
  // space and drained registers. the state before their use loads neither
  // register, so a flag can be stale only as busy, which owes the output to
  // a retry.
  logic share_fits;
  logic signed [7:0] share_taken;
  logic [5:0] event_shared_room;
  logic space_blocked, drained_blocked;
  logic [7:0] event_reserve_fits;
  logic reject_room;

  always_ff @(posedge clk) begin
    share_fits <= !request_waiting[job_port] && shared_free[job_port] >= $signed({3'b000, rx_event.reserved});
    share_taken <= -8'(rx_event.reserved);
    event_shared_room <= 6'(7'(SHARED_HELD_MAX) - 7'(rx_event.reserved));
    reject_room <= !reject_full[job_port];
    space_blocked <= space_busy[job_port];
    drained_blocked <= drained_busy[job_port];
    for (int r = 0; r < 8; r++) begin
      logic [2:0] after;
      after = 3'(RESERVE) - 3'(r);
      event_reserve_fits[r] <= rx_event.reserved <= 5'(after);
    end
  end

  // byte counts of the job. the port budget and the connection's undelivered
  // bytes take one operand, and the connection has one adder for every job.
  // the operand is chosen by flags set in the state before, which always
  // leads to the state that uses it, and a tag entry's remaining bytes are
  // registered a cycle after the entry.
  logic [23:0] job_remaining;
  logic count_deliver, count_window, count_forward;
  logic [24:0] count_operand;
  logic count_add;
  logic [24:0] undelivered_base, undelivered_next;

  always_ff @(posedge clk) begin
    job_remaining <= job_tag_entry.length - job_tag_entry.offset;
    count_deliver <= state == S_DELIVER_READ && settled;
    count_window <= state == S_WINDOW_READ && settled;
    count_forward <= walk_keep || state == S_FORWARD_DECIDE;
  end

  always_comb begin
    count_operand = 25'(job_remaining);
    count_add = 1'b0;
    undelivered_base = job_entry.undelivered;
    if (count_deliver)
      count_operand = 25'(delivered_bytes);
    else if (count_window) begin
      count_operand = job_entry.undelivered;
      count_add = job_open;
    end else if (count_forward) begin
      count_operand = 25'(read_length);
      count_add = 1'b1;
    end
    undelivered_next = count_add ? undelivered_base + count_operand : undelivered_base - count_operand;
  end

  always_comb begin
    // every job sets job_conn before its first read
    conn_read_address = job_conn;

    engine_tag_address = {1'b0, job_tag};
    case (state)
      S_DONE_TAG: engine_tag_address = {1'b0, job_port, done_index};
      S_REJECT_READ: engine_tag_address = {1'b1, job_port, reject_head[job_port][5:0]};
      default: ;
    endcase


    pool_read_address = {stream_chunk, stream_word};
    case (state)
      S_FORWARD_ENTRY: pool_read_address = {job_entry.head, 3'd0};
      S_FORWARD_WORD0: pool_read_address = {job_entry.head, 3'd4};
      S_FORWARD_WORD4: pool_read_address = {job_entry.head, 3'd5};
      default: ;
    endcase

    ring_read_address = state == S_RETRY_RING ? {1'b1, job_port, retry_head[job_port][6:0]}
                                              : {1'b0, job_port, ring_head[job_port][6:0]};
    tag_free_read_address = {job_port, tag_head[job_port][TAG_INDEX_BITS-1:0]};
    other_address = {2'b10, job_port, request_head[job_port][6:0]};
    if (request_write)
      other_address = {2'b10, request_write_address};
    else if (tag_free_write)
      other_address = {3'b110, tag_free_write_address};
    else if (state == S_FORWARD_ENTRY)
      other_address = {3'b110, tag_free_read_address};
  end

  // init stops while its last tag table write may be held. any router access
  // counts, which keeps the tag compare of the hold off the init step
  logic init_step;
  assign init_step = !tag_pending || (!update_valid && !lookup_valid);

  // the stack is filled by a count of its own, which never stops and ends
  // well before the engine's init
  assign init_fill = fill_index != (CHUNK_BITS + 1)'(CHUNKS);

  // a pending push waits for a cycle in which no link is read and no refill
  // is under way. the walk steps only with nothing pending, and the streamer
  // gives back at most one chunk every three cycles.
  assign walk_step = state == S_WALK && walk_count != 5'd0 && !stream_link_read && !stream_push_pending && !walk_push_pending;
  assign chain_push = init_fill || ((stream_push_pending || walk_push_pending) && !stream_link_read && !refill);
  assign chain_link = link_pending && !chain_push && !stream_link_read && !walk_step && !refill;
  assign refill_start = !free_valid && rest_count != '0 && !refill && !chain_push && !chain_link && !stream_link_read && !walk_step;

  // the address follows the users' priority from their first terms only,
  // which is enough because a user that is not granted leaves the port idle
  // or to a user that comes earlier. a cycle without a user reads an unused
  // entry.
  logic walk_wants;
  assign walk_wants = state == S_WALK && walk_count != 5'd0 && !stream_push_pending && !walk_push_pending;
  assign chain_other_address = stream_link_read ? stream_chunk :
                               walk_wants ? walk_chunk :
                               init_fill || stream_push_pending || walk_push_pending ? chain_push_address :
                               link_pending ? link_chunk : rest_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      rest_head <= '0;
      rest_count <= '0;
      fill_index <= '0;
      refill <= 1'b0;
      free_valid <= 1'b0;
      free_chunk <= '0;
      stream_push_pending <= 1'b0;
      walk_push_pending <= 1'b0;
      stream_push_chunk <= '0;
      walk_push_chunk <= '0;
    end else begin
      if (init_fill)
        fill_index <= fill_index + 1'b1;
      if (chain_push) begin
        rest_head <= chain_push_address;
        if (!init_fill) begin
          if (stream_push_pending)
            stream_push_pending <= 1'b0;
          else
            walk_push_pending <= 1'b0;
        end
      end
      if (stream_push) begin
        stream_push_pending <= 1'b1;
        stream_push_chunk <= stream_chunk;
      end
      if (walk_step && !walk_keep) begin
        walk_push_pending <= 1'b1;
        walk_push_chunk <= walk_chunk;
      end
      rest_count <= rest_count + (CHUNK_BITS + 1)'(chain_push) - (CHUNK_BITS + 1)'(refill_start);

      if (free_pop)
        free_valid <= 1'b0;
      if (refill_start) begin
        free_valid <= 1'b1;
        free_chunk <= rest_head;
        refill <= 1'b1;
      end
      if (refill) begin
        refill <= 1'b0;
        rest_head <= chain_read_data;
      end
    end
  end

  // streamer
  always_ff @(posedge clk) begin
    if (rst) begin
      stream <= STREAM_IDLE;
      stream_chunk <= '0;
      stream_link <= '0;
      stream_word <= '0;
      stream_chunk_done <= 1'b0;
      stream_left <= '0;
      stream_port <= '0;
      stream_conn <= '0;
      stream_flush <= 1'b0;
      freed_valid <= 1'b0;
      freed_conn <= '0;
      freed_chunks <= '0;
      command_valid <= 1'b0;
      command_word <= '0;
    end else begin
      if (freed_taken)
        freed_valid <= 1'b0;
      if (link_retrain && stream != STREAM_IDLE) begin
        stream_flush <= 1'b1;
        command_valid <= 1'b0;
      end
      case (stream)
        STREAM_IDLE: begin
          stream_flush <= stream_start && link_retrain;
          if (stream_start) begin
            stream <= STREAM_HEADER;
            stream_chunk <= stream_start_chunk;
            stream_word <= '0;
            stream_chunk_done <= 1'b0;
            stream_left <= 9'd8 + 9'((stream_start_length + 11'd7) >> 3);
            stream_port <= job_port;
            stream_conn <= job_conn;
            freed_chunks <= capsule_chunks(stream_start_length);
            for (int i = 0; i < 8; i++)
              stream_tail_keep[i] <= stream_start_length[2:0] == 3'd0 || 3'(i) < stream_start_length[2:0];
            command_valid <= !link_retrain;
            command_word.data <= stream_header;
            command_word.keep <= 8'hff;
            command_word.sof <= 1'b1;
            command_word.eof <= 1'b0;
          end
        end
        STREAM_HEADER: begin
          if (stream_flush || link_retrain || command_ready) begin
            command_valid <= 1'b0;
            stream <= STREAM_FETCH;
          end
        end
        STREAM_FETCH: stream <= STREAM_DATA;
        STREAM_DATA: begin
          stream_link <= chain_read_data;
          command_valid <= !(stream_flush || link_retrain);
          // the pool keeps whatever followed the data in the last word
          for (int i = 0; i < 8; i++)
            command_word.data[8*i +: 8] <= stream_left != 9'd1 || stream_tail_keep[i] ? pool_read_data[8*i +: 8] : 8'h00;
          command_word.sof <= 1'b0;
          command_word.eof <= stream_left == 9'd1;
          stream <= STREAM_SEND;
        end
        STREAM_SEND: begin
          if (stream_advance) begin
            command_valid <= 1'b0;
            stream_left <= stream_left - 9'd1;
            stream_word <= stream_word + 3'd1;
            stream_chunk_done <= stream_word == 3'd6 || stream_left == 9'd2;
            if (stream_left == 9'd1) begin
              stream <= STREAM_IDLE;
              freed_valid <= 1'b1;
              freed_conn <= stream_conn;
            end
            else if (stream_chunk_done)
              stream <= STREAM_CHAIN;
            else
              stream <= STREAM_FETCH;
          end
        end
        STREAM_CHAIN: begin
          stream_chunk <= stream_link;
          stream_word <= '0;
          stream_chunk_done <= stream_left == 9'd1;
          stream <= STREAM_FETCH;
        end
        default: stream <= STREAM_IDLE;
      endcase
    end
  end

  // job_entry takes the entry from the block ram in the cycle in which
  // conn_held does, so that the jobs below start from job_entry alone. the
  // load is the last assignment of job_entry, which keeps the ram output one
  // lut from the register.
  logic table_load;
  assign table_load = state == S_RETIRE_WAIT ||
                      settled && state inside {S_EVENT_READ, S_DELIVER_READ, S_WINDOW_READ, S_FORWARD_WAIT,
                                               S_FREE_READ, S_GRANT_WAIT, S_RETRY_WAIT, S_REJECT_WAIT};

  // every output register of a port is loaded from one shared value built
  // below, so the four copies cost flip-flops and no logic
  // engine
  always_ff @(posedge clk) begin
    logic [PORTS-1:0] descriptor_take, descriptor_give;
    logic ring_push, retry_push;
    logic refused, unpark;
    logic request_push, grant_open;
    logic signed [7:0] share_change;
    logic give_reuse;
    conn_entry_t entry;
    logic budget_change;
    logic slot_change, slot_return;
    logic respond;
    response_kind_t respond_kind;
    logic respond_made;
    logic [15:0] respond_status, respond_cid;
    logic respond_header_digest, respond_data_digest;
    logic give_space;
    logic [15:0] space_bytes;
    logic give_teardown;
    logic teardown_now;
    logic give_drained;
    logic [2:0] reserved_after;
    logic [5:0] shared_back;
    logic [7:0] target;

    if (rst) begin
      state <= S_INIT;
      walk_return <= S_IDLE;
      init_index <= '0;
      job_conn <= '0;
      job_port <= '0;
      job_reset <= 1'b0;
      job_life <= 1'b0;
      job_event <= 1'b0;
      job_open <= 1'b0;
      job_sweep <= 1'b0;
      job_tag <= '0;
      job_tag_entry <= '0;
      job_entry <= '0;
      job_chunks <= '0;
      walk_keep <= 1'b0;
      walk_to_tail <= 1'b0;
      link_pending <= 1'b0;
      link_chunk <= '0;
      link_next <= '0;
      job_length <= '0;
      job_header_digest <= 1'b0;
      job_data_digest <= 1'b0;
      job_word0 <= '0;
      job_word4 <= '0;
      job_word5 <= '0;
      done_index <= '0;
      item_taken <= 1'b0;
      walk_chunk <= '0;
      walk_count <= '0;
      retrain_pending <= 1'b0;
      last_forward_port <= 2'(PORTS - 1);
      last_closed_port <= 2'(PORTS - 1);
      last_window_port <= 2'(PORTS - 1);
      request_write <= 1'b0;
      request_write_address <= '0;
      request_write_data <= '0;
      freed_taken <= 1'b0;
      job_free_chunks <= '0;
      free_then_ack <= 1'b0;
      open_ack <= 1'b0;
      open_target <= '0;
      grant_short <= 1'b0;
      free_reserved <= '0;
      free_shared <= '0;
      drained_hold <= '0;
      drained_give <= 1'b0;
      drained_give_port <= '0;
      drained_give_conn <= '0;
      drained_valid <= '0;
      reset_abort_count <= '0;
      walk_limit <= '0;
      walk_broken <= 1'b0;
      sweep_tag <= '0;
      pool_error <= 1'b0;
      last_retry_port <= 2'(PORTS - 1);
      last_reject_port <= 2'(PORTS - 1);
      last_grant_port <= 2'(PORTS - 1);
      settled <= 1'b0;
      budget_scan <= '0;
      under_budget <= '0;
      budget_apply <= 1'b0;
      budget_scan_stale <= 1'b1;
      budget_scan_port <= '0;
      slot_apply <= 1'b0;
      slot_apply_port <= '0;
      slot_apply_return <= 1'b0;
      budget_apply_subtract <= 1'b0;
      budget_apply_port <= '0;
      budget_apply_operand <= '0;
      share_change_held <= '0;
      request_push_held <= 1'b0;
      grant_open_held <= 1'b0;
      share_port <= '0;
      mark_valid <= '0;
      mark_dirty <= '0;
      parked <= '0;
      forward_is_mark <= 1'b0;
      mark_touch <= 1'b0;
      mark_touch_port <= '0;
      for (int p = 0; p < PORTS; p++) begin
        mark_conn[p] <= '0;
        ring_head[p] <= '0;
        ring_tail[p] <= '0;
        tag_head[p] <= '0;
        // every tag is free from the reset on. init writes them into the
        // lists before anything reads one, and a tail set here keeps the init
        // off the tails' reset logic
        tag_tail[p] <= (TAG_INDEX_BITS + 1)'(TAGS_PER_PORT);
        slots[p] <= '0;
        descriptors[p] <= 8'(DESCRIPTORS_PER_PORT);
        shared_free[p] <= 8'(PORT_SHARE);
        grant_stop[p] <= '0;
        request_head[p] <= '0;
        request_tail[p] <= '0;
        retry_head[p] <= '0;
        retry_tail[p] <= '0;
        reject_head[p] <= '0;
        reject_tail[p] <= '0;
      end
      tag_pending <= 1'b0;
      tag_pending_address <= '0;
      tag_pending_data <= '0;
      conn_write <= 1'b0;
      conn_write_address <= '0;
      conn_write_data <= '0;
      dword_write <= 1'b0;
      dword_write_address <= '0;
      dword_write_data <= '0;
      ring_write <= 1'b0;
      ring_write_address <= '0;
      ring_write_data <= '0;
      push_ring <= 1'b0;
      push_retry <= 1'b0;
      push_port <= '0;
      push_conn <= '0;
      tag_free_write <= 1'b0;
      tag_free_write_address <= '0;
      tag_free_write_data <= '0;
      response_valid <= '0;
      space_valid <= '0;
      response_load <= '0;
      space_load <= '0;
      descriptors_given <= '0;
      descriptors_released <= '0;
      descriptors_taken <= '0;
      teardown_valid <= '0;
      reuse_valid <= '0;
      for (int p = 0; p < PORTS; p++) begin
        response[p] <= '0;
        space[p] <= '0;
        teardown[p] <= '0;
        reuse_conn[p] <= '0;
        drained_conn[p] <= '0;
        drained_hold_conn[p] <= '0;
      end
      abort_valid <= 1'b0;
      abort_conn <= '0;
      control_valid <= 1'b0;
      control_conn <= '0;
      control_dead <= 1'b0;
      control_life <= 1'b0;
      window_done <= '0;
      closed_ready <= '0;
      completion_ready <= 1'b0;
      completion_reject <= 1'b0;
      event_ready <= 1'b0;
      delivered_ready <= 1'b0;
      stream_start <= 1'b0;
      stream_header <= '0;
      stream_start_chunk <= '0;
      stream_start_length <= '0;
    end else begin
      descriptor_take = '0;
      descriptor_give = '0;
      ring_push = 1'b0;
      retry_push = 1'b0;
      refused = 1'b0;
      unpark = 1'b0;
      request_push = 1'b0;
      grant_open = 1'b0;
      share_change = '0;
      give_reuse = 1'b0;
      entry = job_entry;
      respond = 1'b0;
      respond_kind = RESPONSE_CAPSULE;
      respond_made = 1'b1;
      respond_status = STATUS_TRANSIENT;
      respond_cid = retire_entry.cid;
      respond_header_digest = retire_entry.header_digest;
      respond_data_digest = retire_entry.data_digest;
      give_space = 1'b0;
      space_bytes = 16'(rx_event.bytes);
      give_teardown = 1'b0;
      teardown_now = 1'b1;
      give_drained = 1'b0;
      reserved_after = '0;
      shared_back = '0;
      target = '0;
      budget_change = 1'b0;
      slot_change = 1'b0;
      slot_return = 1'b1;

      conn_write <= 1'b0;
      dword_write <= 1'b0;
      ring_write <= 1'b0;
      pool_error <= 1'b0;
      tag_free_write <= 1'b0;
      request_write <= 1'b0;
      freed_taken <= 1'b0;
      window_done <= '0;
      closed_ready <= '0;
      completion_ready <= 1'b0;
      completion_reject <= 1'b0;
      event_ready <= 1'b0;
      delivered_ready <= 1'b0;
      stream_start <= 1'b0;
      item_taken <= 1'b0;

      // outputs held until taken
      response_valid <= response_valid & ~response_ready;
      space_valid <= space_valid & ~space_ready;
      teardown_valid <= teardown_valid & ~teardown_ready;
      reuse_valid <= reuse_valid & ~reuse_ready;
      drained_valid <= drained_valid & ~drained_ready;
      if (abort_ready)
        abort_valid <= 1'b0;
      if (control_ready)
        control_valid <= 1'b0;
      if (tag_engine_write)
        tag_pending <= 1'b0;
      if (chain_link)
        link_pending <= 1'b0;

      // the write data follows job_entry unless a state sets it, so that no
      // decision of a job enables the whole register
      conn_write_data <= entry;

      case (state)
        // after a reset every connection number of the variant is aborting
        // until the array has answered its Abort
        S_INIT: if (init_step) begin
          conn_write <= !init_index[9];
          conn_write_address <= init_index[8:0];
          conn_write_data <= '0;
          // 8 bits, so that variant B's 128 is not taken as 0
          conn_write_data.aborting <= 8'(init_index[6:0]) < 8'(CONNECTIONS_PER_PORT);
          conn_write_data.offered <= 8'(WINDOW_INIT);
          dword_write <= !init_index[9];
          dword_write_address <= init_index[8:0];
          dword_write_data <= '0;
          if (init_index < 10'(PORTS * TAGS_PER_PORT)) begin
            tag_free_write <= 1'b1;
            tag_free_write_address <= init_index[7:0];
            tag_free_write_data <= init_index[TAG_INDEX_BITS-1:0];
            tag_pending <= 1'b1;
            tag_pending_address <= init_index[7:0];
            tag_pending_data.valid <= 1'b0;
          end
          init_index <= init_index + 10'd1;
          if (init_index == 10'(INIT_LAST))
            state <= S_IDLE;
        end

        // a ready pulse of the last cycle is seen by its source only now, so the
        // source's valid is not looked at again until it has dropped
        S_IDLE: begin
          if (acknowledged) begin
          end else if (freed_valid) begin
            freed_taken <= 1'b1;
            job_conn <= freed_conn;
            job_port <= freed_conn[8:7];
            job_free_chunks <= freed_chunks;
            free_then_ack <= 1'b0;
            state <= S_FREE_READ;
          end else if (retrain_pending && !tag_pending && !response_busy[sweep_tag[7:6]] &&
                       !drained_busy[sweep_tag[7:6]]) begin
            job_tag <= sweep_tag;
            job_sweep <= 1'b1;
            state <= S_SWEEP_READ;
          end else if (delivered_valid) begin
            job_conn <= delivered_conn;
            job_port <= delivered_conn[8:7];
            state <= S_DELIVER_READ;
          end else if (completion_valid && !response_busy[completion_tag[7:6]] && !drained_busy[completion_tag[7:6]]) begin
            job_sweep <= 1'b0;
            job_tag <= completion_tag;
            state <= S_COMPLETION_READ;
          end else if (event_valid) begin
            job_conn <= rx_event.conn;
            job_port <= rx_event.conn[8:7];
            job_reset <= 1'b0;
            job_event <= 1'b1;
            state <= S_EVENT_READ;
          end else if (item_waiting && !item_close && stream == STREAM_IDLE && !stream_start && !control_valid) begin
            job_conn <= item_conn;
            job_port <= item_conn[8:7];
            item_taken <= 1'b1;
            state <= S_DONE_READ;
          end else if (item_waiting && item_close && !control_valid) begin
            job_conn <= item_conn;
            job_port <= item_conn[8:7];
            item_taken <= 1'b1;
            job_reset <= 1'b1;
            job_event <= 1'b0;
            state <= S_ABORT_READ;
          end else if (closed_any && !control_valid) begin
            job_conn <= {closed_port, closed_conn[closed_port]};
            job_life <= closed_life[closed_port];
            job_port <= closed_port;
            last_closed_port <= closed_port;
            job_reset <= 1'b0;
            job_event <= 1'b0;
            state <= S_ABORT_READ;
          end else if (window_any) begin
            job_conn <= {window_port, window_held[window_port].conn};
            job_port <= window_port;
            last_window_port <= window_port;
            job_open <= window_held[window_port].open;
            state <= S_WINDOW_READ;
          end else if (retry_ready) begin
            job_port <= retry_ready_port;
            last_retry_port <= retry_ready_port;
            state <= S_RETRY_RING;
          end else if (reject_ready) begin
            job_port <= reject_ready_port;
            last_reject_port <= reject_ready_port;
            state <= S_REJECT_READ;
          end else if (grant_ready) begin
            job_port <= grant_ready_port;
            last_grant_port <= grant_ready_port;
            state <= S_GRANT_READ;
          end else if (forward_ready) begin
            job_port <= forward_ready_port;
            last_forward_port <= forward_ready_port;
            state <= S_FORWARD_RING;
          end else if (reset_abort_count != 10'(NUMBERS) && !abort_valid) begin
            abort_valid <= 1'b1;
            abort_conn <= {reset_abort_count[LOCAL_INDEX_BITS+1:LOCAL_INDEX_BITS],
                           7'(reset_abort_count[LOCAL_INDEX_BITS-1:0])};
            reset_abort_count <= reset_abort_count + 10'd1;
          end
        end

        // retrain: every forwarded command is completed here
        S_SWEEP_READ: begin
          if (!lookup_valid && !update_valid && !tag_pending)
            state <= S_SWEEP_ENTRY;
        end
        // the sweep goes back to idle after every answer and at the end of
        // every port, and resumes there once the port's response register is free
        S_SWEEP_ENTRY: begin
          job_tag_entry <= tag_read_data;
          job_conn <= tag_read_data.conn;
          state <= S_SWEEP_CHECK;
        end
        S_SWEEP_CHECK: begin
          if (job_tag_entry.valid) begin
            job_port <= job_tag[7:6];
            state <= S_RETIRE_WAIT;
          end else begin
            job_tag <= job_tag + 8'd1;
            sweep_tag <= job_tag + 8'd1;
            if (job_tag == 8'd255)
              retrain_pending <= 1'b0;
            state <= job_tag[5:0] == 6'd63 ? S_IDLE : S_SWEEP_READ;
          end
        end

        S_COMPLETION_READ: begin
          if (!lookup_valid && !update_valid && !tag_pending)
            state <= S_COMPLETION_ENTRY;
        end
        S_COMPLETION_ENTRY: begin
          job_tag_entry <= tag_read_data;
          job_conn <= tag_read_data.conn;
          job_port <= job_tag[7:6];
          state <= S_COMPLETION_CHECK;
        end
        S_COMPLETION_CHECK: begin
          if (!job_tag_entry.valid || job_tag_entry.cid != completion_cqe[111:96]) begin
            completion_reject <= 1'b1;
            completion_ready <= 1'b1;
            state <= S_IDLE;
          end else
            state <= S_RETIRE_WAIT;
        end
        S_RETIRE_WAIT: state <= S_RETIRE;

        // free one tag after a completion or a retrain
        S_RETIRE: begin
          if (!tag_pending) begin
            tag_pending <= 1'b1;
            tag_pending_address <= job_tag;
            tag_pending_data.valid <= 1'b0;
            tag_free_write <= 1'b1;
            tag_free_write_address <= {job_port, tag_tail[job_port][TAG_INDEX_BITS-1:0]};
            tag_free_write_data <= job_tag[TAG_INDEX_BITS-1:0];
            tag_tail[job_port] <= tag_tail[job_port] + 1'b1;
            slot_change = !job_sweep;
            entry.forwarded = entry.forwarded - 7'd1;
            entry.undelivered = undelivered_next;
            budget_change = !entry.window_closed;
            if (eligible(entry) && !entry.in_ring) begin
              entry.in_ring = 1'b1;
              ring_push = 1'b1;
            end
            if (drained_now(entry)) begin
              entry.drained = 1'b1;
              give_drained = 1'b1;
            end
            conn_write <= 1'b1;
            conn_write_address <= job_conn;
            conn_write_data <= entry;
            if (!job_sweep && !entry.aborting) begin
              dword_write <= 1'b1;
              dword_write_address <= job_conn;
              dword_write_data <= 35'(completion_cqe[95:64]);
            end
            if (entry.aborting)
              descriptor_give[job_port] = 1'b1;
            else begin
              respond = 1'b1;
              respond_kind = RESPONSE_CAPSULE;
              respond_made = job_sweep;
              respond_status = STATUS_TRANSIENT;
              respond_cid = retire_entry.cid;
              respond_header_digest = retire_entry.header_digest;
              respond_data_digest = retire_entry.data_digest;
            end
            if (job_sweep) begin
              sweep_tag <= job_tag + 8'd1;
              if (job_tag == 8'd255)
                retrain_pending <= 1'b0;
            end else
              completion_ready <= 1'b1;
            state <= S_IDLE;
          end
        end

        // abort done: release what the connection still holds
        S_DONE_READ: begin
          settled <= !settled;
          if (settled)
            state <= S_DONE_ENTRY;
        end
        S_DONE_ENTRY: begin
          if (!conn_held.aborting) begin
            state <= S_IDLE;
          end else begin
            job_entry <= conn_held;
            done_index <= '0;
            state <= conn_held.forwarded == 7'd0 ? S_DONE_FINISH : S_DONE_TAG;
          end
        end
        S_DONE_TAG: begin
          if (!lookup_valid && !update_valid && !tag_pending) begin
            job_tag <= {job_port, done_index};
            state <= S_DONE_TAG_ENTRY;
          end
        end
        S_DONE_TAG_ENTRY: begin
          job_tag_entry <= tag_read_data;
          state <= S_DONE_TAG_WAIT;
        end
        S_DONE_TAG_WAIT: state <= S_DONE_TAG_FREE;
        S_DONE_TAG_FREE: begin
          if (!tag_pending) begin
            if (job_tag_entry.valid && job_tag_entry.conn == job_conn) begin
              tag_pending <= 1'b1;
              tag_pending_address <= job_tag;
              tag_pending_data.valid <= 1'b0;
              tag_free_write <= 1'b1;
              tag_free_write_address <= {job_port, tag_tail[job_port][TAG_INDEX_BITS-1:0]};
              tag_free_write_data <= job_tag[TAG_INDEX_BITS-1:0];
              tag_tail[job_port] <= tag_tail[job_port] + 1'b1;
              slot_change = 1'b1;
              descriptor_give[job_port] = 1'b1;
              budget_change = !job_entry.window_closed;
            end
            done_index <= done_index + 6'd1;
            state <= done_index == 6'(TAGS_PER_PORT - 1) ? S_DONE_FINISH : S_DONE_TAG;
          end
        end
        S_DONE_FINISH: begin
          if (!control_valid) begin
            conn_write <= 1'b1;
            conn_write_address <= job_conn;
            conn_write_data <= '0;
            conn_write_data.life <= !job_entry.life;
            conn_write_data.in_ring <= job_entry.in_ring;
            conn_write_data.requested <= job_entry.requested;
            conn_write_data.offered <= 8'(WINDOW_INIT);
            conn_write_data.retry <= 1'b1;
            conn_write_data.reuse_owed <= 1'b1;
            conn_write_data.term_owed <= job_entry.term_owed;
            conn_write_data.teardown_owed <= job_entry.teardown_owed;
            conn_write_data.teardown_reset <= job_entry.teardown_reset;
            retry_push = !job_entry.retry;

            // a broken chain left the queue's chunks off the free stack, so
            // the port share keeps the shared ones and also pays for the
            // reservation, which the number gets back
            if (job_entry.broken)
              share_change = -8'(job_entry.reserved);
            else
              share_change = 8'(job_entry.shared);
            grant_open = 1'b1;
            if (!job_entry.term_owed) begin
              dword_write <= 1'b1;
              dword_write_address <= job_conn;
              dword_write_data <= '0;
            end
            control_valid <= 1'b1;
            control_conn <= job_conn;
            control_dead <= 1'b0;
            control_life <= !job_entry.life;
            state <= S_IDLE;
          end
        end

        // abort start: drop the queue and ask the array
        S_ABORT_READ: begin
          settled <= !settled;
          if (settled)
            state <= S_ABORT_ENTRY;
        end
        // a closed report of a life that has already been released is
        // dropped, because it would abort the number's next connection
        S_ABORT_ENTRY: begin
          if (conn_held.aborting || !job_reset && job_life != conn_held.life) begin
            if (!job_reset)
              closed_ready[job_port] <= 1'b1;
            state <= S_IDLE;
          end else begin
            job_entry <= conn_held;
            job_entry.aborting <= 1'b1;
            unpark = 1'b1;
            state <= S_FLUSH;
          end
        end
        S_FLUSH: begin
          if (job_entry.queued == 7'd0)
            state <= S_ABORT_FINISH;
          else if (!link_pending)
            state <= S_FLUSH_CHECK;
        end

        // the queued capsules form one chain from head to tail, which can be no
        // longer than the chunks that the connection holds. the chain is first
        // followed without freeing, so that a broken one frees nothing.
        S_FLUSH_CHECK: begin
          walk_chunk <= job_entry.head;
          walk_count <= 5'd1;
          walk_to_tail <= 1'b1;
          walk_keep <= 1'b1;
          walk_limit <= 6'(job_entry.reserved) + job_entry.shared;
          walk_broken <= 1'b0;
          walk_return <= S_FLUSH_WALK;
          state <= S_WALK;
        end
        S_FLUSH_WALK: begin
          walk_chunk <= job_entry.head;
          walk_count <= 5'd1;
          walk_to_tail <= 1'b1;
          job_entry.queued <= '0;
          walk_return <= S_FLUSH;
          state <= S_WALK;
          if (walk_broken) begin
            walk_broken <= 1'b0;
            job_entry.broken <= 1'b1;
            pool_error <= 1'b1;
            state <= S_ABORT_FINISH;
          end
        end
        // the Abort waits for a Command that the streamer is sending, because
        // the return pair puts a waiting Abort ahead of a held Command word
        S_ABORT_FINISH: begin
          if (!abort_valid && stream == STREAM_IDLE && !stream_start) begin
            abort_valid <= 1'b1;
            abort_conn <= job_conn;
            if (job_reset) begin
              if (teardown_busy[job_port]) begin
                job_entry.teardown_owed <= 1'b1;
                job_entry.teardown_reset <= 1'b1;
                job_entry.retry <= 1'b1;
                retry_push = !job_entry.retry;
              end else
                give_teardown = 1'b1;
            end else if (job_event)
              event_ready <= 1'b1;
            else
              closed_ready[job_port] <= 1'b1;
            state <= S_ABORT_CONTROL;
          end
        end
        // the event is answered before the wait, so that the reassembly engine
        // can get back to idle and take the pending control request
        S_ABORT_CONTROL: begin
          if (!control_valid) begin
            conn_write <= 1'b1;
            conn_write_address <= job_conn;
            conn_write_data <= job_entry;
            control_valid <= 1'b1;
            control_conn <= job_conn;
            control_dead <= 1'b1;
            state <= S_IDLE;
          end
        end

        // reassembly events
        S_EVENT_READ: begin
          settled <= !settled;
          if (settled)
            state <= S_EVENT_ENTRY;
        end
        S_EVENT_ENTRY: begin
          walk_chunk <= rx_event.first_chunk;
          walk_count <= rx_event.chunks;
          walk_return <= S_EVENT_ACK;
          case (rx_event.kind)
            // the answers of these events are owed and given by a retry, so
            // the reassembly engine never waits for a port register
            EVENT_IC: begin
              if (!entry.aborting) begin
                entry.header_digest = rx_event.header_digest;
                entry.data_digest = rx_event.data_digest;
                entry.ic_owed = 1'b1;
                retry_push = !entry.retry;
                entry.retry = 1'b1;
                conn_write <= 1'b1;
                conn_write_address <= job_conn;
                conn_write_data <= entry;
              end
              state <= S_EVENT_ACK;
            end
            // a capsule takes its chunks from the shared part while no other
            // connection waits for it, else from its reservation, and else
            // waits for the shared part with what its reservation holds
            EVENT_HEADER: begin
              if (!entry.aborting) begin
                reserved_after = 3'(RESERVE) - entry.reserved;
                if (share_fits && entry.shared <= event_shared_room) begin
                  entry.shared = entry.shared + 6'(rx_event.reserved);
                  share_change = share_taken;
                end else if (event_reserve_fits[entry.reserved])
                  entry.reserved = entry.reserved + 3'(rx_event.reserved);
                else begin
                  entry.reserved = 3'(RESERVE);
                  entry.need = rx_event.reserved - 5'(reserved_after);
                  entry.waiting = 1'b1;
                  if (!entry.requested) begin
                    entry.requested = 1'b1;
                    request_write <= 1'b1;
                    request_write_address <= {job_port, request_tail[job_port][6:0]};
                    request_write_data <= job_conn;
                    request_push = 1'b1;
                    grant_open = 1'b1;
                  end
                end
                conn_write <= 1'b1;
                conn_write_address <= job_conn;
                conn_write_data <= entry;
              end
              state <= S_EVENT_ACK;
            end
            EVENT_CAPSULE: begin
              if (entry.aborting)
                state <= S_WALK;
              else begin
                if (entry.queued == 7'd0)
                  entry.head = rx_event.first_chunk;
                entry.tail = rx_event.last_chunk;
                entry.queued = entry.queued + 7'd1;
                if (eligible(entry) && !entry.in_ring) begin
                  entry.in_ring = 1'b1;
                  ring_push = 1'b1;
                end
                conn_write <= 1'b1;
                conn_write_address <= job_conn;
                conn_write_data <= entry;
                state <= job_entry.queued == 7'd0 ? S_EVENT_ACK : S_EVENT_LINK;
              end
            end
            // answered later from the port's reject list
            EVENT_REJECT: begin
              if (entry.aborting || (!tag_pending && reject_room)) begin
                if (!entry.aborting) begin
                  tag_pending <= 1'b1;
                  tag_pending_address <= {1'b1, job_port, reject_tail[job_port][5:0]};
                  tag_pending_data <= '0;
                  tag_pending_data.valid <= 1'b1;
                  tag_pending_data.conn <= job_conn;
                  tag_pending_data.cid <= rx_event.cid;
                  tag_pending_data.length <= 24'(rx_event.status);
                  tag_pending_data.header_digest <= rx_event.header_digest;
                  tag_pending_data.data_digest <= rx_event.data_digest;
                  reject_tail[job_port] <= reject_tail[job_port] + 7'd1;
                  if (rx_event.reserved != 5'd0) begin
                    job_free_chunks <= rx_event.reserved;
                    free_then_ack <= 1'b1;
                    walk_return <= S_FREE_READ;
                  end
                end
                state <= S_WALK;
              end
            end
            // a termination ends the connection at once, so nothing more is
            // answered. the C2HTermReq and the teardown are owed together, so
            // that the teardown never comes first, and the request's fields
            // wait in the connection's dword 2 entry.
            EVENT_TERM, EVENT_CLOSE: begin
              if (entry.aborting)
                state <= S_WALK;
              else begin
                entry.term_owed = rx_event.kind == EVENT_TERM;
                entry.teardown_owed = 1'b1;
                entry.teardown_reset = rx_event.kind != EVENT_TERM;
                retry_push = !entry.retry;
                entry.retry = 1'b1;
                dword_write <= 1'b1;
                dword_write_address <= job_conn;
                dword_write_data <= {rx_event.status[2:0], rx_event.field};
                entry.aborting = 1'b1;
                unpark = 1'b1;
                job_entry.aborting <= 1'b1;
                job_entry.retry <= 1'b1;
                job_entry.term_owed <= entry.term_owed;
                job_entry.teardown_owed <= 1'b1;
                job_entry.teardown_reset <= entry.teardown_reset;
                walk_return <= S_FLUSH;
                state <= S_WALK;
              end
            end
            // the host's fin, behind every event of the bytes before it
            EVENT_FIN: begin
              if (!entry.aborting && rx_event.life == entry.life) begin
                entry.fin = 1'b1;
                if (drained_now(entry)) begin
                  if (drained_blocked) begin
                    retry_push = !entry.retry;
                    entry.retry = 1'b1;
                    entry.open_owed = 1'b1;
                  end else begin
                    entry.drained = 1'b1;
                    give_drained = 1'b1;
                  end
                end
                conn_write <= 1'b1;
                conn_write_address <= job_conn;
                conn_write_data <= entry;
              end
              state <= S_EVENT_ACK;
            end
            // bytes received, and the window moved on to what is backed
            default: begin
              if (entry.aborting)
                state <= S_EVENT_ACK;
              else begin
                entry.offered = 14'(entry.offered) > rx_event.bytes ? entry.offered - 8'(rx_event.bytes) : 8'd0;
                entry.rest = rx_event.rest;
                job_entry <= entry;
                open_ack <= 1'b1;
                state <= S_OPEN;
              end
            end
          endcase
        end
        // the last chunk of the queue's tail capsule links to the new capsule
        S_EVENT_LINK: begin
          if (!link_pending) begin
            link_pending <= 1'b1;
            link_chunk <= job_entry.tail;
            link_next <= rx_event.first_chunk;
            state <= S_EVENT_ACK;
          end
        end
        S_EVENT_ACK: begin
          event_ready <= 1'b1;
          state <= S_IDLE;
        end

        // bytes handed to a builder
        S_DELIVER_READ: begin
          settled <= !settled;
          if (settled)
            state <= S_DELIVER_ENTRY;
        end
        S_DELIVER_ENTRY: begin
          entry.undelivered = undelivered_next;
          budget_change = !entry.window_closed;
          conn_write <= 1'b1;
          conn_write_address <= job_conn;
          conn_write_data <= entry;
          delivered_ready <= 1'b1;
          state <= S_IDLE;
        end

        // send window opened or closed
        S_WINDOW_READ: begin
          settled <= !settled;
          if (settled)
            state <= S_WINDOW_ENTRY;
        end
        S_WINDOW_ENTRY: begin
          if (!entry.aborting && entry.window_closed == job_open) begin
            budget_change = 1'b1;
            entry.window_closed = !job_open;
            if (eligible(entry) && !entry.in_ring) begin
              entry.in_ring = 1'b1;
              ring_push = 1'b1;
            end
            conn_write <= 1'b1;
            conn_write_address <= job_conn;
            conn_write_data <= entry;
          end
          window_done[job_port] <= 1'b1;
          state <= S_IDLE;
        end

        // forward the head capsule of the next connection in the port's ring
        // the head leaves the ring only when the decision is made
        S_FORWARD_RING: state <= S_FORWARD_CONN;
        S_FORWARD_CONN: begin
          job_conn <= {job_port, ring_read_data};
          state <= S_FORWARD_WAIT;
        end
        S_FORWARD_WAIT: begin
          forward_is_mark <= mark_valid[job_port] && mark_conn[job_port] == job_conn[6:0];
          settled <= !settled;
          if (settled)
            state <= S_FORWARD_ENTRY;
        end
        S_FORWARD_ENTRY: begin
          if (!eligible(entry)) begin
            ring_head[job_port] <= ring_head[job_port] + 8'd1;
            if (forward_is_mark) begin
              mark_valid[job_port] <= 1'b0;
              parked[job_port] <= 1'b0;
            end
            entry.in_ring = 1'b0;
            conn_write <= 1'b1;
            conn_write_address <= job_conn;
            conn_write_data <= entry;
            state <= S_IDLE;
          end else
            state <= S_FORWARD_WORD0;
        end
        S_FORWARD_WORD0: begin
          job_length[7:0] <= pool_read_data[71:64];
          job_word0 <= pool_read_data[63:0];
          job_tag <= {job_port, tag_free_read_data};
          state <= S_FORWARD_WORD4;
        end
        S_FORWARD_WORD4: begin
          job_word4 <= pool_read_data[63:0];
          {job_header_digest, job_data_digest, job_length[10:8]} <= pool_read_data[68:64];
          state <= S_FORWARD_WORD5;
        end
        S_FORWARD_WORD5: begin
          job_word5 <= pool_read_data[63:0];
          job_chunks <= capsule_chunks(job_length);
          state <= S_FORWARD_SEEK;
        end
        // the chain entry of the capsule's last chunk names the next capsule
        S_FORWARD_SEEK: begin
          if (!link_pending) begin
            walk_chunk <= job_entry.head;
            walk_count <= job_chunks;
            walk_keep <= 1'b1;
            walk_return <= S_FORWARD_DECIDE;
            state <= S_WALK;
          end
        end
        // a command without read bytes is not held by the port budget, so a
        // connect or a write never waits for another connection's reads
        S_FORWARD_DECIDE: begin
          if (forward_stopped || link_retrain || !link_up) begin
            ring_head[job_port] <= ring_head[job_port] + 8'd1;
            ring_push = 1'b1;
            state <= S_IDLE;
          end else if (budget_held) begin
            refused = 1'b1;
            if (forward_is_mark && !mark_dirty[job_port])
              parked[job_port] <= 1'b1;
            else begin
              ring_head[job_port] <= ring_head[job_port] + 8'd1;
              ring_push = 1'b1;
              if (!mark_valid[job_port]) begin
                mark_valid[job_port] <= 1'b1;
                mark_conn[job_port] <= job_conn[6:0];
                mark_dirty[job_port] <= 1'b0;
              end else if (forward_is_mark)
                mark_dirty[job_port] <= 1'b0;
            end
            state <= S_IDLE;
          end else if (!tag_pending) begin
            ring_head[job_port] <= ring_head[job_port] + 8'd1;
            mark_valid[job_port] <= 1'b0;
            parked[job_port] <= 1'b0;
            entry.head = walk_chunk;
            entry.queued = entry.queued - 7'd1;
            descriptor_take[job_port] = 1'b1;
            if (forward_error) begin
              respond = 1'b1;
              respond_kind = RESPONSE_CAPSULE;
              respond_made = 1'b1;
              respond_status = STATUS_SGL_TYPE;
              respond_cid = sqe_cid;
              respond_header_digest = job_header_digest;
              respond_data_digest = job_data_digest;
              walk_chunk <= job_entry.head;
              walk_count <= job_chunks;
              job_free_chunks <= job_chunks;
              free_then_ack <= 1'b0;
              walk_return <= S_FREE_READ;
              state <= S_WALK;
            end else begin
              tag_pending <= 1'b1;
              tag_pending_address <= job_tag;
              tag_pending_data.valid <= 1'b1;
              tag_pending_data.conn <= job_conn;
              tag_pending_data.cid <= sqe_cid;
              tag_pending_data.length <= read_length;
              tag_pending_data.offset <= '0;
              tag_pending_data.header_digest <= job_header_digest;
              tag_pending_data.data_digest <= job_data_digest;
              tag_head[job_port] <= tag_head[job_port] + 1'b1;
              slot_change = 1'b1;
              slot_return = 1'b0;
              budget_change = 1'b1;
              entry.forwarded = entry.forwarded + 7'd1;
              entry.undelivered = undelivered_next;
              if (is_connect) begin
                dword_write <= 1'b1;
                dword_write_address <= job_conn;
                dword_write_data <= 35'({job_word5[31:16], 16'h0});
              end
              stream_start <= 1'b1;
              stream_header <= {MSG_COMMAND, link_epoch, job_tag, 3'b000, job_conn, 17'd0, job_length};
              stream_start_chunk <= job_entry.head;
              stream_start_length <= job_length;
              state <= S_IDLE;
            end
            entry.in_ring = eligible(entry);
            ring_push = eligible(entry);
            conn_write <= 1'b1;
            conn_write_address <= job_conn;
            conn_write_data <= entry;
          end
        end

        // return a chain of chunks to the free list
        S_WALK: begin
          if (walk_count == 5'd0) begin
            walk_keep <= 1'b0;
            walk_to_tail <= 1'b0;
            // constant next states, so that synthesis can recode the state
            // register one-hot
            case (walk_return)
              S_FLUSH_WALK: state <= S_FLUSH_WALK;
              S_FLUSH: state <= S_FLUSH;
              S_EVENT_ACK: state <= S_EVENT_ACK;
              S_FREE_READ: state <= S_FREE_READ;
              S_FORWARD_DECIDE: state <= S_FORWARD_DECIDE;
              default: state <= S_IDLE;
            endcase
          end else if (walk_step) begin
            if (!walk_to_tail || walk_chunk == job_entry.tail)
              walk_count <= walk_count - 5'd1;
            else if (walk_limit <= 6'd1) begin
              walk_count <= '0;
              walk_broken <= 1'b1;
            end
            walk_limit <= walk_limit - 6'd1;
            state <= S_WALK_NEXT;
          end
        end
        S_WALK_NEXT: begin
          walk_chunk <= chain_read_data;
          state <= S_WALK;
        end

        // chunks given back go to the reservation first, so that the window
        // opens, and the rest to the shared part. an aborting connection is
        // settled at its Abort done.
        S_FREE_READ: begin
          settled <= !settled;
          if (settled)
            state <= S_FREE_ENTRY;
        end
        S_FREE_ENTRY: begin
          open_ack <= free_then_ack;
          if (5'(entry.reserved) > job_free_chunks) begin
            free_reserved <= entry.reserved - 3'(job_free_chunks);
            free_shared <= '0;
          end else begin
            free_reserved <= '0;
            free_shared <= 6'(job_free_chunks - 5'(entry.reserved));
          end
          if (entry.aborting) begin
            if (free_then_ack)
              event_ready <= 1'b1;
            state <= S_IDLE;
          end else
            state <= S_FREE_CLIP;
        end
        S_FREE_CLIP: begin
          if (job_entry.shared < free_shared)
            free_shared <= job_entry.shared;
          state <= S_FREE_APPLY;
        end
        S_FREE_APPLY: begin
          entry.reserved = free_reserved;
          entry.shared = entry.shared - free_shared;
          share_change = 8'(free_shared);
          grant_open = 1'b1;
          job_entry <= entry;
          state <= S_OPEN;
        end

        // the oldest request for shared chunks. an entry of a connection that
        // no longer waits is dropped.
        S_GRANT_READ: state <= S_GRANT_CONN;
        S_GRANT_CONN: begin
          job_conn <= request_read_data;
          job_port <= request_read_data[8:7];
          state <= S_GRANT_WAIT;
        end
        S_GRANT_WAIT: begin
          settled <= !settled;
          if (settled)
            state <= S_GRANT_CHECK;
        end
        S_GRANT_CHECK: begin
          grant_short <= shared_free[job_port] < $signed({3'b000, job_entry.need}) ||
                         7'(job_entry.reserved) + 7'(job_entry.shared) + 7'(job_entry.need) >
                         7'(RESERVE + SHARED_HELD_MAX);
          state <= S_GRANT_ENTRY;
        end
        // a pass looks at each queued request once. one that cannot be served
        // goes to the back, so that it does not hold up the requests behind it
        S_GRANT_ENTRY: begin
          request_head[job_port] <= request_head[job_port] + 8'd1;
          if (!entry.waiting || entry.aborting) begin
            entry.waiting = 1'b0;
            entry.requested = 1'b0;
            conn_write <= 1'b1;
            conn_write_address <= job_conn;
            conn_write_data <= entry;
            state <= S_IDLE;
          end else if (grant_short) begin
            request_write <= 1'b1;
            request_write_address <= {job_port, request_tail[job_port][6:0]};
            request_write_data <= job_conn;
            request_push = 1'b1;
            state <= S_IDLE;
          end else begin
            // chunks given back while the capsule waited went to the
            // reservation, so what passes the shared limit is charged there
            if (7'(entry.shared) + 7'(entry.need) > 7'(SHARED_HELD_MAX)) begin
              entry.reserved = entry.reserved + 3'(7'(entry.shared) + 7'(entry.need) - 7'(SHARED_HELD_MAX));
              share_change = -8'(6'(SHARED_HELD_MAX) - entry.shared);
              entry.shared = 6'(SHARED_HELD_MAX);
            end else begin
              entry.shared = entry.shared + 6'(entry.need);
              share_change = -8'(entry.need);
            end
            entry.need = '0;
            entry.waiting = 1'b0;
            entry.requested = 1'b0;
            job_entry <= entry;
            open_ack <= 1'b0;
            state <= S_OPEN;
          end
        end

        // move the window to what the connection's chunks back, and report
        // a closing connection that has nothing left
        S_OPEN: begin
          open_target <= window_target(entry);
          state <= S_OPEN_GIVE;
        end
        // a busy space or drained register leaves the window where it is, and
        // a retry moves it once the port's registers are free
        S_OPEN_GIVE: begin
          if (space_blocked || drained_blocked) begin
            retry_push = !entry.retry;
            entry.retry = 1'b1;
            entry.open_owed = 1'b1;
          end else begin
            target = open_target;
            space_bytes = 16'(target - entry.offered);
            if (target > entry.offered) begin
              give_space = 1'b1;
              entry.offered = target;
            end
            if (drained_now(entry)) begin
              entry.drained = 1'b1;
              give_drained = 1'b1;
            end
          end
          conn_write <= 1'b1;
          conn_write_address <= job_conn;
          conn_write_data <= entry;
          if (open_ack)
            event_ready <= 1'b1;
          state <= S_IDLE;
        end

        // owed outputs of one connection. one response goes per retry, the
        // ICResp first, and the reuse report only after the teardown.
        S_RETRY_RING: begin
          retry_head[job_port] <= retry_head[job_port] + 8'd1;
          state <= S_RETRY_CONN;
        end
        S_RETRY_CONN: begin
          job_conn <= {job_port, ring_read_data};
          state <= S_RETRY_WAIT;
        end
        S_RETRY_WAIT: begin
          settled <= !settled;
          if (settled)
            state <= S_RETRY_ENTRY;
        end
        S_RETRY_ENTRY: begin
          entry.retry = 1'b0;
          if (entry.ic_owed) begin
            entry.ic_owed = 1'b0;
            if (!entry.aborting) begin
              respond = 1'b1;
              respond_kind = RESPONSE_IC;
              respond_header_digest = entry.header_digest;
              respond_data_digest = entry.data_digest;
              if (eligible(entry) && !entry.in_ring) begin
                entry.in_ring = 1'b1;
                ring_push = 1'b1;
              end
            end
          end else if (entry.term_owed) begin
            entry.term_owed = 1'b0;
            respond = 1'b1;
            respond_kind = RESPONSE_TERM;
            respond_header_digest = 1'b0;
            respond_data_digest = 1'b0;
            if (!entry.aborting) begin
              dword_write <= 1'b1;
              dword_write_address <= job_conn;
              dword_write_data <= '0;
            end
          end
          if (entry.teardown_owed && !entry.term_owed) begin
            entry.teardown_owed = 1'b0;
            give_teardown = 1'b1;
            teardown_now = entry.teardown_reset;
          end else if (entry.reuse_owed && !entry.teardown_owed && !control_valid) begin
            entry.reuse_owed = 1'b0;
            give_reuse = 1'b1;
          end
          if (entry.term_owed || entry.teardown_owed || entry.reuse_owed) begin
            entry.retry = 1'b1;
            retry_push = 1'b1;
          end else
            entry.open_owed = 1'b0;
          conn_write <= 1'b1;
          conn_write_address <= job_conn;
          conn_write_data <= entry;
          job_entry.retry <= entry.retry;
          job_entry.in_ring <= entry.in_ring;
          job_entry.ic_owed <= entry.ic_owed;
          job_entry.term_owed <= entry.term_owed;
          job_entry.teardown_owed <= entry.teardown_owed;
          job_entry.reuse_owed <= entry.reuse_owed;
          job_entry.open_owed <= 1'b0;
          open_ack <= 1'b0;
          state <= entry.aborting || entry.retry || !job_entry.open_owed ? S_IDLE : S_OPEN;
        end

        // oldest rejected capsule
        S_REJECT_READ: begin
          if (!lookup_valid && !update_valid && !tag_pending)
            state <= S_REJECT_ENTRY;
        end
        S_REJECT_ENTRY: begin
          job_tag_entry <= tag_read_data;
          job_conn <= tag_read_data.conn;
          state <= S_REJECT_WAIT;
        end
        S_REJECT_WAIT: begin
          settled <= !settled;
          if (settled)
            state <= S_REJECT_ANSWER;
        end
        S_REJECT_ANSWER: begin
          reject_head[job_port] <= reject_head[job_port] + 7'd1;
          if (!job_entry.aborting) begin
            descriptor_take[job_port] = 1'b1;
            respond = 1'b1;
            respond_kind = RESPONSE_CAPSULE;
            respond_made = 1'b1;
            respond_status = job_tag_entry.length[15:0];
            respond_cid = job_tag_entry.cid;
            respond_header_digest = job_tag_entry.header_digest;
            respond_data_digest = job_tag_entry.data_digest;
          end
          state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase

      // port share and request queue of the job's port. a pass runs until
      // the head reaches the tail of the moment that it was opened, so the
      // requests that it sends to the back are left to the next pass.
      // the change is applied a cycle after its decision, which keeps the
      // decision off the adder. no job reads a share or a request tail
      // within two cycles of the last job's change.
      share_change_held <= share_change;
      request_push_held <= request_push;
      grant_open_held <= grant_open;
      share_port <= job_port;
      shared_free[share_port] <= shared_free[share_port] + share_change_held;
      if (request_push_held)
        request_tail[share_port] <= request_tail[share_port] + 8'd1;
      if (grant_open_held)
        grant_stop[share_port] <= request_tail[share_port] + 8'(request_push_held);

      // no job pushes a connection to its ring and to its retry list at once
`ifndef SYNTHESIS
      if (ring_push && retry_push)
        $error("capsule_queue: ring and retry push in one cycle");
      if (state == S_FORWARD_CONN && parked[job_port] && (!mark_valid[job_port] || ring_read_data != mark_conn[job_port]))
        $error("capsule_queue: parked port %0d without its mark at the head", job_port);
`endif

      // a connection that joins the ring, or one that is aborted, unparks
      // its port and sends the mark round once more. this is applied a cycle
      // late, which only delays the port's next forward.
      mark_touch <= (ring_push && !refused) || unpark;
      mark_touch_port <= job_port;
      if (mark_touch) begin
        mark_dirty[mark_touch_port] <= 1'b1;
        parked[mark_touch_port] <= 1'b0;
      end

      // ring and retry pushes are written a cycle after their decision. no
      // ring is read within two cycles of a decision, because a forward or a
      // retry is chosen from two idle cycles in a row.
      push_ring <= ring_push;
      push_retry <= retry_push;
      push_port <= job_port;
      push_conn <= job_conn[6:0];
      if (push_ring) begin
        ring_write <= 1'b1;
        ring_write_address <= {1'b0, push_port, ring_tail[push_port][6:0]};
        ring_write_data <= push_conn;
        ring_tail[push_port] <= ring_tail[push_port] + 8'd1;
      end
      if (push_retry) begin
        ring_write <= 1'b1;
        ring_write_address <= {1'b1, push_port, retry_tail[push_port][6:0]};
        ring_write_data <= push_conn;
        retry_tail[push_port] <= retry_tail[push_port] + 8'd1;
      end

      // responses and space returns are staged for a cycle, so the port
      // registers are enabled from a flip-flop and not from the decision
      response_next <= '{conn: job_conn[6:0], kind: respond_kind,
                         header_digest: respond_header_digest, data_digest: respond_data_digest,
                         cqe: respond_made ? {respond_status, respond_cid, dword_read_data[31:0], 64'h0}
                                           : completion_cqe,
                         term_status: 16'(dword_read_data[34:32]), term_field: dword_read_data[31:0]};
      space_next <= '{conn: job_conn[6:0], bytes: space_bytes};
      response_load <= '0;
      space_load <= '0;
      if (respond)
        response_load[job_port] <= 1'b1;
      if (give_space)
        space_load[job_port] <= 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (response_load[p]) begin
          response_valid[p] <= 1'b1;
          response[p] <= response_next;
        end
        if (space_load[p]) begin
          space_valid[p] <= 1'b1;
          space[p] <= space_next;
        end
      end
      if (give_teardown) begin
        teardown_valid[job_port] <= 1'b1;
        teardown[job_port] <= '{conn: job_conn[6:0], reset: teardown_now};
      end
      if (give_reuse) begin
        reuse_valid[job_port] <= 1'b1;
        reuse_conn[job_port] <= job_conn[6:0];
      end
      drained_give <= give_drained;
      drained_give_port <= job_port;
      drained_give_conn <= job_conn[6:0];
      if (drained_give) begin
        drained_hold[drained_give_port] <= 1'b1;
        drained_hold_conn[drained_give_port] <= drained_give_conn;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (drained_hold[p] && !drained_valid[p] && !response_valid[p] && !response_load[p] && !reject_waiting[p]) begin
          drained_hold[p] <= 1'b0;
          drained_valid[p] <= 1'b1;
          drained_conn[p] <= drained_hold_conn[p];
        end
      end

      // budget scan and change
      // the scan compares a count read in the cycle before. a count written
      // in the read cycle makes that result stale, and it is dropped.
      budget_scan <= budget_scan + 2'd1;
      budget_scan_held <= budget_scan_value;
      budget_scan_port <= budget_scan;
      budget_scan_stale <= budget_apply && budget_apply_port == budget_scan;
      if (!budget_scan_stale)
        under_budget[budget_scan_port] <= budget_scan_held[31:24] == 8'd0 && budget_scan_held[23:0] < forward_budget;
      budget_apply <= budget_change;
      budget_apply_port <= job_port;
      budget_apply_subtract <= !count_add;
      budget_apply_operand <= count_add ? count_operand : ~count_operand;
      if (budget_change)
        under_budget[job_port] <= 1'b0;
      if (budget_apply)
        under_budget[budget_apply_port] <= 1'b0;

      // a slot change is applied a cycle after its decision too. the
      // streamer keeps the port from forwarding in that cycle, and a retrain
      // or Slots in the decision cycle drops the change as it did at once.
      slot_apply <= slot_change && !link_retrain && !slots_valid;
      slot_apply_port <= job_port;
      slot_apply_return <= slot_return;
      if (slot_apply)
        slots[slot_apply_port] <= slot_apply_return ? slots[slot_apply_port] + 7'd1 : slots[slot_apply_port] - 7'd1;

      if (table_load)
        job_entry <= conn_read_data;

      // link state, after the jobs so that a retrain or Slots wins. a port
      // never uses more slots than its tags, so its share is capped at that.
      if (link_retrain) begin
        retrain_pending <= 1'b1;
        for (int p = 0; p < PORTS; p++)
          slots[p] <= '0;
      end else if (slots_valid) begin
        for (int p = 0; p < PORTS; p++)
          slots[p] <= slots_count[15:2] > 14'(TAGS_PER_PORT) ? 7'(TAGS_PER_PORT) : 7'(slots_count[15:2]);
      end

      // descriptor counts change a cycle after the decision. every job that
      // tests a count passes through the idle state first, and the streamer
      // keeps a port from forwarding again in the next cycle.
      // a release from the scheduler can meet a give of an abort in one
      // cycle, so the two are counted apart
      descriptors_given <= descriptor_give;
      descriptors_released <= descriptor_release;
      descriptors_taken <= descriptor_take;
      for (int p = 0; p < PORTS; p++) begin
        logic [7:0] step;
        case ({descriptors_given[p], descriptors_released[p], descriptors_taken[p]})
          3'b001: step = 8'hff;
          3'b010, 3'b100, 3'b111: step = 8'd1;
          3'b110: step = 8'd2;
          default: step = 8'd0;
        endcase
        descriptors[p] <= descriptors[p] + step;
      end
    end
  end

  always_ff @(posedge clk)
    ready <= !rst && state != S_INIT && rx_ready_init;

endmodule
