module link_credit
  import nvmetcp_pkg::*;
  import link_pkg::*;
#(
  parameter int SECOND_FRAME_FREE = 18,
  parameter int RESPONSE_BLOCKS = 5,
  parameter int EVENT_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        link_up,
  input  logic        flush,
  output logic        flush_done,
  output logic        resend_pending,
  output logic [LOSS_CAUSES-1:0] loss,

  // Ready items and frames taken by the router
  input  logic        ready_valid,
  input  conn_t       ready_conn,
  input  logic [11:0] ready_length,
  input  logic        delivered_valid,
  input  conn_t       delivered_conn,
  input  logic [11:0] delivered_length,
  output logic        delivered_room,

  // aborts from capsule_queue and Abort done items
  input  logic        abort_valid,
  input  conn_t       abort_conn,
  output logic        abort_ready,
  input  logic        abort_done_valid,
  input  conn_t       abort_done_conn,
  output logic        done_room,

  // conn_state of each port
  output logic [PORTS-1:0] grant_valid,
  output grant_request_t grant [PORTS],
  input  logic [PORTS-1:0] grant_ready,
  input  logic [PORTS-1:0] answer_valid,
  input  grant_answer_t answer [PORTS],
  output logic [PORTS-1:0] cancel_valid,
  output grant_request_t cancel [PORTS],
  input  logic [PORTS-1:0] cancel_ready,
  input  logic [PORTS-1:0] window_valid,
  input  window_event_t window [PORTS],
  output logic [PORTS-1:0] window_ready,

  // TXB blocks freed by each port's tx_scheduler
  input  logic [PORTS-1:0] release_valid,
  input  txb_release_t release_blocks [PORTS],
  output logic [PORTS-1:0] release_ready,

  // Credit and Abort messages
  output logic        request_valid,
  output return_request_t request,
  input  logic        request_ready
);

  localparam int CONNS = 1 << CONN_BITS;

  // head is the length slot of the oldest announced frame
  typedef struct packed {
    logic aborting;
    logic parked;
    logic queued;
    logic head;
    logic [1:0] granted;
    logic [11:0] granted_first;
    logic [11:0] granted_second;
    logic [1:0] announced;
  } entry_t;

  // per-connection table
  entry_t table_memory [CONNS];
  logic table_write;
  conn_t table_address;
  entry_t table_data;
  entry_t entry_read;
  entry_t entry;

  // the EBR output is registered once more, and the block counts after that
  always_ff @(posedge clk) begin
    if (table_write)
      table_memory[table_address] <= table_data;
    entry_read <= table_memory[table_address];
    entry <= entry_read;
  end

  // work queue of connections to grant and Aborts to send
  localparam int WORK_DEPTH = 2 * CONNS;
  localparam int WW = $clog2(WORK_DEPTH);
  logic [CONN_BITS:0] work_memory [WORK_DEPTH];
  logic [WW:0] work_head, work_tail;
  logic work_push;
  logic [CONN_BITS:0] work_in;
  logic [CONN_BITS:0] work_out;
  logic work_empty;

  assign work_empty = work_head == work_tail;

  always_ff @(posedge clk) begin
    if (work_push)
      work_memory[work_tail[WW-1:0]] <= work_in;
    work_out <= work_memory[work_head[WW-1:0]];
  end

  // Every Ready is taken as it arrives. Its length goes into one of two
  // slots of its connection, and the connection's count of Ready items
  // (modulo 4, in distributed RAM) steps on. The engine keeps its own count
  // of the Ready items it has seen, and a scan of the two counts finds the
  // connections with new ones, so the array can announce two frames on every
  // connection at once.
  localparam int COUNT_WORDS = CONNS / 8;
  logic [15:0] arrived [COUNT_WORDS];
  logic [15:0] seen [COUNT_WORDS];
  // each slot holds a length and its TXB blocks
  logic [31:0] lengths [CONNS];

  initial
    for (int i = 0; i < COUNT_WORDS; i++) begin
      arrived[i] = '0;
      seen[i] = '0;
    end

  // A Ready that completes during a flush belongs to the old epoch and is
  // dropped, or it would be granted in the new one.
  logic ready_push;
  logic [15:0] arrived_word;
  logic [1:0] arrived_count;
  logic [15:0] arrived_next;

  assign ready_push = ready_valid && !flush;
  assign arrived_word = arrived[ready_conn[8:3]];
  assign arrived_count = arrived_word[2 * ready_conn[2:0] +: 2];

  always_comb begin
    arrived_next = arrived_word;
    arrived_next[2 * ready_conn[2:0] +: 2] = arrived_count + 1'b1;
  end

  always_ff @(posedge clk)
    if (ready_push) begin
      arrived[ready_conn[8:3]] <= arrived_next;
      if (arrived_count[0])
        lengths[ready_conn][31:16] <= {frame_blocks(ready_length), ready_length};
      else
        lengths[ready_conn][15:0] <= {frame_blocks(ready_length), ready_length};
    end

  // delivered events wait for the engine in a queue in distributed RAM
  localparam int EW = $clog2(EVENT_DEPTH);
  logic [CONN_BITS+11:0] delivered_events [EVENT_DEPTH];
  logic [EW:0] delivered_head, delivered_tail;
  logic delivered_waiting;
  logic event_overflow;
  logic [CONN_BITS+11:0] delivered_now;

  assign delivered_waiting = delivered_head != delivered_tail;
  assign delivered_now = delivered_events[delivered_head[EW-1:0]];

  logic delivered_full;

  assign delivered_full = delivered_tail - delivered_head == (EW+1)'(EVENT_DEPTH);
  assign event_overflow = delivered_valid && delivered_full;

  always_ff @(posedge clk)
    if (delivered_valid && !delivered_full)
      delivered_events[delivered_tail[EW-1:0]] <= {delivered_conn, delivered_length};

  always_ff @(posedge clk)
    if (rst)
      delivered_tail <= '0;
    else if (delivered_valid && !delivered_full)
      delivered_tail <= delivered_tail + 1'b1;

  // Abort done is a one-cycle pulse of capsule_queue's handshake and may come
  // while the engine is busy, so it waits in a queue of its own as well. The
  // array answers each Abort once and the engine sends the next Abort of a
  // number only after serving its Abort done, so at most one Abort done per
  // connection is queued and the queue (one EBR) never fills. Its output is
  // registered, and an entry is offered from the cycle after that register
  // has read it.
  localparam int DONE_DEPTH = 2 * CONNS;
  localparam int DW = $clog2(DONE_DEPTH);
  (* no_rw_check *) conn_t done_events [DONE_DEPTH];
  logic [DW:0] done_head, done_tail, done_written;
  logic done_full;
  conn_t done_now;

  assign done_full = done_tail - done_head == (DW+1)'(DONE_DEPTH);

  always_ff @(posedge clk) begin
    if (abort_done_valid && !done_full)
      done_events[done_tail[DW-1:0]] <= abort_done_conn;
    done_now <= done_events[done_head[DW-1:0]];
  end

  always_ff @(posedge clk)
    if (rst) begin
      done_tail <= '0;
      done_written <= '0;
    end else begin
      if (abort_done_valid && !done_full)
        done_tail <= done_tail + 1'b1;
      done_written <= done_tail;
    end

  // The framer releases a data frame or an Abort done only while its queue
  // has three free entries. One report of the frame before, or the Abort
  // done in the framer's output register, may still be on its way, the
  // framer takes a new one only with its spare register empty, and the flag
  // is a cycle late, so neither queue can fill.
  always_ff @(posedge clk)
    if (rst) begin
      delivered_room <= 1'b0;
      done_room <= 1'b0;
    end else begin
      delivered_room <= delivered_tail - delivered_head <= (EW+1)'(EVENT_DEPTH - 3);
      done_room <= done_tail - done_head <= (DW+1)'(DONE_DEPTH - 3);
    end

  // An Abort and one window event of each port are taken into registers of
  // their own, so that abort_ready and window_ready come from flip-flops and
  // no input reaches them. A held Abort is served after the Abort done events
  // queued before it was taken and ahead of later ones, so the two kinds keep
  // the order in which they arrived.
  logic abort_held;
  conn_t abort_kept;
  logic [DW:0] abort_mark;
  logic abort_taken;
  logic [PORTS-1:0] window_held;
  window_event_t window_kept [PORTS];
  logic [PORTS-1:0] window_taken;

  // The pointer compares are registered, so both flags are a cycle late.
  // The engine never comes back to idle within four cycles of taking an
  // Abort done, and the Abort waits for its own flag, which is first
  // computed a cycle after the Abort is held.
  logic done_first, abort_clear;

  always_ff @(posedge clk)
    if (rst) begin
      done_first <= 1'b0;
      abort_clear <= 1'b0;
    end else begin
      done_first <= done_head != done_written && !(abort_held && done_head == abort_mark);
      abort_clear <= abort_held && !abort_taken && (done_head == done_written || done_head == abort_mark);
    end

  always_ff @(posedge clk)
    if (rst) begin
      abort_held <= 1'b0;
      abort_ready <= 1'b0;
    end else if (abort_valid && abort_ready) begin
      abort_held <= 1'b1;
      abort_ready <= 1'b0;
    end else if (abort_taken) begin
      abort_held <= 1'b0;
      abort_ready <= 1'b1;
    end else
      abort_ready <= !abort_held;

  always_ff @(posedge clk)
    if (abort_valid && abort_ready) begin
      abort_kept <= abort_conn;
      abort_mark <= done_tail;
    end

  for (genvar p = 0; p < PORTS; p++) begin : g_window
    always_ff @(posedge clk)
      if (rst) begin
        window_held[p] <= 1'b0;
        window_ready[p] <= 1'b0;
      end else if (window_valid[p] && window_ready[p]) begin
        window_held[p] <= 1'b1;
        window_ready[p] <= 1'b0;
      end else if (window_taken[p]) begin
        window_held[p] <= 1'b0;
        window_ready[p] <= 1'b1;
      end else
        window_ready[p] <= !window_held[p];

    always_ff @(posedge clk)
      if (window_valid[p] && window_ready[p])
        window_kept[p] <= window[p];
  end

  // TXB free blocks of each port, less the builder's response reserve
  logic [5:0] free [PORTS];
  // a grant and a give-back never fall in one cycle, so they share one
  // signed adjustment
  logic [PORTS-1:0] adjust;
  logic [5:0] adjust_blocks;

  assign release_ready = '1;

  for (genvar p = 0; p < PORTS; p++) begin : g_free
    always_ff @(posedge clk)
      if (rst)
        free[p] <= 6'(TXB_BLOCKS - RESPONSE_BLOCKS);
      else
        free[p] <= free[p] + (adjust[p] ? adjust_blocks : 6'd0)
                 + (release_valid[p] ? 6'(release_blocks[p].blocks) : 6'd0);
  end

  // engine
  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_POP,
    ENGINE_READ,
    ENGINE_READ_LATE,
    ENGINE_READ_LAST,
    ENGINE_DECIDE,
    ENGINE_GRANT,
    ENGINE_ANSWER,
    ENGINE_CANCEL,
    ENGINE_WALK,
    ENGINE_WALK_READ,
    ENGINE_WALK_READ_LATE,
    ENGINE_WALK_READ_LAST,
    ENGINE_WALK_DECIDE,
    ENGINE_FLUSHED
  } engine_t;

  typedef enum logic [2:0] {
    OP_READY,
    OP_DELIVERED,
    OP_WINDOW,
    OP_ABORT,
    OP_ABORT_DONE,
    OP_SCHEDULE
  } op_t;

  // one request of each kind is out at a time, so the ports share its payload
  grant_request_t grant_payload;
  grant_request_t cancel_payload;

  for (genvar p = 0; p < PORTS; p++) begin : g_payload
    assign grant[p] = grant_payload;
    assign cancel[p] = cancel_payload;
  end

  engine_t engine;
  op_t op;
  conn_t conn;
  logic [11:0] length;
  logic open;
  logic [1:0] port;
  logic cancel_second;
  logic walking;
  logic clearing;
  logic [CONN_BITS:0] walk;

  // resend_pending is a register loaded with every change of resend_count, so that link_up in
  // link_rx is one LUT from flip-flops and still falls and rises in the same cycles
  logic [CONN_BITS:0] resend_count;

  logic [1:0] window_port;
  logic window_any;

  assign port = conn[8:7];
  assign flush_done = flush && engine == ENGINE_FLUSHED;

  always_comb begin
    window_any = 1'b0;
    window_port = '0;
    for (int p = PORTS - 1; p >= 0; p--)
      if (window_held[p]) begin
        window_any = 1'b1;
        window_port = 2'(p);
      end
  end

  // Ready scan. One read port of each count RAM serves the scan, except in
  // the late read step of an engine event that resets or reads the engine's
  // own connection.
  logic [1:0] ready_count;
  logic [1:0] ready_delta;
  logic engine_port;
  logic [5:0] share_address;
  logic [15:0] arrived_share;
  logic [15:0] seen_share;
  logic scan_take;
  logic engine_reset;
  logic seen_write;

  // The write of the engine's counts is registered and lands a cycle after
  // the step that decides it. A scan load of that word in the same cycle
  // takes the written word, or it would see a stale count.
  logic seen_pending;
  logic [5:0] seen_pending_word;
  logic [15:0] seen_pending_data;
  logic seen_bypass;

  // the engine's own connection, read in its late read step
  logic ready_hit_late;
  logic ready_hit;
  logic [1:0] conn_arrived;
  logic [15:0] conn_seen;
  logic conn_seen_low;
  logic [15:0] conn_written;

  logic [5:0] scan_word;
  logic scan_loaded;
  logic [5:0] loaded_word;
  logic [15:0] loaded_arrived;
  logic [15:0] loaded_seen;
  logic [7:0] dirty;
  logic [7:0] dirty_below;
  logic [2:0] dirty_first;
  logic [15:0] loaded_taken;
  logic scan_valid;
  conn_t scan_conn;
  logic [1:0] scan_arrived;
  logic [1:0] scan_seen;
  logic [15:0] scan_written;

  assign share_address = engine_port ? conn[8:3] : scan_word;
  assign arrived_share = arrived[share_address];
  assign seen_share = seen[share_address];
  assign seen_bypass = seen_pending && seen_pending_word == share_address;

  // the engine's counts catch up when it takes a scan result, and are set
  // to the arrived counts where every Ready of the connection is dropped
  assign engine_reset = engine == ENGINE_WALK_DECIDE || engine == ENGINE_DECIDE && op == OP_ABORT_DONE;
  assign seen_write = engine_reset || scan_take;

  always_ff @(posedge clk)
    if (rst)
      seen_pending <= 1'b0;
    else
      seen_pending <= seen_write;

  always_ff @(posedge clk) begin
    if (engine_reset) begin
      seen_pending_word <= conn[8:3];
      seen_pending_data <= conn_written;
    end else begin
      seen_pending_word <= scan_conn[8:3];
      seen_pending_data <= scan_written;
    end
    if (seen_pending)
      seen[seen_pending_word] <= seen_pending_data;
  end

  // The port is the engine's in the late read step, and the words it reads
  // are in the loaded registers in the last read step. A Ready of the
  // connection in either step is counted on top, so that the decide step
  // sees every Ready written before it, as a read in that step would.
  assign ready_hit = ready_push && ready_conn == conn;

  always_ff @(posedge clk)
    if (rst)
      engine_port <= 1'b0;
    else
      engine_port <= engine == ENGINE_WALK_READ
                  || engine == ENGINE_READ && (op == OP_ABORT || op == OP_ABORT_DONE);

  always_ff @(posedge clk) begin
    ready_hit_late <= ready_hit;
    if (engine == ENGINE_READ_LAST || engine == ENGINE_WALK_READ_LAST) begin
      conn_arrived <= loaded_arrived[2 * conn[2:0] +: 2] + 2'(ready_hit_late) + 2'(ready_hit);
      conn_seen <= loaded_seen;
      conn_seen_low <= loaded_seen[2 * conn[2:0]];
    end
  end

  always_comb begin
    conn_written = conn_seen;
    conn_written[2 * conn[2:0] +: 2] = conn_arrived;
  end

  // The first dirty slot and every slot below it take the arrived count,
  // which equals the engine's in the slots below.
  always_comb begin
    dirty_first = '0;
    for (int k = 0; k < 8; k++)
      dirty[k] = loaded_arrived[2 * k +: 2] != loaded_seen[2 * k +: 2];
    for (int k = 7; k >= 0; k--)
      if (dirty[k])
        dirty_first = 3'(k);
    for (int k = 0; k < 8; k++) begin
      dirty_below[k] = 1'b0;
      for (int j = 0; j < k; j++)
        dirty_below[k] |= dirty[j];
    end
    for (int k = 0; k < 8; k++)
      loaded_taken[2 * k +: 2] = dirty_below[k] ? loaded_seen[2 * k +: 2] : loaded_arrived[2 * k +: 2];
  end

  // Words are loaded in one cycle and searched in the next. Any write of
  // the engine's counts voids a loaded word and a result, so a result never
  // holds a count older than the engine's own. The pointer stays on the
  // result's word until it is taken, so the take writes that word.
  always_ff @(posedge clk)
    if (rst) begin
      scan_word <= '0;
      scan_loaded <= 1'b0;
      scan_valid <= 1'b0;
    end else begin
      loaded_word <= scan_word;
      loaded_arrived <= arrived_share;
      loaded_seen <= seen_bypass ? seen_pending_data : seen_share;
      scan_loaded <= !engine_port && !seen_write && !flush && !scan_valid;
      if (scan_take) begin
        scan_valid <= 1'b0;
        scan_word <= scan_conn[8:3] + 1'b1;
      end else if (seen_write || flush) begin
        scan_valid <= 1'b0;
      end else if (!scan_valid && scan_loaded && dirty != '0) begin
        scan_valid <= 1'b1;
        scan_conn <= {loaded_word, dirty_first};
        scan_arrived <= loaded_arrived[2 * dirty_first +: 2];
        scan_seen <= loaded_seen[2 * dirty_first +: 2];
        scan_written <= loaded_taken;
        scan_word <= loaded_word;
      end else if (!scan_valid && !engine_port) begin
        scan_word <= scan_word + 1'b1;
      end
    end

  logic [3:0] first_blocks;
  logic [5:0] granted_blocks;
  logic fits;
  logic [5:0] port_free;
  logic [31:0] length_read;
  logic [31:0] length_held;
  logic [11:0] first_length;
  logic [3:0] first_length_blocks;

  // the length slots follow the table through the same two registers
  always_ff @(posedge clk) begin
    length_read <= lengths[table_address];
    length_held <= length_read;
  end

  assign {first_length_blocks, first_length} = entry.head ? length_held[31:16] : length_held[15:0];

  // port_free can only grow between these stages, so fits is safe
  assign port_free = free[table_address[8:7]];

  always_ff @(posedge clk) begin
    first_blocks <= first_length_blocks;
    granted_blocks <= (entry.granted != 2'd0 ? 6'(frame_blocks(entry.granted_first)) : 6'd0)
                    + (entry.granted == 2'd2 ? 6'(frame_blocks(entry.granted_second)) : 6'd0);
    fits <= 6'(first_length_blocks) <= port_free
         && (entry.granted == 2'd0
             || (entry.granted == 2'd1
                 && port_free - 6'(first_length_blocks)
                    >= 6'(SECOND_FRAME_FREE)));
  end

  always_comb begin
    abort_taken = 1'b0;
    window_taken = '0;
    scan_take = engine == ENGINE_IDLE && !flush && !done_first && !abort_held
             && !window_any && !delivered_waiting && scan_valid;
    if (engine == ENGINE_IDLE) begin
      if (flush)
        abort_taken = !delivered_waiting && !done_first && abort_clear;
      else if (!done_first) begin
        abort_taken = abort_clear;
        if (!abort_held && window_any)
          window_taken[window_port] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin : engine_step
    entry_t next;

    if (rst) begin
      engine <= ENGINE_WALK;
      op <= OP_READY;
      conn <= '0;
      length <= '0;
      open <= 1'b0;
      walk <= '0;
      walking <= 1'b1;
      clearing <= 1'b1;
      resend_count <= '0;
      resend_pending <= 1'b0;
      table_write <= 1'b0;
      table_address <= '0;
      table_data <= '0;
      work_head <= '0;
      work_tail <= '0;
      work_push <= 1'b0;
      work_in <= '0;
      ready_count <= '0;
      ready_delta <= '0;
      delivered_head <= '0;
      done_head <= '0;
      grant_valid <= '0;
      cancel_valid <= '0;
      grant_payload <= '0;
      cancel_payload <= '0;
      request_valid <= 1'b0;
      request <= '0;
      adjust <= '0;
      adjust_blocks <= '0;
      cancel_second <= 1'b0;
      loss <= '0;
    end else begin
      table_write <= 1'b0;
      work_push <= 1'b0;
      adjust <= '0;
      loss <= '0;
      loss[LOSS_OVERFLOW] <= (event_overflow || (abort_done_valid && done_full)) && !flush;
      if (work_push)
        work_tail <= work_tail + 1'b1;
      if (request_valid && request_ready)
        request_valid <= 1'b0;

      case (engine)
        ENGINE_IDLE: begin
          if (flush) begin
            // frames delivered before the flush are counted first
            request_valid <= 1'b0;
            if (delivered_waiting) begin
              op <= OP_DELIVERED;
              {conn, length} <= delivered_now;
              delivered_head <= delivered_head + 1'b1;
              table_address <= delivered_now[CONN_BITS+11:12];
              engine <= ENGINE_READ;
            end else if (done_first) begin
              op <= OP_ABORT_DONE;
              conn <= done_now;
              done_head <= done_head + 1'b1;
              table_address <= done_now;
              engine <= ENGINE_READ;
            end else if (abort_held) begin
              if (abort_clear) begin
                op <= OP_ABORT;
                conn <= abort_kept;
                table_address <= abort_kept;
                engine <= ENGINE_READ;
              end
            end else begin
              work_head <= '0;
              work_tail <= '0;
              walk <= '0;
              walking <= 1'b1;
              resend_count <= '0;
              resend_pending <= 1'b0;
              engine <= ENGINE_WALK;
            end
          end else if (done_first) begin
            op <= OP_ABORT_DONE;
            conn <= done_now;
            done_head <= done_head + 1'b1;
            table_address <= done_now;
            engine <= ENGINE_READ;
          end else if (abort_held) begin
            if (abort_clear) begin
              op <= OP_ABORT;
              conn <= abort_kept;
              table_address <= abort_kept;
              engine <= ENGINE_READ;
            end
          end else if (window_any) begin
            op <= OP_WINDOW;
            conn <= {window_port, window_kept[window_port].conn};
            open <= window_kept[window_port].open;
            table_address <= {window_port, window_kept[window_port].conn};
            engine <= ENGINE_READ;
          end else if (delivered_waiting) begin
            op <= OP_DELIVERED;
            {conn, length} <= delivered_now;
            delivered_head <= delivered_head + 1'b1;
            table_address <= delivered_now[CONN_BITS+11:12];
            engine <= ENGINE_READ;
          end else if (scan_valid) begin
            op <= OP_READY;
            conn <= scan_conn;
            table_address <= scan_conn;
            ready_count <= scan_arrived;
            ready_delta <= scan_arrived - scan_seen;
            engine <= ENGINE_READ;
          end else if (!work_empty && link_up && !work_push && !request_valid) begin
            op <= OP_SCHEDULE;
            work_head <= work_head + 1'b1;
            engine <= ENGINE_POP;
          end
        end

        // The engine leaves its message in the request register and goes on,
        // because a Command can hold the return pair for 15 us. Only the work
        // queue waits for the register. The work queue output is registered,
        // so the popped entry is read here.
        ENGINE_POP:
          if (work_out[CONN_BITS]) begin
            request_valid <= 1'b1;
            request.abort_message <= 1'b1;
            request.conn <= work_out[CONN_BITS-1:0];
            request.length <= '0;
            if (resend_count != '0)
              resend_count <= resend_count - 1'b1;
            resend_pending <= resend_count > 1;
            engine <= ENGINE_IDLE;
          end else begin
            conn <= work_out[CONN_BITS-1:0];
            table_address <= work_out[CONN_BITS-1:0];
            engine <= ENGINE_READ;
          end

        ENGINE_READ:
          engine <= ENGINE_READ_LATE;

        ENGINE_READ_LATE:
          engine <= ENGINE_READ_LAST;

        ENGINE_READ_LAST:
          engine <= ENGINE_DECIDE;

        ENGINE_DECIDE: begin
          next = entry;
          table_write <= 1'b1;
          engine <= ENGINE_IDLE;
          case (op)
            OP_READY:
              if (flush) begin
                table_write <= 1'b0;
              end else if (entry.aborting) begin
                next.head = ready_count[0];
              end else if (3'(entry.announced) + 3'(ready_delta) > 3'd2) begin
                loss[LOSS_CREDIT] <= 1'b1;
                table_write <= 1'b0;
              end else begin
                next.announced = entry.announced + ready_delta;
              end
            OP_DELIVERED:
              if (entry.granted == 2'd0 || entry.granted_first != length) begin
                loss[LOSS_CREDIT] <= !flush;
                table_write <= 1'b0;
              end else begin
                next.granted_first = entry.granted_second;
                next.granted = entry.granted - 1'b1;
              end
            OP_WINDOW:
              if (open)
                next.parked = 1'b0;
            OP_ABORT: begin
              next.aborting = 1'b1;
              next.announced = '0;
              next.head = conn_seen_low;
              work_push <= 1'b1;
              work_in <= {1'b1, conn};
            end
            OP_ABORT_DONE: begin
              next = '0;
              next.queued = entry.queued;
              next.head = conn_arrived[0];
              if (entry.granted != '0) begin
                adjust[port] <= 1'b1;
                adjust_blocks <= granted_blocks;
                cancel_valid[port] <= 1'b1;
                cancel_payload <= '{conn: conn[6:0], length: entry.granted_first};
                cancel_second <= entry.granted == 2'd2;
                engine <= ENGINE_CANCEL;
              end
            end
            default: begin
              next.queued = 1'b0;
              if (entry.announced != '0 && !entry.aborting && !entry.parked) begin
                if (fits) begin
                  table_write <= 1'b0;
                  grant_valid[port] <= 1'b1;
                  grant_payload <= '{conn: conn[6:0], length: first_length};
                  engine <= ENGINE_GRANT;
                end else begin
                  next.queued = 1'b1;
                  work_push <= 1'b1;
                  work_in <= {1'b0, conn};
                end
              end
            end
          endcase

          // a connection with an announced frame waits in the work queue
          if ((op == OP_READY || op == OP_DELIVERED || op == OP_WINDOW) && !flush
              && !next.queued && !next.parked && !next.aborting && next.announced != '0) begin
            next.queued = 1'b1;
            work_push <= 1'b1;
            work_in <= {1'b0, conn};
          end
          table_data <= next;
        end

        ENGINE_GRANT:
          if (grant_ready[port]) begin
            grant_valid[port] <= 1'b0;
            engine <= ENGINE_ANSWER;
          end

        ENGINE_ANSWER:
          if (answer_valid[port]) begin
            next = entry;
            if (answer[port].granted) begin
              adjust[port] <= 1'b1;
              adjust_blocks <= 6'd0 - 6'(first_blocks);
              if (entry.granted == 2'd0)
                next.granted_first = first_length;
              else
                next.granted_second = first_length;
              next.granted = entry.granted + 1'b1;
              next.head = !entry.head;
              next.announced = entry.announced - 1'b1;
              next.queued = next.announced != '0;
              request_valid <= 1'b1;
              request.abort_message <= 1'b0;
              request.conn <= conn;
              request.length <= first_length;
              engine <= ENGINE_IDLE;
            end else begin
              next.parked = 1'b1;
              next.queued = 1'b0;
              engine <= ENGINE_IDLE;
            end
            if (next.queued) begin
              work_push <= 1'b1;
              work_in <= {1'b0, conn};
            end
            table_write <= 1'b1;
            table_data <= next;
          end

        ENGINE_CANCEL:
          if (cancel_ready[port]) begin
            if (cancel_second) begin
              cancel_payload.length <= entry.granted_second;
              cancel_second <= 1'b0;
            end else begin
              cancel_valid[port] <= 1'b0;
              engine <= walking ? ENGINE_WALK : ENGINE_IDLE;
            end
          end

        // Retrain: every granted frame that has not arrived is cancelled and
        // its blocks freed, and Aborts still pending are queued again. After
        // reset the same walk clears the table.
        ENGINE_WALK:
          if (walk == (CONN_BITS+1)'(CONNS)) begin
            walking <= 1'b0;
            clearing <= 1'b0;
            engine <= ENGINE_FLUSHED;
          end else begin
            conn <= walk[CONN_BITS-1:0];
            table_address <= walk[CONN_BITS-1:0];
            walk <= walk + 1'b1;
            engine <= ENGINE_WALK_READ;
          end

        ENGINE_WALK_READ:
          engine <= ENGINE_WALK_READ_LATE;

        ENGINE_WALK_READ_LATE:
          engine <= ENGINE_WALK_READ_LAST;

        ENGINE_WALK_READ_LAST:
          engine <= ENGINE_WALK_DECIDE;

        ENGINE_WALK_DECIDE: begin
          next = '0;
          next.aborting = !clearing && entry.aborting;
          next.head = conn_arrived[0];
          table_write <= 1'b1;
          table_data <= next;
          engine <= ENGINE_WALK;
          if (next.aborting) begin
            work_push <= 1'b1;
            work_in <= {1'b1, conn};
            resend_count <= resend_count + 1'b1;
            resend_pending <= 1'b1;
          end
          if (!clearing && entry.granted != '0) begin
            adjust[port] <= 1'b1;
            adjust_blocks <= granted_blocks;
            cancel_valid[port] <= 1'b1;
            cancel_payload <= '{conn: conn[6:0], length: entry.granted_first};
            cancel_second <= entry.granted == 2'd2;
            engine <= ENGINE_CANCEL;
          end
        end

        default:
          if (!flush)
            engine <= ENGINE_IDLE;
      endcase
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && resend_pending != (resend_count != '0))
      $error("link_credit: resend_pending out of step with resend_count");
`endif

endmodule
