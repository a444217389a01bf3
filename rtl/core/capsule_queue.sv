module capsule_queue
  import nvmetcp_pkg::*;
  import capsule_queue_pkg::*;
#(
  parameter int CONNECTIONS_PER_PORT = 32,
  parameter int TAGS_PER_PORT = 64,
  parameter int DESCRIPTORS_PER_PORT = 64
) (
  input  logic clk,
  input  logic rst,

  // registers
  input  logic [23:0] forward_budget,
  input  logic [6:0]  command_cap,

  // rx_parser
  input  word_t       rx_word  [PORTS],
  input  conn_t       rx_conn  [PORTS],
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
  output logic [PORTS-1:0] closed_ready,
  output logic [PORTS-1:0] teardown_valid,
  output teardown_t   teardown [PORTS],
  input  logic [PORTS-1:0] teardown_ready,
  output logic [PORTS-1:0] reuse_valid,
  output local_t      reuse_conn [PORTS],
  input  logic [PORTS-1:0] reuse_ready,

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

  output logic        ready
);

  localparam int CELLS = 1 << CELL_BITS;
  localparam int PORT_CELLS = CELLS / PORTS;
  localparam int TAG_INDEX_BITS = $clog2(TAGS_PER_PORT);
  localparam int LOCAL_INDEX_BITS = $clog2(CONNECTIONS_PER_PORT);
  localparam int NUMBERS = PORTS * CONNECTIONS_PER_PORT;

  // reassembly
  logic pool_write;
  logic [CELL_BITS+3:0] pool_write_address;
  logic [63:0] pool_write_data;
  logic chain_write;
  logic [CELL_BITS-1:0] chain_write_cell, chain_write_next;
  logic free_valid;
  logic [CELL_BITS-1:0] free_cell;
  logic free_pop;
  logic [7:0] share_free [PORTS];
  logic reserve_valid;
  logic [1:0] reserve_port;
  logic [3:0] reserve_cells;
  logic event_valid, event_ready;
  rx_event_t rx_event;
  logic control_valid, control_dead, control_ready;
  conn_t control_conn;
  logic rx_ready_init;

  capsule_queue_rx #(
    .CONNECTIONS_PER_PORT(CONNECTIONS_PER_PORT)
  ) reassembly (
    .clk, .rst,
    .in_word(rx_word), .in_conn(rx_conn), .in_valid(rx_valid), .in_ready(rx_ready),
    .pool_write, .pool_address(pool_write_address), .pool_data(pool_write_data),
    .chain_write, .chain_cell(chain_write_cell), .chain_next(chain_write_next),
    .free_valid, .free_cell, .free_pop,
    .share_free, .reserve_valid, .reserve_port, .reserve_cells,
    .event_valid, .event_ready, .event_out(rx_event),
    .control_valid, .control_conn, .control_dead, .control_ready,
    .ready(rx_ready_init)
  );

  // capsule pool and cell chains. a read that meets a write of its own address
  // is left undefined in every table here (no_rw_check), because no read whose
  // data is used meets one. the tag table holds back its writes to make sure.
  (* no_rw_check *) logic [63:0] pool [CELLS * CELL_WORDS];
  logic [CELL_BITS+3:0] pool_read_address;
  logic [63:0] pool_read_data;

  always_ff @(posedge clk) begin
    if (pool_write)
      pool[pool_write_address] <= pool_write_data;
    pool_read_data <= pool[pool_read_address];
  end

  (* no_rw_check *) logic [CELL_BITS-1:0] chain [CELLS];
  logic [CELL_BITS-1:0] chain_read_address;
  logic [CELL_BITS-1:0] chain_read_data;

  always_ff @(posedge clk) begin
    if (chain_write)
      chain[chain_write_cell] <= chain_write_next;
    chain_read_data <= chain[chain_read_address];
  end

  // free cells
  (* no_rw_check *) logic [CELL_BITS-1:0] free_list [CELLS];
  logic [CELL_BITS:0] free_head, free_tail;
  logic free_push;
  logic [CELL_BITS-1:0] free_push_cell;
  logic [CELL_BITS-1:0] free_list_data;
  logic free_fetched;
  logic init_fill;
  logic free_list_write;
  logic [CELL_BITS-1:0] free_list_write_address, free_list_write_data;
  logic [9:0] init_index;

  assign free_list_write = init_fill || free_push;
  assign free_list_write_address = init_fill ? init_index[CELL_BITS-1:0] : free_tail[CELL_BITS-1:0];
  assign free_list_write_data = init_fill ? init_index[CELL_BITS-1:0] : free_push_cell;

  always_ff @(posedge clk) begin
    if (free_list_write)
      free_list[free_list_write_address] <= free_list_write_data;
    free_list_data <= free_list[free_head[CELL_BITS-1:0]];
  end

  // capsule metadata
  (* no_rw_check *) capsule_meta_t meta [CELLS];
  logic meta_write;
  logic [CELL_BITS-1:0] meta_write_address;
  capsule_meta_t meta_write_data;
  logic [CELL_BITS-1:0] meta_read_address;
  capsule_meta_t meta_read_data;

  always_ff @(posedge clk) begin
    if (meta_write)
      meta[meta_write_address] <= meta_write_data;
    meta_read_data <= meta[meta_read_address];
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

  // dword 2 of the last cqe from the array, for the cqes made here
  (* no_rw_check *) logic [31:0] last_dword [512];
  logic dword_write;
  conn_t dword_write_address;
  logic [31:0] dword_write_data;
  logic [31:0] dword_read_data;

  always_ff @(posedge clk) begin
    if (dword_write)
      last_dword[dword_write_address] <= dword_write_data;
    dword_read_data <= last_dword[conn_read_address];
  end

  // round-robin rings of connections with queued capsules, one per port
  (* no_rw_check *) local_t ring [512];
  logic ring_write;
  logic [8:0] ring_write_address;
  local_t ring_write_data;
  logic [8:0] ring_read_address;
  local_t ring_read_data;

  always_ff @(posedge clk) begin
    if (ring_write)
      ring[ring_write_address] <= ring_write_data;
    ring_read_data <= ring[ring_read_address];
  end

  // free tags, one ring per port
  (* no_rw_check *) logic [TAG_INDEX_BITS-1:0] tag_free [PORTS * TAGS_PER_PORT];
  logic tag_free_write;
  logic [7:0] tag_free_write_address;
  logic [TAG_INDEX_BITS-1:0] tag_free_write_data;
  logic [7:0] tag_free_read_address;
  logic [TAG_INDEX_BITS-1:0] tag_free_read_data;

  always_ff @(posedge clk) begin
    if (tag_free_write)
      tag_free[tag_free_write_address] <= tag_free_write_data;
    tag_free_read_data <= tag_free[tag_free_read_address];
  end

  // outstanding commands, shared with the frame router, which has priority
  (* no_rw_check *) tag_entry_t tag_table [256];
  logic tag_pending;
  tag_t tag_pending_address;
  tag_entry_t tag_pending_data;
  tag_t engine_tag_address;
  logic tag_table_write;
  tag_t tag_table_write_address;
  tag_entry_t tag_table_write_data;
  tag_entry_t tag_read_data;

  // an engine write waits while the router writes or reads the same tag
  logic tag_engine_write;
  assign tag_engine_write = tag_pending && !update_valid && !(lookup_valid && lookup_tag == tag_pending_address);
  assign tag_table_write = update_valid || tag_engine_write;
  assign tag_table_write_address = update_valid ? update_tag : tag_pending_address;
  assign tag_table_write_data = update_valid ? update_entry : tag_pending_data;

  always_ff @(posedge clk) begin
    if (tag_table_write)
      tag_table[tag_table_write_address] <= tag_table_write_data;
    tag_read_data <= tag_table[lookup_valid ? lookup_tag : engine_tag_address];
  end

  assign lookup_entry = tag_read_data;

  // engine
  typedef enum logic [5:0] {
    S_INIT,
    S_IDLE,
    S_SWEEP_READ,
    S_SWEEP_ENTRY,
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
    S_DONE_CONTROL,
    S_ABORT_READ,
    S_ABORT_ENTRY,
    S_FLUSH,
    S_FLUSH_META,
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
    S_FORWARD_DECIDE,
    S_WALK,
    S_WALK_NEXT
  } state_t;

  state_t state, walk_return;
  conn_t job_conn;
  logic [1:0] job_port;
  logic job_reset;
  logic job_event;
  logic job_open;
  logic job_sweep;
  tag_t job_tag;
  tag_entry_t job_tag_entry;
  conn_entry_t job_entry;
  capsule_meta_t job_meta;
  logic [63:0] job_word0, job_word4, job_word5;
  logic [5:0] done_index;
  logic [CELL_BITS-1:0] walk_cell;
  logic [3:0] walk_count;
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
  logic [31:0] budget [PORTS];

  logic walk_release_valid;
  logic [1:0] walk_release_port;
  logic [3:0] walk_release_cells;

  logic [PORTS-1:0] response_busy, space_busy, teardown_busy, reuse_busy;
  logic [PORTS-1:0] response_load, space_load;
  logic [PORTS-1:0] descriptors_given, descriptors_taken;
  response_request_t response_next;
  receive_space_t space_next;
  assign response_busy = response_valid | response_load;
  assign space_busy = space_valid | space_load;
  assign teardown_busy = teardown_valid;
  assign reuse_busy = reuse_valid;

  function automatic logic eligible(input conn_entry_t entry);
    return !entry.aborting && !entry.window_closed && entry.queued != 7'd0 &&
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
  logic [CELL_BITS-1:0] stream_cell;
  logic [3:0] stream_word;
  logic [8:0] stream_left;
  logic [1:0] stream_port;
  logic stream_flush;
  logic stream_advance;
  logic stream_cell_done;
  logic stream_push;
  logic stream_start;
  logic [63:0] stream_header;
  logic [CELL_BITS-1:0] stream_start_cell;
  logic [10:0] stream_start_length;

  assign stream_advance = stream == STREAM_SEND && (stream_flush || link_retrain || command_ready);
  assign stream_cell_done = stream_word == 4'd15 || stream_left == 9'd1;
  assign stream_push = stream_advance && stream_cell_done;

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

  logic [PORTS-1:0] port_can_forward;
  logic forward_found;
  logic [1:0] forward_port;

  always_comb begin
    for (int p = 0; p < PORTS; p++)
      port_can_forward[p] = link_up && !retrain_pending && stream == STREAM_IDLE && !stream_start &&
                            ring_head[p] != ring_tail[p] && tag_head[p] != tag_tail[p] &&
                            slots[p] != 7'd0 && descriptors[p] != 8'd0 && under_budget[p] &&
                            !space_busy[p] && !response_busy[p];
    forward_found = 1'b0;
    forward_port = last_forward_port;
    for (int i = 1; i <= PORTS; i++) begin
      if (!forward_found && port_can_forward[2'(last_forward_port + 2'(i))]) begin
        forward_found = 1'b1;
        forward_port = 2'(last_forward_port + 2'(i));
      end
    end
  end

  // closed and window reports, round robin over the ports
  logic [1:0] closed_port, window_port;
  logic closed_any, window_any;

  always_comb begin
    closed_any = 1'b0;
    closed_port = last_closed_port;
    window_any = 1'b0;
    window_port = last_window_port;
    for (int i = 1; i <= PORTS; i++) begin
      if (!closed_any && closed_valid[2'(last_closed_port + 2'(i))]) begin
        closed_any = 1'b1;
        closed_port = 2'(last_closed_port + 2'(i));
      end
      if (!window_any && window_valid[2'(last_window_port + 2'(i))]) begin
        window_any = 1'b1;
        window_port = 2'(last_window_port + 2'(i));
      end
    end
  end

  logic acknowledged;
  assign acknowledged = |{window_ready, closed_ready, completion_ready, abort_done_ready,
                          close_ready, event_ready, delivered_ready};

  // read addresses follow the state
  tag_entry_t retire_entry;
  assign retire_entry = job_tag_entry;

  // byte counts of the job. the port budget and the connection's undelivered
  // bytes take one operand, and the connection has one adder for every job.
  // the operand is chosen by flags set in the state before, which always
  // leads to the state that uses it, and a tag entry's remaining bytes are
  // registered a cycle after the entry.
  logic [23:0] job_remaining;
  logic count_deliver, count_window, count_forward;
  logic [29:0] count_operand;
  logic count_add;
  logic [29:0] undelivered_base, undelivered_next;

  always_ff @(posedge clk) begin
    job_remaining <= job_tag_entry.length - job_tag_entry.offset;
    count_deliver <= state == S_DELIVER_READ && settled;
    count_window <= state == S_WINDOW_READ && settled;
    count_forward <= state == S_FORWARD_WORD5 || state == S_FORWARD_DECIDE;
  end

  always_comb begin
    count_operand = 30'(job_remaining);
    count_add = 1'b0;
    undelivered_base = conn_held.undelivered;
    if (count_deliver)
      count_operand = 30'(delivered_bytes);
    else if (count_window) begin
      count_operand = conn_held.undelivered;
      count_add = job_open;
    end else if (count_forward) begin
      count_operand = 30'(read_length);
      count_add = 1'b1;
      undelivered_base = job_entry.undelivered;
    end
    undelivered_next = count_add ? undelivered_base + count_operand : undelivered_base - count_operand;
  end

  always_comb begin
    conn_read_address = job_conn;
    case (state)
      S_SWEEP_ENTRY: conn_read_address = tag_read_data.conn;
      S_DELIVER_READ: conn_read_address = delivered_conn;
      S_EVENT_READ: conn_read_address = rx_event.conn;
      S_FORWARD_CONN: conn_read_address = {job_port, ring_read_data};
      default: ;
    endcase

    engine_tag_address = job_tag;
    case (state)
      S_COMPLETION_READ: engine_tag_address = completion_tag;
      S_DONE_TAG: engine_tag_address = {job_port, done_index};
      default: ;
    endcase

    meta_read_address = job_entry.head;
    case (state)
      S_EVENT_ENTRY: meta_read_address = conn_held.tail;
      S_FORWARD_ENTRY: meta_read_address = conn_held.head;
      default: ;
    endcase

    pool_read_address = {stream_cell, stream_word};
    case (state)
      S_FORWARD_ENTRY: pool_read_address = {conn_held.head, 4'd0};
      S_FORWARD_WORD0: pool_read_address = {job_entry.head, 4'd4};
      S_FORWARD_WORD4: pool_read_address = {job_entry.head, 4'd5};
      default: ;
    endcase

    chain_read_address = stream_push ? stream_cell : walk_cell;
    ring_read_address = {job_port, ring_head[job_port][6:0]};
    tag_free_read_address = {job_port, tag_head[job_port][TAG_INDEX_BITS-1:0]};

    free_push = 1'b0;
    free_push_cell = stream_cell;
    if (stream_push)
      free_push = 1'b1;
    else if (state == S_WALK && walk_count != 4'd0) begin
      free_push = 1'b1;
      free_push_cell = walk_cell;
    end
  end

  // free list pointers, the head is read ahead into free_cell so that a pop takes effect at once
  // init stops while its last tag table write is held
  logic init_step;
  assign init_step = !tag_pending || tag_engine_write;
  assign init_fill = state == S_INIT && init_step && init_index < 10'(CELLS);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_head <= '0;
      free_tail <= '0;
      free_valid <= 1'b0;
      free_fetched <= 1'b0;
      free_cell <= '0;
    end else begin
      if (free_list_write)
        free_tail <= free_tail + 1'b1;
      if (free_pop)
        free_valid <= 1'b0;
      if (free_fetched) begin
        free_fetched <= 1'b0;
        free_valid <= 1'b1;
        free_cell <= free_list_data;
      end else if ((!free_valid || free_pop) && free_head != free_tail && !free_fetched) begin
        free_head <= free_head + 1'b1;
        free_fetched <= 1'b1;
      end
    end
  end

  // pool share counters. a reservation is counted a cycle late to keep it off
  // the take path, and the next one is always more than a cycle away.
  logic reserve_held;
  logic [1:0] reserve_held_port;
  logic [3:0] reserve_held_cells;

  always_ff @(posedge clk) begin
    reserve_held <= !rst && reserve_valid;
    reserve_held_port <= reserve_port;
    reserve_held_cells <= reserve_cells;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst)
        share_free[p] <= 8'(PORT_CELLS);
      else
        share_free[p] <= share_free[p]
                         - ((reserve_held && reserve_held_port == 2'(p)) ? 8'(reserve_held_cells) : 8'd0)
                         + ((walk_release_valid && walk_release_port == 2'(p)) ? 8'(walk_release_cells) : 8'd0)
                         + ((stream_push && stream_port == 2'(p)) ? 8'd1 : 8'd0);
    end
  end

  // streamer
  always_ff @(posedge clk) begin
    if (rst) begin
      stream <= STREAM_IDLE;
      stream_cell <= '0;
      stream_word <= '0;
      stream_left <= '0;
      stream_port <= '0;
      stream_flush <= 1'b0;
      command_valid <= 1'b0;
      command_word <= '0;
    end else begin
      if (link_retrain && stream != STREAM_IDLE) begin
        stream_flush <= 1'b1;
        command_valid <= 1'b0;
      end
      case (stream)
        STREAM_IDLE: begin
          stream_flush <= stream_start && link_retrain;
          if (stream_start) begin
            stream <= STREAM_HEADER;
            stream_cell <= stream_start_cell;
            stream_word <= '0;
            stream_left <= 9'd8 + 9'((stream_start_length + 11'd7) >> 3);
            stream_port <= job_port;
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
          command_valid <= !(stream_flush || link_retrain);
          command_word.data <= pool_read_data;
          command_word.sof <= 1'b0;
          command_word.eof <= stream_left == 9'd1;
          stream <= STREAM_SEND;
        end
        STREAM_SEND: begin
          if (stream_advance) begin
            command_valid <= 1'b0;
            stream_left <= stream_left - 9'd1;
            stream_word <= stream_word + 4'd1;
            if (stream_left == 9'd1)
              stream <= STREAM_IDLE;
            else if (stream_cell_done)
              stream <= STREAM_CHAIN;
            else
              stream <= STREAM_FETCH;
          end
        end
        STREAM_CHAIN: begin
          stream_cell <= chain_read_data;
          stream_word <= '0;
          stream <= STREAM_FETCH;
        end
        default: stream <= STREAM_IDLE;
      endcase
    end
  end

  // every output register of a port is loaded from one shared value built
  // below, so the four copies cost flip-flops and no logic
  // engine
  always_ff @(posedge clk) begin
    logic [PORTS-1:0] descriptor_take, descriptor_give;
    logic ring_push;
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
    logic give_reuse;

    if (rst) begin
      state <= S_INIT;
      walk_return <= S_IDLE;
      init_index <= '0;
      job_conn <= '0;
      job_port <= '0;
      job_reset <= 1'b0;
      job_event <= 1'b0;
      job_open <= 1'b0;
      job_sweep <= 1'b0;
      job_tag <= '0;
      job_tag_entry <= '0;
      job_entry <= '0;
      job_meta <= '0;
      job_word0 <= '0;
      job_word4 <= '0;
      job_word5 <= '0;
      done_index <= '0;
      walk_cell <= '0;
      walk_count <= '0;
      retrain_pending <= 1'b0;
      last_forward_port <= 2'(PORTS - 1);
      last_closed_port <= 2'(PORTS - 1);
      last_window_port <= 2'(PORTS - 1);
      reset_abort_count <= '0;
      settled <= 1'b0;
      budget_scan <= '0;
      under_budget <= '0;
      for (int p = 0; p < PORTS; p++) begin
        ring_head[p] <= '0;
        ring_tail[p] <= '0;
        tag_head[p] <= '0;
        tag_tail[p] <= '0;
        slots[p] <= '0;
        descriptors[p] <= 8'(DESCRIPTORS_PER_PORT);
        budget[p] <= '0;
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
      meta_write <= 1'b0;
      meta_write_address <= '0;
      meta_write_data <= '0;
      ring_write <= 1'b0;
      ring_write_address <= '0;
      ring_write_data <= '0;
      tag_free_write <= 1'b0;
      tag_free_write_address <= '0;
      tag_free_write_data <= '0;
      walk_release_valid <= 1'b0;
      walk_release_port <= '0;
      walk_release_cells <= '0;
      response_valid <= '0;
      space_valid <= '0;
      response_load <= '0;
      space_load <= '0;
      descriptors_given <= '0;
      descriptors_taken <= '0;
      teardown_valid <= '0;
      reuse_valid <= '0;
      for (int p = 0; p < PORTS; p++) begin
        response[p] <= '0;
        space[p] <= '0;
        teardown[p] <= '0;
        reuse_conn[p] <= '0;
      end
      abort_valid <= 1'b0;
      abort_conn <= '0;
      control_valid <= 1'b0;
      control_conn <= '0;
      control_dead <= 1'b0;
      window_ready <= '0;
      closed_ready <= '0;
      completion_ready <= 1'b0;
      completion_reject <= 1'b0;
      abort_done_ready <= 1'b0;
      close_ready <= 1'b0;
      event_ready <= 1'b0;
      delivered_ready <= 1'b0;
      stream_start <= 1'b0;
      stream_header <= '0;
      stream_start_cell <= '0;
      stream_start_length <= '0;
    end else begin
      descriptor_take = '0;
      descriptor_give = descriptor_release;
      ring_push = 1'b0;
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
      give_reuse = 1'b0;
      budget_change = 1'b0;
      slot_change = 1'b0;
      slot_return = 1'b1;

      conn_write <= 1'b0;
      dword_write <= 1'b0;
      meta_write <= 1'b0;
      ring_write <= 1'b0;
      tag_free_write <= 1'b0;
      walk_release_valid <= 1'b0;
      window_ready <= '0;
      closed_ready <= '0;
      completion_ready <= 1'b0;
      completion_reject <= 1'b0;
      abort_done_ready <= 1'b0;
      close_ready <= 1'b0;
      event_ready <= 1'b0;
      delivered_ready <= 1'b0;
      stream_start <= 1'b0;

      // outputs held until taken
      response_valid <= response_valid & ~response_ready;
      space_valid <= space_valid & ~space_ready;
      teardown_valid <= teardown_valid & ~teardown_ready;
      reuse_valid <= reuse_valid & ~reuse_ready;
      if (abort_ready)
        abort_valid <= 1'b0;
      if (control_ready)
        control_valid <= 1'b0;
      if (tag_engine_write)
        tag_pending <= 1'b0;

      case (state)
        // after a reset every connection number of the variant is aborting
        // until the array has answered its Abort
        S_INIT: if (init_step) begin
          conn_write <= 1'b1;
          conn_write_address <= init_index[8:0];
          conn_write_data <= '0;
          conn_write_data.aborting <= init_index[6:0] < 7'(CONNECTIONS_PER_PORT);
          dword_write <= 1'b1;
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
          if (init_index == 10'd511) begin
            for (int p = 0; p < PORTS; p++)
              tag_tail[p] <= (TAG_INDEX_BITS + 1)'(TAGS_PER_PORT);
            state <= S_IDLE;
          end
        end

        // a ready pulse of the last cycle is seen by its source only now, so the
        // source's valid is not looked at again until it has dropped
        S_IDLE: begin
          if (acknowledged) begin
          end else if (retrain_pending && !tag_pending) begin
            job_tag <= '0;
            job_sweep <= 1'b1;
            state <= S_SWEEP_READ;
          end else if (delivered_valid) begin
            job_conn <= delivered_conn;
            job_port <= delivered_conn[8:7];
            state <= S_DELIVER_READ;
          end else if (completion_valid) begin
            job_sweep <= 1'b0;
            state <= S_COMPLETION_READ;
          end else if (event_valid) begin
            job_conn <= rx_event.conn;
            job_port <= rx_event.conn[8:7];
            job_reset <= 1'b0;
            job_event <= 1'b1;
            state <= S_EVENT_READ;
          end else if (abort_done_valid) begin
            job_conn <= abort_done_conn;
            job_port <= abort_done_conn[8:7];
            state <= S_DONE_READ;
          end else if (close_valid) begin
            job_conn <= close_conn;
            job_port <= close_conn[8:7];
            job_reset <= 1'b1;
            job_event <= 1'b0;
            state <= S_ABORT_READ;
          end else if (closed_any) begin
            job_conn <= {closed_port, closed_conn[closed_port]};
            job_port <= closed_port;
            last_closed_port <= closed_port;
            job_reset <= 1'b0;
            job_event <= 1'b0;
            state <= S_ABORT_READ;
          end else if (window_any) begin
            job_conn <= {window_port, window[window_port].conn};
            job_port <= window_port;
            last_window_port <= window_port;
            job_open <= window[window_port].open;
            state <= S_WINDOW_READ;
          end else if (forward_found) begin
            job_port <= forward_port;
            last_forward_port <= forward_port;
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
        S_SWEEP_ENTRY: begin
          if (tag_read_data.valid) begin
            job_tag_entry <= tag_read_data;
            job_conn <= tag_read_data.conn;
            job_port <= job_tag[7:6];
            state <= S_RETIRE_WAIT;
          end else begin
            job_tag <= job_tag + 8'd1;
            if (job_tag == 8'd255) begin
              retrain_pending <= 1'b0;
              state <= S_IDLE;
            end else
              state <= S_SWEEP_READ;
          end
        end

        S_COMPLETION_READ: begin
          if (!lookup_valid && !update_valid && !tag_pending) begin
            job_tag <= completion_tag;
            state <= S_COMPLETION_ENTRY;
          end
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
          entry = conn_held;
          if (!tag_pending && !(response_busy[job_port] && !entry.aborting)) begin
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
            conn_write <= 1'b1;
            conn_write_address <= job_conn;
            conn_write_data <= entry;
            if (!job_sweep) begin
              dword_write <= 1'b1;
              dword_write_address <= job_conn;
              dword_write_data <= completion_cqe[95:64];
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
              job_tag <= job_tag + 8'd1;
              if (job_tag == 8'd255) begin
                retrain_pending <= 1'b0;
                state <= S_IDLE;
              end else
                state <= S_SWEEP_READ;
            end else begin
              completion_ready <= 1'b1;
              state <= S_IDLE;
            end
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
            abort_done_ready <= 1'b1;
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
            conn_write_data.in_ring <= job_entry.in_ring;
            dword_write <= 1'b1;
            dword_write_address <= job_conn;
            dword_write_data <= '0;
            control_valid <= 1'b1;
            control_conn <= job_conn;
            control_dead <= 1'b0;
            state <= S_DONE_CONTROL;
          end
        end
        S_DONE_CONTROL: begin
          if ((!control_valid || control_ready) && !reuse_busy[job_port]) begin
            give_reuse = 1'b1;
            abort_done_ready <= 1'b1;
            state <= S_IDLE;
          end
        end

        // abort start: drop the queue and ask the array
        S_ABORT_READ: begin
          settled <= !settled;
          if (settled)
            state <= S_ABORT_ENTRY;
        end
        S_ABORT_ENTRY: begin
          if (conn_held.aborting) begin
            if (job_reset)
              close_ready <= 1'b1;
            else
              closed_ready[job_port] <= 1'b1;
            state <= S_IDLE;
          end else begin
            job_entry <= conn_held;
            job_entry.aborting <= 1'b1;
            state <= S_FLUSH;
          end
        end
        S_FLUSH: begin
          if (job_entry.queued == 7'd0)
            state <= S_ABORT_FINISH;
          else
            state <= S_FLUSH_META;
        end
        S_FLUSH_META: begin
          walk_cell <= job_entry.head;
          walk_count <= capsule_cells(meta_read_data.data_length);
          walk_release_valid <= 1'b1;
          walk_release_port <= job_port;
          walk_release_cells <= capsule_cells(meta_read_data.data_length);
          job_entry.head <= meta_read_data.next;
          job_entry.queued <= job_entry.queued - 7'd1;
          walk_return <= S_FLUSH;
          state <= S_WALK;
        end
        S_ABORT_FINISH: begin
          if (!control_valid && !abort_valid && !(job_reset && teardown_busy[job_port])) begin
            conn_write <= 1'b1;
            conn_write_address <= job_conn;
            conn_write_data <= job_entry;
            control_valid <= 1'b1;
            control_conn <= job_conn;
            control_dead <= 1'b1;
            abort_valid <= 1'b1;
            abort_conn <= job_conn;
            if (job_reset) begin
              give_teardown = 1'b1;
              close_ready <= 1'b1;
            end else if (job_event)
              event_ready <= 1'b1;
            else
              closed_ready[job_port] <= 1'b1;
            state <= S_ABORT_CONTROL;
          end
        end
        S_ABORT_CONTROL: begin
          if (!control_valid || control_ready)
            state <= S_IDLE;
        end

        // reassembly events
        S_EVENT_READ: begin
          settled <= !settled;
          if (settled)
            state <= S_EVENT_ENTRY;
        end
        S_EVENT_ENTRY: begin
          entry = conn_held;
          job_entry <= conn_held;
          walk_cell <= rx_event.first_cell;
          walk_count <= rx_event.cells;
          walk_return <= S_EVENT_ACK;
          case (rx_event.kind)
            EVENT_IC: begin
              if (entry.aborting)
                state <= S_EVENT_ACK;
              else if (!response_busy[job_port]) begin
                respond = 1'b1;
                respond_kind = RESPONSE_IC;
                respond_made = 1'b1;
                respond_header_digest = rx_event.header_digest;
                respond_data_digest = rx_event.data_digest;
                state <= S_EVENT_ACK;
              end
            end
            EVENT_CAPSULE: begin
              if (entry.aborting) begin
                walk_release_valid <= 1'b1;
                walk_release_port <= job_port;
                walk_release_cells <= rx_event.reserved;
                state <= S_WALK;
              end else begin
                meta_write <= 1'b1;
                meta_write_address <= rx_event.first_cell;
                meta_write_data.data_length <= rx_event.data_length;
                meta_write_data.pdu_length <= 11'(rx_event.bytes);
                meta_write_data.header_digest <= rx_event.header_digest;
                meta_write_data.data_digest <= rx_event.data_digest;
                meta_write_data.next <= '0;
                if (entry.queued == 7'd0)
                  entry.head = rx_event.first_cell;
                entry.tail = rx_event.first_cell;
                entry.queued = entry.queued + 7'd1;
                if (eligible(entry) && !entry.in_ring) begin
                  entry.in_ring = 1'b1;
                  ring_push = 1'b1;
                end
                conn_write <= 1'b1;
                conn_write_address <= job_conn;
                conn_write_data <= entry;
                state <= conn_held.queued == 7'd0 ? S_EVENT_ACK : S_EVENT_LINK;
              end
            end
            EVENT_REJECT: begin
              if (entry.aborting || (!response_busy[job_port] && !space_busy[job_port] &&
                                     descriptors[job_port] != 8'd0)) begin
                if (!entry.aborting) begin
                  descriptor_take[job_port] = 1'b1;
                  respond = 1'b1;
                  respond_kind = RESPONSE_CAPSULE;
                  respond_made = 1'b1;
                  respond_status = rx_event.status;
                  respond_cid = rx_event.cid;
                  respond_header_digest = rx_event.header_digest;
                  respond_data_digest = rx_event.data_digest;
                  give_space = rx_event.bytes != '0;
                end
                walk_release_valid <= 1'b1;
                walk_release_port <= job_port;
                walk_release_cells <= rx_event.reserved;
                state <= S_WALK;
              end
            end
            // a termination ends the connection at once, so nothing more is answered
            EVENT_TERM, EVENT_CLOSE: begin
              if (entry.aborting) begin
                walk_release_valid <= 1'b1;
                walk_release_port <= job_port;
                walk_release_cells <= rx_event.reserved;
                state <= S_WALK;
              end else if (!response_busy[job_port] && !teardown_busy[job_port]) begin
                if (rx_event.kind == EVENT_TERM) begin
                  respond = 1'b1;
                  respond_kind = RESPONSE_TERM;
                  respond_made = 1'b1;
                  respond_header_digest = 1'b0;
                  respond_data_digest = 1'b0;
                end
                give_teardown = 1'b1;
                teardown_now = rx_event.kind != EVENT_TERM;
                job_entry.aborting <= 1'b1;
                walk_release_valid <= 1'b1;
                walk_release_port <= job_port;
                walk_release_cells <= rx_event.reserved;
                walk_return <= S_FLUSH;
                state <= S_WALK;
              end
            end
            default: begin
              if (entry.aborting)
                state <= S_EVENT_ACK;
              else if (!space_busy[job_port]) begin
                give_space = 1'b1;
                state <= S_EVENT_ACK;
              end
            end
          endcase
        end
        S_EVENT_LINK: begin
          meta_write <= 1'b1;
          meta_write_address <= job_entry.tail;
          meta_write_data <= meta_read_data;
          meta_write_data.next <= rx_event.first_cell;
          state <= S_EVENT_ACK;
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
          entry = conn_held;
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
          entry = conn_held;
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
          window_ready[job_port] <= 1'b1;
          state <= S_IDLE;
        end

        // forward the head capsule of the next connection in the port's ring
        S_FORWARD_RING: begin
          ring_head[job_port] <= ring_head[job_port] + 8'd1;
          state <= S_FORWARD_CONN;
        end
        S_FORWARD_CONN: begin
          job_conn <= {job_port, ring_read_data};
          state <= S_FORWARD_WAIT;
        end
        S_FORWARD_WAIT: begin
          state <= S_FORWARD_ENTRY;
        end
        S_FORWARD_ENTRY: begin
          entry = conn_held;
          job_entry <= conn_held;
          if (!eligible(entry)) begin
            entry.in_ring = 1'b0;
            conn_write <= 1'b1;
            conn_write_address <= job_conn;
            conn_write_data <= entry;
            state <= S_IDLE;
          end else
            state <= S_FORWARD_WORD0;
        end
        S_FORWARD_WORD0: begin
          job_meta <= meta_read_data;
          job_word0 <= pool_read_data;
          job_tag <= {job_port, tag_free_read_data};
          state <= S_FORWARD_WORD4;
        end
        S_FORWARD_WORD4: begin
          job_word4 <= pool_read_data;
          state <= S_FORWARD_WORD5;
        end
        S_FORWARD_WORD5: begin
          job_word5 <= pool_read_data;
          state <= S_FORWARD_DECIDE;
        end
        S_FORWARD_DECIDE: begin
          if (retrain_pending || link_retrain || !link_up) begin
            ring_push = 1'b1;
            state <= S_IDLE;
          end else if (!tag_pending) begin
            entry.head = job_meta.next;
            entry.queued = entry.queued - 7'd1;
            give_space = 1'b1;
            space_bytes = 16'(job_meta.pdu_length);
            descriptor_take[job_port] = 1'b1;
            if (forward_error) begin
              respond = 1'b1;
              respond_kind = RESPONSE_CAPSULE;
              respond_made = 1'b1;
              respond_status = STATUS_SGL_TYPE;
              respond_cid = sqe_cid;
              respond_header_digest = job_meta.header_digest;
              respond_data_digest = job_meta.data_digest;
              walk_cell <= job_entry.head;
              walk_count <= capsule_cells(job_meta.data_length);
              walk_release_valid <= 1'b1;
              walk_release_port <= job_port;
              walk_release_cells <= capsule_cells(job_meta.data_length);
              walk_return <= S_IDLE;
              state <= S_WALK;
            end else begin
              tag_pending <= 1'b1;
              tag_pending_address <= job_tag;
              tag_pending_data.valid <= 1'b1;
              tag_pending_data.conn <= job_conn;
              tag_pending_data.cid <= sqe_cid;
              tag_pending_data.length <= read_length;
              tag_pending_data.offset <= '0;
              tag_pending_data.header_digest <= job_meta.header_digest;
              tag_pending_data.data_digest <= job_meta.data_digest;
              tag_head[job_port] <= tag_head[job_port] + 1'b1;
              slot_change = 1'b1;
              slot_return = 1'b0;
              budget_change = 1'b1;
              entry.forwarded = entry.forwarded + 7'd1;
              entry.undelivered = undelivered_next;
              if (is_connect) begin
                dword_write <= 1'b1;
                dword_write_address <= job_conn;
                dword_write_data <= {job_word5[31:16], 16'h0};
              end
              stream_start <= 1'b1;
              stream_header <= {MSG_COMMAND, link_epoch, job_tag, 3'b000, job_conn, 17'd0, job_meta.data_length};
              stream_start_cell <= job_entry.head;
              stream_start_length <= job_meta.data_length;
              state <= S_IDLE;
            end
            entry.in_ring = eligible(entry);
            ring_push = eligible(entry);
            conn_write <= 1'b1;
            conn_write_address <= job_conn;
            conn_write_data <= entry;
          end
        end

        // return a chain of cells to the free list
        S_WALK: begin
          if (walk_count == 4'd0)
            state <= walk_return;
          else if (!stream_push) begin
            walk_count <= walk_count - 4'd1;
            state <= S_WALK_NEXT;
          end
        end
        S_WALK_NEXT: begin
          walk_cell <= chain_read_data;
          state <= S_WALK;
        end

        default: state <= S_IDLE;
      endcase

      if (ring_push) begin
        ring_write <= 1'b1;
        ring_write_address <= {job_port, ring_tail[job_port][6:0]};
        ring_write_data <= job_conn[6:0];
        ring_tail[job_port] <= ring_tail[job_port] + 8'd1;
      end

      // responses and space returns are staged for a cycle, so the port
      // registers are enabled from a flip-flop and not from the decision
      response_next <= '{conn: job_conn[6:0], kind: respond_kind,
                         header_digest: respond_header_digest, data_digest: respond_data_digest,
                         cqe: respond_made ? {respond_status, respond_cid, dword_read_data, 64'h0}
                                           : completion_cqe,
                         term_status: rx_event.status, term_field: rx_event.field};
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

      // one adder each for the budget and the slots of the job's port
      budget_scan <= budget_scan + 2'd1;
      under_budget[budget_scan] <= budget[budget_scan][31:24] == 8'd0 && budget[budget_scan][23:0] < forward_budget;
      if (budget_change) begin
        budget[job_port] <= count_add ? budget[job_port] + 32'(count_operand)
                                      : budget[job_port] - 32'(count_operand);
        under_budget[job_port] <= 1'b0;
      end
      if (slot_change)
        slots[job_port] <= slot_return ? slots[job_port] + 7'd1 : slots[job_port] - 7'd1;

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
      descriptors_given <= descriptor_give;
      descriptors_taken <= descriptor_take;
      for (int p = 0; p < PORTS; p++)
        descriptors[p] <= descriptors[p] + (descriptors_given[p] ? 8'd1 : 8'd0) - (descriptors_taken[p] ? 8'd1 : 8'd0);
    end
  end

  assign ready = state != S_INIT && rx_ready_init;

endmodule
