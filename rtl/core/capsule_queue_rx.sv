module capsule_queue_rx
  import nvmetcp_pkg::*;
  import capsule_queue_pkg::*;
#(
  parameter int CONNECTIONS_PER_PORT = 32
) (
  input  logic clk,
  input  logic rst,

  input  word_t       in_word  [PORTS],
  input  conn_t       in_conn  [PORTS],
  input  logic [PORTS-1:0] in_life,
  input  logic [PORTS-1:0] in_valid,
  output logic [PORTS-1:0] in_ready,

  input  logic [PORTS-1:0] fin_valid,
  input  local_t      fin_conn [PORTS],
  input  logic [PORTS-1:0] fin_life,
  output logic [PORTS-1:0] fin_ready,

  output logic        pool_write,
  output logic [CHUNK_BITS+2:0] pool_address,
  output logic [71:0] pool_data,

  output logic        chain_write,
  output logic [CHUNK_BITS-1:0] chain_chunk,
  output logic [CHUNK_BITS-1:0] chain_next,

  input  logic        free_valid,
  input  logic [CHUNK_BITS-1:0] free_chunk,
  output logic        free_pop,

  output logic        event_valid,
  input  logic        event_ready,
  output rx_event_t   event_out,

  input  logic        control_valid,
  input  conn_t       control_conn,
  input  logic        control_dead,
  input  logic        control_life,
  output logic        control_ready,

  output logic [PORTS-1:0] header_digest_error,
  output logic [PORTS-1:0] data_digest_error,

  output logic        ready
);

  localparam logic [31:0] CRC_INIT = 32'hffffffff;

  typedef enum logic [3:0] {
    PHASE_INIT,
    PHASE_IDLE,
    PHASE_FETCH,
    PHASE_LOAD,
    PHASE_RUN,
    PHASE_PARK,
    PHASE_SAVE,
    PHASE_CONTROL,
    PHASE_RELEASE
  } phase_t;

  phase_t phase;
  logic [8:0] init_address;
  logic [1:0] port;
  logic [1:0] last_port;
  conn_t conn;
  logic got_eof;
  logic segment_life, stale, mode_kept;

  // context table. the table is written only in the init, control and save
  // phases and read for use only in the idle phase, so a read that meets a
  // write is left undefined (no_rw_check).
  (* no_rw_check *) rx_context_t context_table [512];
  rx_context_t table_read;
  logic table_write;
  conn_t table_write_address;
  rx_context_t table_write_data;
  conn_t read_address;

  always_ff @(posedge clk) begin
    if (table_write)
      context_table[table_write_address] <= table_write_data;
    table_read <= context_table[read_address];
  end

  // working context
  rx_mode_t mode;
  logic header_digest, data_digest;
  section_t section;
  logic [13:0] remaining;
  logic remaining_big;

  // decoded section, loaded beside section for the take path
  logic [3:0] section_flags, load_section_flags;
  logic section_common, section_data, section_stored, section_event;

  function automatic logic [3:0] flags_of(input section_t value);
    return {value == SECTION_COMMON || value == SECTION_IC || value == SECTION_SKIP,
            value == SECTION_SQE || value == SECTION_DATA, value == SECTION_DATA, value == SECTION_COMMON};
  endfunction

  assign {section_event, section_stored, section_data, section_common} = section_flags;
  logic [7:0] pad;
  logic [13:0] data_length;
  logic [31:0] crc;
  logic [CHUNK_BITS-1:0] first_chunk, current_chunk;
  logic [2:0] word;
  logic chunk_full;
  logic [4:0] chunks_written;
  logic drop;
  logic [15:0] cid;

  // receive window. the bytes of a segment are counted as they are accepted,
  // a cycle late to keep the count off the take path, and reported after the
  // segment with the bytes still to come of the current pdu
  logic [3:0] received_word;
  logic [13:0] received_bytes;
  logic space_pending;
  conn_t space_conn;
  logic [13:0] space_bytes;
  logic [8:0] space_rest;
  logic space_raise;
  logic space_cancel;

  // two-word window over the stream. the bytes still to be taken are
  // window[position +: available] with window = {high, low}. a segment's
  // words arrive in high, and the bytes held over from the last segment are
  // kept ending at byte 7 of a word so that the next segment follows them.
  logic [63:0] low, high;
  logic [3:0] position;
  logic [4:0] available;
  logic [127:0] window;
  logic [63:0] piece;

  assign window = {high, low};
  assign piece = 64'(window >> (8 * position[2:0]));

  // piece size
  logic last_piece;
  logic bytewise;
  logic [3:0] need;
  logic [3:0] take_size;

  // the data digest covers the data tail byte by byte, so that the crc
  // step needs only an eight-byte and a one-byte form
  // compares against constants are written out as bit tests so that they stay
  // off the carry chains of the take path
  logic remaining_one, remaining_fits;

  // remaining_big is a register loaded beside remaining, because the piece
  // size and the pool stall hang from it
  function automatic logic wide(input logic [13:0] value);
    return value[13:3] != '0;
  endfunction

  assign remaining_one = remaining == 14'd1;
  assign remaining_fits = remaining[13:4] == '0 && (!remaining[3] || remaining[2:0] == 3'd0);
  assign bytewise = section_data && data_digest && !drop && !remaining_big;
  assign need = (section_common || remaining_big) ? 4'd8 : remaining[3:0];
  assign take_size = bytewise ? 4'd1 : need;
  assign last_piece = section_common || (bytewise ? remaining_one : remaining_fits);

  // header decode, three cycles behind the piece. the head of the window stays
  // put until the common header is taken, so the decode stays valid.
  logic [63:0] header_word;
  logic [1:0] decode_age;
  logic decoded;

  logic [7:0] pdu_type, pdu_flags, header_length, data_offset;
  logic [31:0] length_field;
  logic length_big;
  logic [13:0] plen;
  logic [6:0] base_length;
  logic [2:0] data_digest_bytes;
  logic has_data;
  logic [13:0] capsule_data_length;
  logic too_long_now;
  logic bad_now;
  logic [15:0] fes_now;
  logic [2:0] fei_now;
  logic is_capsule_now, is_ic_now, is_term_now;
  logic term_well_formed_now;

  logic header_bad;
  logic [15:0] header_fes;
  logic [2:0] header_fei;
  logic header_is_capsule, header_is_ic, header_is_term;
  logic term_well_formed;
  logic [4:0] chunks_needed;
  logic too_long;
  logic [13:0] data_length_held;
  logic [7:0] pad_held;
  logic [13:0] skip_held;

  assign pdu_type = header_word[7:0];
  assign pdu_flags = header_word[15:8];
  assign header_length = header_word[23:16];
  assign data_offset = header_word[31:24];
  assign length_field = header_word[63:32];
  assign length_big = length_field[31:14] != '0;
  assign plen = length_field[13:0];
  assign base_length = header_digest ? 7'd76 : 7'd72;
  assign data_digest_bytes = data_digest ? 3'd4 : 3'd0;
  assign has_data = length_big || plen > 14'(base_length);
  assign capsule_data_length = plen - 14'(data_offset) - 14'(data_digest_bytes);
  assign too_long_now = has_data && (length_big || capsule_data_length > 14'(CAPSULE_DATA_MAX));
  assign term_well_formed_now = header_length == 8'd24 && !length_big && plen >= 14'd24 && plen <= 14'd152;

  always_comb begin
    bad_now = 1'b0;
    fes_now = FES_HEADER_FIELD;
    fei_now = 3'd0;
    is_capsule_now = 1'b0;
    is_ic_now = 1'b0;
    is_term_now = 1'b0;
    if (mode == MODE_WAIT_IC) begin
      if (pdu_type != PDU_ICREQ) begin
        bad_now = 1'b1;
        fes_now = FES_SEQUENCE;
      end else if (pdu_flags != 8'd0) begin
        bad_now = 1'b1;
        fei_now = 3'd1;
      end else if (header_length != 8'd128) begin
        bad_now = 1'b1;
        fei_now = 3'd2;
      end else if (data_offset != 8'd0) begin
        bad_now = 1'b1;
        fei_now = 3'd3;
      end else if (length_field != 32'd128) begin
        bad_now = 1'b1;
        fei_now = 3'd4;
      end else
        is_ic_now = 1'b1;
    end else begin
      case (pdu_type)
        PDU_CAPSULE_CMD: begin
          if (header_length != 8'd72) begin
            bad_now = 1'b1;
            fei_now = 3'd2;
          end else if (pdu_flags[0] != header_digest || pdu_flags[1] != (has_data && data_digest) ||
                       pdu_flags[7:2] != 6'd0) begin
            bad_now = 1'b1;
            fei_now = 3'd1;
          end else if (has_data ? (data_offset < 8'(base_length) || data_offset[1:0] != 2'd0 ||
                                   (!length_big && 14'(data_offset) + 14'(data_digest_bytes) >= plen))
                                : data_offset != 8'd0) begin
            bad_now = 1'b1;
            fei_now = 3'd3;
          end else if (length_big || plen < 14'(base_length) || plen > 14'(CAPSULE_LENGTH_MAX)) begin
            bad_now = 1'b1;
            fei_now = 3'd4;
          end else
            is_capsule_now = 1'b1;
        end
        PDU_H2C_TERM: is_term_now = 1'b1;
        PDU_ICREQ: begin
          bad_now = 1'b1;
          fes_now = FES_SEQUENCE;
        end
        default: bad_now = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    header_word <= piece;
    header_bad <= bad_now;
    header_fes <= fes_now;
    header_fei <= fei_now;
    header_is_capsule <= is_capsule_now;
    header_is_ic <= is_ic_now;
    header_is_term <= is_term_now;
    term_well_formed <= term_well_formed_now;
    too_long <= too_long_now;
    chunks_needed <= capsule_chunks(data_length_held[10:0]);
    data_length_held <= has_data ? capsule_data_length : 14'd0;
    pad_held <= has_data ? data_offset - 8'(base_length) : 8'd0;
    skip_held <= plen - 14'd8;
  end

  // crc step, the running value is reset whenever a digest starts. a piece
  // is folded in, or the value reset, in the cycle after the piece is taken,
  // to keep the funnel and the xor matrix in separate cycles. crc_now is the
  // value with the last piece folded in.
  logic [31:0] crc_next, crc_now;
  logic [63:0] crc_piece;
  logic crc_one_byte;
  logic crc_fold, crc_restart;

  always_ff @(posedge clk) begin
    crc_piece <= piece;
    crc_one_byte <= bytewise;
  end

  capsule_queue_crc crc_step (
    .state(crc),
    .data(crc_piece),
    .one_byte(crc_one_byte),
    .next(crc_next)
  );

  assign crc_now = crc_restart ? CRC_INIT : crc_fold ? crc_next : crc;

  // icreq parameters that the image does not support, tested on the
  // registered copy of the icreq's first piece (crc_piece)
  logic ic_bad;
  logic [31:0] ic_fei;

  assign ic_bad = crc_piece[15:0] != 16'd0 || crc_piece[23:16] != 8'd0;
  assign ic_fei = crc_piece[15:0] != 16'd0 ? 32'd8 : 32'd10;

  // digests are compared in the cycle after they are taken and the result
  // is used in the cycle after that (check_ripe), which keeps the compare out
  // of the take path and off the event register. nothing is taken meanwhile.
  logic check_pending, check_digest, check_header, check_last;
  logic [31:0] check_crc, check_received;
  logic check_bad, check_ripe;
  logic check_go;

  assign check_go = check_pending && check_ripe && !event_valid;

  always_ff @(posedge clk) begin
    check_bad <= check_digest && (check_crc ^ check_received) != 32'hffffffff;
    check_ripe <= !rst && check_pending && !check_go;
  end

  // digest errors for the statistics
  always_ff @(posedge clk)
    if (rst) begin
      header_digest_error <= '0;
      data_digest_error <= '0;
    end else begin
      header_digest_error <= (check_go && check_bad && check_header) ? PORTS'(1) << port : '0;
      data_digest_error <= (check_go && check_bad && !check_header) ? PORTS'(1) << port : '0;
    end

  // pool writes
  logic writes_pool;
  logic tail_written;
  logic capsule_first_word;
  logic [CHUNK_BITS-1:0] write_chunk;

  assign writes_pool = section_stored && !drop && !(bytewise && tail_written);
  assign capsule_first_word = section == SECTION_SQE && remaining == 14'd64;
  assign write_chunk = chunk_full ? free_chunk : current_chunk;

  // take one piece
  logic running;
  logic emit;
  logic [3:0] take;
  logic [4:0] position_sum;
  logic shift;
  logic [4:0] left;
  logic [4:0] window_end;
  logic accept;
  logic [3:0] in_bytes;
  // the fifo keeps a word's byte count in place of its keep, so that the
  // count comes straight from the lut ram
  typedef struct packed {
    logic [63:0] data;
    logic [3:0] bytes;
    logic eof;
  } stage_t;

  function automatic logic [3:0] keep_bytes(input logic [7:0] keep);
    keep_bytes = 4'd0;
    for (int i = 0; i < 8; i++)
      if (keep[i])
        keep_bytes = 4'(i + 1);
  endfunction

  stage_t current;
  stage_t stage_word [4];
  logic [1:0] stage_read, stage_write;
  logic [1:0] stage_count;
  logic stage_valid;
  logic [1:0] next_port;
  logic any_valid;
  logic control_take;
  logic segment_start;

  // every sum of the take path is formed from registers for both outcomes of
  // emit, and emit and accept only select among them
  logic [4:0] position_taken;
  logic [4:0] left_taken;
  logic take_empties, take_crosses;
  logic enough;
  logic end_at_8, end_at_16;
  logic [4:0] available_word, available_next;

  // the take decision is made a cycle ahead (plan) from the outcomes of this
  // cycle's emit and accept. a piece that ends a section and every icreq
  // piece are followed by a cycle without a take, so the plan never follows
  // a section change. only the pool stall is left to the cycle itself,
  // because free_valid can rise at any time.
  logic plan, plan_free;
  logic plan_next, plan_free_next;
  logic turn, check_clear;
  logic decode_step, decoded_next;
  logic ic_check;
  logic [3:0] need_after;
  logic bytewise_after, tail_after;
  logic [4:0] left_word;
  logic plan_hold, plan_accept, plan_take, plan_take_accept;

  assign running = phase == PHASE_RUN;
  assign current = stage_word[stage_read];

  // need is at most 8, so the compare needs only the low three bits of
  // available, and it is written out so that it stays off a carry chain
  function automatic logic covers(input logic [4:0] count, input logic [3:0] size);
    return count[4] || count[3] ||
           (!size[3] && ((count[2] && !size[2]) ||
                         (count[2] == size[2] && ((count[1] && !size[1]) ||
                                                  (count[1] == size[1] && (count[0] || !size[0]))))));
  endfunction

  assign enough = covers(available, need);
  assign emit = plan && !(plan_free && !free_valid);
  assign take = emit ? take_size : 4'd0;
  assign position_taken = 5'(position) + 5'(take_size);
  assign left_taken = available - 5'(take_size);

  // the tests of the take path that follow the piece size are written out
  // as bit tests, so that no carry chain lies behind emit. position is below
  // 8 whenever a piece is taken.
  assign take_empties = bytewise ? available == 5'd1 :
                        (section_common || remaining_big) ? available == 5'd8 : available == 5'(remaining[3:0]);
  assign take_crosses = take_size[3] || (position[2] && take_size[2]) ||
                        ((position[2] || take_size[2]) &&
                         ((position[1] && take_size[1]) || ((position[1] || take_size[1]) && position[0] && take_size[0])));
  assign window_end = 5'(position) + available;
  assign end_at_8 = window_end == 5'd8;
  assign end_at_16 = window_end == 5'd16;
  assign position_sum = emit ? position_taken : 5'(position);
  assign shift = position[3] || (emit && take_crosses);
  assign left = emit ? left_taken : available;

  // a word is taken while the bytes left end exactly where high starts
  assign accept = running && stage_valid && !got_eof &&
                  (mode == MODE_DEAD || (emit ? take_empties : available == 5'd0) ||
                   (shift ? end_at_16 : end_at_8));
  assign available_word = available + 5'(in_bytes);
  assign left_word = available_word - 5'(take_size);
  assign available_next = !(accept && mode != MODE_DEAD) ? left :
                          emit ? left_word : available_word;

  // plan for each outcome of emit and accept. a piece that does not end its
  // section is 8 bytes, or one byte of a data tail, so need after it is
  // simple.
  assign turn = last_piece || section == SECTION_IC;
  assign decode_step = section_common && !emit && mode != MODE_DEAD && !position[3] && (available[4] || available[3]);
  assign decoded_next = decode_step && decode_age >= 2'd2;
  assign need_after = bytewise ? {1'b0, remaining[2:0] - 3'd1} : remaining[13:4] != '0 ? 4'd8 : {1'b0, remaining[2:0]};
  assign plan_hold = enough && (!section_common || decoded_next);
  assign plan_accept = available != 5'd0 && covers(available_word, need) && (!section_common || decoded_next);
  assign plan_take = !turn && covers(left_taken, need_after);
  assign plan_take_accept = !turn && !take_empties && covers(left_word, need_after);
  assign check_clear = !check_pending || (check_go && !(check_header && check_bad) && !(check_last && section_event));
  assign plan_next = running && mode != MODE_DEAD && check_clear && !ic_check &&
                     !(section_event && event_valid && !event_ready) &&
                     (emit ? (accept ? plan_take_accept : plan_take) : (accept ? plan_accept : plan_hold));

  // pool stall of the planned piece
  assign bytewise_after = section_data && data_digest && !drop && remaining[13:4] == '0;
  assign tail_after = tail_written || bytewise;
  assign plan_free_next = writes_pool && (emit ? !chunk_full && word == 3'd7 && !(bytewise_after && tail_after) : chunk_full);

  always_ff @(posedge clk)
    if (rst) begin
      plan <= 1'b0;
      plan_free <= 1'b0;
      ic_check <= 1'b0;
    end else begin
      plan <= plan_next;
      plan_free <= plan_free_next;
      ic_check <= emit && section == SECTION_IC && remaining == 14'd120;
    end

`ifndef SYNTHESIS
  // every test of a take decided in its own cycle
  always @(posedge clk)
    if (!rst && emit && !(running && mode != MODE_DEAD && !position[3] && enough && !check_pending &&
                          !(event_valid && section_event) && (!section_common || decoded) &&
                          !(writes_pool && chunk_full && !free_valid)))
      $error("capsule_queue_rx: piece taken that its own cycle would not take");
`endif

  assign in_bytes = current.bytes;

  // the chosen port's words pass a small fifo, so that in_ready is a
  // flip-flop. the fifo takes nothing after a segment's last word, and the
  // next segment is chosen from the ports' own valid inputs. in_ready assumes
  // that nothing is taken, which keeps the take path off it, so the fifo
  // holds up to three words to keep one word a cycle.
  logic feed, feed_open, last_in;
  logic [1:0] count_next;

  assign feed = in_valid[port] && in_ready[port];
  assign count_next = stage_count + 2'(feed) - 2'(accept);
  assign feed_open = (phase == PHASE_FETCH || phase == PHASE_LOAD || running) && !last_in && !(feed && in_word[port].eof) &&
                     3'(stage_count) + 3'(feed) <= 3'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_count <= '0;
      stage_valid <= 1'b0;
      stage_read <= 1'b0;
      stage_write <= 1'b0;
      last_in <= 1'b0;
      in_ready <= '0;
    end else begin
      stage_count <= count_next;
      stage_valid <= count_next != 2'd0;
      if (accept)
        stage_read <= stage_read + 2'd1;
      if (feed)
        stage_write <= stage_write + 2'd1;
      if (feed && in_word[port].eof)
        last_in <= 1'b1;
      in_ready <= '0;
      if (phase == PHASE_IDLE) begin
        last_in <= 1'b0;
        if (segment_start)
          in_ready[next_port] <= 1'b1;
      end else
        in_ready[port] <= feed_open;
    end
    if (feed)
      stage_word[stage_write] <= '{data: in_word[port].data, bytes: keep_bytes(in_word[port].keep), eof: in_word[port].eof};
  end

  always_ff @(posedge clk) begin
    received_word <= (accept && mode != MODE_DEAD) ? in_bytes : 4'd0;
    if (phase == PHASE_LOAD)
      received_bytes <= '0;
    else
      received_bytes <= received_bytes + 14'(received_word);
  end

  // bytes of the current pdu after the held ones, summed from the section and
  // the lengths still to come in the park phase and less the held bytes in
  // the save phase. a common header counts the held bytes of the next pdu as
  // negative.
  logic [13:0] rest_sections, rest_sections_held;
  logic [14:0] rest_whole;
  logic [14:0] rest_sum;
  logic [8:0] rest_now;
  logic [2:0] data_digest_tail;

  assign data_digest_tail = data_digest && data_length != 14'd0 ? 3'd4 : 3'd0;

  // the sections after the current one, as one sum of masked lengths
  logic [3:0] rest_digests;
  logic rest_pad, rest_data;

  always_comb begin
    rest_pad = section == SECTION_SQE || section == SECTION_HEADER_DIGEST;
    rest_data = rest_pad || section == SECTION_PAD;
    rest_digests = (section == SECTION_SQE && header_digest ? 4'd4 : 4'd0) +
                   (rest_data || section == SECTION_DATA ? 4'(data_digest_tail) : 4'd0);
    rest_sections = (rest_data ? data_length : 14'd0) + (rest_pad ? 14'(pad) : 14'd0) + 14'(rest_digests);
    rest_sum = rest_whole - 15'(available);
    rest_now = rest_sum[14] ? 9'(rest_sum) : rest_sum[13:8] != '0 ? 9'd255 : {1'b0, rest_sum[7:0]};
  end

  // nothing is taken in the cycle before the park phase, so the sections'
  // sum registered there is current
  always_ff @(posedge clk)
    rest_sections_held <= rest_sections;

  // next section after the sqe and after the header digest
  section_t section_after_sqe, section_after_digest;
  logic [13:0] remaining_after_sqe, remaining_after_digest;

  always_comb begin
    if (pad != 8'd0) begin
      section_after_digest = SECTION_PAD;
      remaining_after_digest = 14'(pad);
    end else begin
      section_after_digest = SECTION_DATA;
      remaining_after_digest = data_length;
    end
    if (header_digest) begin
      section_after_sqe = SECTION_HEADER_DIGEST;
      remaining_after_sqe = 14'd4;
    end else begin
      section_after_sqe = section_after_digest;
      remaining_after_sqe = remaining_after_digest;
    end
  end

  // port choice, control requests are served between segments. the port is
  // picked a cycle ahead, which keeps the pick off the context table's
  // address, and it is taken only while its valid is still high.
  logic port_pick;

  always_ff @(posedge clk) begin
    logic found;
    logic [1:0] choice;
    found = 1'b0;
    choice = last_port;
    for (int i = 1; i <= PORTS; i++)
      if (!found && in_valid[2'(last_port + 2'(i))]) begin
        found = 1'b1;
        choice = 2'(last_port + 2'(i));
      end
    port_pick <= !rst && found;
    next_port <= choice;
  end

  assign any_valid = port_pick && in_valid[next_port];

  // a connection ended from outside while one of its capsules was being
  // written gives back the chunks that the capsule holds
  logic release_pending, release_found;
  logic release_needed;
  conn_t release_conn;
  logic [CHUNK_BITS-1:0] release_first;
  logic [4:0] release_chunks;

  logic fresh;

  assign fresh = table_read.mode == MODE_FRESH;

  // a fresh entry keeps the life of its number in bit 0 of the crc field,
  // which a fresh load does not use. A segment of an earlier life can reach
  // the engine after the number's release, and it is then taken as dead and
  // not saved, so the entry stays fresh for the next life.
  assign stale = fresh && table_read.crc[0] != segment_life;

  // the held bytes start at 16 less their count. the low bits are negated
  // bit by bit, which keeps a carry chain off the context table's output.
  logic [2:0] held_start;
  logic load_fresh, load_stale, load_remaining_big;
  logic [3:0] load_position;
  logic [4:0] load_available;

  assign held_start = {table_read.held_count[2] ^ (table_read.held_count[1] || table_read.held_count[0]),
                       table_read.held_count[1] ^ table_read.held_count[0], table_read.held_count[0]};
  assign control_take = control_valid && !release_pending;
  assign space_cancel = control_take && control_conn == space_conn;
  assign space_raise = phase == PHASE_IDLE && space_pending && !release_pending && !event_valid && !space_cancel;
  assign release_needed = control_dead && table_read.mode == MODE_RUN && !table_read.drop &&
                          table_read.section != SECTION_COMMON && table_read.section != SECTION_IC &&
                          table_read.section != SECTION_SKIP;

  // a fin is raised only from the idle phase with no event or space return
  // left, so it reaches the queue engine behind the capsule that the last
  // word before it completed. no segment starts while a fin waits.
  logic fin_pick, fin_any, fin_raise;
  logic [1:0] fin_port, last_fin_port;

  always_ff @(posedge clk) begin
    logic found;
    logic [1:0] choice;
    found = 1'b0;
    choice = last_fin_port;
    for (int i = 1; i <= PORTS; i++)
      if (!found && fin_valid[2'(last_fin_port + 2'(i))] && !fin_ready[2'(last_fin_port + 2'(i))]) begin
        found = 1'b1;
        choice = 2'(last_fin_port + 2'(i));
      end
    fin_pick <= !rst && found;
    fin_port <= choice;
  end

  assign fin_any = fin_pick && fin_valid[fin_port] && !fin_ready[fin_port];
  assign fin_raise = phase == PHASE_IDLE && fin_any && !event_valid && !space_pending && !release_pending &&
                     !control_take;
  assign segment_start = !control_take && any_valid && (!space_pending || space_raise) && !fin_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      fin_ready <= '0;
      last_fin_port <= 2'(PORTS - 1);
    end else begin
      fin_ready <= '0;
      if (fin_raise) begin
        fin_ready[fin_port] <= 1'b1;
        last_fin_port <= fin_port;
      end
    end
  end

  always_comb begin
    read_address = conn;
    if (phase == PHASE_IDLE)
      read_address = control_take ? control_conn : {next_port, in_conn[next_port][6:0]};
    table_write = phase == PHASE_INIT || phase == PHASE_CONTROL || phase == PHASE_SAVE && mode_kept;
    table_write_address = phase == PHASE_INIT ? init_address : conn;
    control_ready = phase == PHASE_CONTROL;
    table_write_data.mode = mode;
    if (phase == PHASE_INIT)
      table_write_data.mode = 8'(init_address[6:0]) < 8'(CONNECTIONS_PER_PORT) ? MODE_DEAD : MODE_FRESH;
    else if (phase == PHASE_CONTROL)
      table_write_data.mode = control_dead ? MODE_DEAD : MODE_FRESH;
    table_write_data.header_digest = header_digest;
    table_write_data.data_digest = data_digest;
    table_write_data.held = piece[63:8];
    table_write_data.held_count = available[2:0];
    table_write_data.section = section;
    table_write_data.remaining = remaining;
    table_write_data.pad = pad;
    table_write_data.data_length = data_length;
    table_write_data.crc = crc_now;
    if (phase == PHASE_INIT)
      table_write_data.crc[0] = 1'b0;
    else if (phase == PHASE_CONTROL)
      table_write_data.crc[0] = control_life;
    table_write_data.first_chunk = first_chunk;
    table_write_data.current_chunk = current_chunk;
    table_write_data.word = word;
    table_write_data.chunk_full = chunk_full;
    table_write_data.chunks_written = chunks_written;
    table_write_data.drop = drop;
    table_write_data.cid = cid;
  end

  assign pool_write = emit && writes_pool;
  assign pool_address = {write_chunk, chunk_full ? 3'd0 : word};
  // the bytes of a last data word beyond the data are not cleared here, the
  // streamer sends them as zero
  assign pool_data[63:0] = piece;
  assign pool_data[71:64] = pool_address[2:0] == 3'd4 ? {3'b000, header_digest, data_digest, data_length[10:8]} : data_length[7:0];
  assign free_pop = pool_write && chunk_full;
  assign chain_write = free_pop && !capsule_first_word;
  assign chain_chunk = current_chunk;
  assign chain_next = free_chunk;
  assign ready = phase != PHASE_INIT;

  // one event register, loaded in one place so that its sources stay few
  always_ff @(posedge clk) begin
    logic raise, raise_capsule, raise_release, raise_header, raise_fin;
    rx_event_kind_t raise_kind;
    logic [15:0] raise_status;
    logic [31:0] raise_field;
    logic [13:0] raise_bytes;

    if (rst) begin
      phase <= PHASE_INIT;
      init_address <= '0;
      port <= '0;
      last_port <= 2'(PORTS - 1);
      conn <= '0;
      got_eof <= 1'b0;
      decode_age <= '0;
      decoded <= 1'b0;
      event_valid <= 1'b0;
      event_out <= '0;
      mode <= MODE_WAIT_IC;
      header_digest <= 1'b0;
      data_digest <= 1'b0;
      low <= '0;
      high <= '0;
      position <= '0;
      available <= '0;
      section <= SECTION_COMMON;
      section_flags <= flags_of(SECTION_COMMON);
      remaining <= '0;
      remaining_big <= 1'b0;
      pad <= '0;
      data_length <= '0;
      crc <= CRC_INIT;
      crc_fold <= 1'b0;
      crc_restart <= 1'b0;
      first_chunk <= '0;
      current_chunk <= '0;
      word <= '0;
      chunk_full <= 1'b0;
      chunks_written <= '0;
      tail_written <= 1'b0;
      drop <= 1'b0;
      cid <= '0;
      check_pending <= 1'b0;
      check_digest <= 1'b0;
      check_header <= 1'b0;
      check_last <= 1'b0;
      check_crc <= '0;
      check_received <= '0;
      release_pending <= 1'b0;
      release_conn <= '0;
      release_first <= '0;
      release_chunks <= '0;
      space_pending <= 1'b0;
      space_conn <= '0;
      space_bytes <= '0;
      space_rest <= '0;
      rest_whole <= '0;
    end else begin
      crc <= crc_now;
      crc_fold <= 1'b0;
      crc_restart <= 1'b0;
      raise = 1'b0;
      raise_capsule = 1'b0;
      raise_release = 1'b0;
      raise_header = 1'b0;
      raise_fin = 1'b0;
      raise_kind = EVENT_TERM;
      raise_status = STATUS_TRANSIENT;
      raise_field = check_received;
      raise_bytes = space_bytes;

      if (event_valid && event_ready)
        event_valid <= 1'b0;

      case (phase)
        PHASE_INIT: begin
          init_address <= init_address + 9'd1;
          if (init_address == 9'd511)
            phase <= PHASE_IDLE;
        end

        PHASE_IDLE: begin
          if (release_pending && !event_valid) begin
            release_pending <= 1'b0;
            raise = 1'b1;
            raise_release = 1'b1;
            raise_kind = EVENT_CLOSE;
          end

          // a control request may pass a space return, but a segment may not
          if (space_raise) begin
            space_pending <= 1'b0;
            raise = 1'b1;
            raise_kind = EVENT_SPACE;
          end
          if (space_cancel)
            space_pending <= 1'b0;
          if (fin_raise) begin
            raise = 1'b1;
            raise_fin = 1'b1;
            raise_kind = EVENT_FIN;
          end

          if (control_take) begin
            conn <= control_conn;
            phase <= PHASE_CONTROL;
          end else if (segment_start) begin
            port <= next_port;
            last_port <= next_port;
            conn <= read_address;
            segment_life <= in_life[next_port];
            got_eof <= 1'b0;
            phase <= PHASE_FETCH;
          end
        end

        // the context is decoded here and loaded in the next phase, so that
        // no logic lies between the block ram output and the window
        PHASE_FETCH: begin
          load_fresh <= fresh;
          load_stale <= stale;
          load_position <= fresh || table_read.held_count == 3'd0 ? 4'd8 : {1'b1, held_start};
          load_available <= fresh ? 5'd0 : 5'(table_read.held_count);
          load_remaining_big <= wide(table_read.remaining);
          load_section_flags <= flags_of(fresh ? SECTION_COMMON : table_read.section);
          phase <= PHASE_LOAD;
        end

        // table_read holds the connection's context here. the release test
        // is registered and acted on in the next phase, to keep it off the
        // block ram output.
        PHASE_CONTROL: begin
          release_found <= release_needed;
          release_conn <= conn;
          release_first <= table_read.first_chunk;
          release_chunks <= table_read.chunks_written;
          phase <= PHASE_RELEASE;
        end
        PHASE_RELEASE: begin
          if (release_found)
            release_pending <= 1'b1;
          phase <= PHASE_IDLE;
        end

        PHASE_LOAD: begin
          decode_age <= '0;
          decoded <= 1'b0;
          tail_written <= 1'b0;
          mode <= load_stale ? MODE_DEAD : load_fresh ? MODE_WAIT_IC : table_read.mode;
          mode_kept <= !load_stale;
          header_digest <= table_read.header_digest;
          data_digest <= table_read.data_digest;
          high <= {table_read.held, 8'h00};
          position <= load_position;
          available <= load_available;
          section <= load_fresh ? SECTION_COMMON : table_read.section;
          section_flags <= load_section_flags;
          remaining <= table_read.remaining;
          remaining_big <= load_remaining_big;
          pad <= table_read.pad;
          data_length <= table_read.data_length;
          crc <= load_fresh ? CRC_INIT : table_read.crc;
          first_chunk <= table_read.first_chunk;
          current_chunk <= table_read.current_chunk;
          word <= table_read.word;
          chunk_full <= table_read.chunk_full;
          chunks_written <= table_read.chunks_written;
          drop <= table_read.drop;
          cid <= table_read.cid;
          phase <= PHASE_RUN;
        end

        PHASE_RUN: begin
          if (accept && current.eof)
            got_eof <= 1'b1;

          // window
          if (shift)
            low <= high;
          if (accept && mode != MODE_DEAD)
            high <= current.data;
          position <= (accept && (emit ? take_empties : available == 5'd0)) ? 4'd8 : {1'b0, position_sum[2:0]};
          available <= available_next;

          if (decode_step) begin
            decode_age <= decode_age == 2'd3 ? 2'd3 : decode_age + 2'd1;
            decoded <= decoded_next;
          end else begin
            decode_age <= '0;
            decoded <= 1'b0;
          end

          if (got_eof && !check_pending && (mode == MODE_DEAD || (!position[3] && !emit && available < 5'(need))))
            phase <= PHASE_PARK;

          // digest result
          if (check_go) begin
            check_pending <= 1'b0;
            if (check_header && check_bad) begin
              mode <= MODE_DEAD;
              raise = 1'b1;
              raise_capsule = 1'b1;
              raise_status = FES_HEADER_DIGEST;
            end else if (check_last) begin
              raise = 1'b1;
              raise_capsule = 1'b1;
              raise_kind = drop || check_bad ? EVENT_REJECT : EVENT_CAPSULE;
              raise_status = drop ? STATUS_SGL_LENGTH : STATUS_TRANSIENT;
            end
          end

          // the icreq's first piece is taken alone, so nothing is taken
          // while it is tested
          if (ic_check) begin
            header_digest <= crc_piece[24];
            data_digest <= crc_piece[25];
            if (ic_bad) begin
              mode <= MODE_DEAD;
              raise = 1'b1;
              raise_status = FES_PARAMETER;
              raise_field = ic_fei;
            end
          end

          if (emit) begin
            // a piece of a section with 8 bytes or more left is 8 bytes, and
            // a smaller one never leaves 8, so the piece size stays off the
            // carry chain
            if (section != SECTION_COMMON) begin
              remaining <= remaining_big ? remaining - 14'd8 : 14'(remaining[2:0] - take_size[2:0]);
              remaining_big <= remaining[13:4] != '0;
            end

            if (pool_write) begin
              word <= chunk_full ? 3'd1 : word + 3'd1;
              chunk_full <= (chunk_full ? 3'd0 : word) == 3'd7;
              if (chunk_full) begin
                current_chunk <= free_chunk;
                chunks_written <= chunks_written + 5'd1;
              end
              if (capsule_first_word)
                first_chunk <= free_chunk;
              if (bytewise)
                tail_written <= 1'b1;
            end

            if (section == SECTION_COMMON || section == SECTION_SQE || section == SECTION_DATA)
              crc_fold <= 1'b1;

            case (section)
              SECTION_COMMON: begin
                if (header_bad) begin
                  mode <= MODE_DEAD;
                  raise = 1'b1;
                  raise_status = header_fes;
                  raise_field = 32'(header_fei);
                end else if (header_is_ic) begin
                  section <= SECTION_IC;
                  section_flags <= flags_of(SECTION_IC);
                  remaining <= 14'd120;
                  remaining_big <= 1'b1;
                end else if (header_is_term) begin
                  if (term_well_formed) begin
                    section <= SECTION_SKIP;
                    section_flags <= flags_of(SECTION_SKIP);
                    remaining <= skip_held;
                    remaining_big <= wide(skip_held);
                  end else begin
                    mode <= MODE_DEAD;
                    raise = 1'b1;
                    raise_kind = EVENT_CLOSE;
                  end
                end else begin
                  section <= SECTION_SQE;
                  section_flags <= flags_of(SECTION_SQE);
                  remaining <= 14'd64;
                  remaining_big <= 1'b1;
                  data_length <= data_length_held;
                  pad <= pad_held;
                  drop <= too_long;
                  chunk_full <= 1'b1;
                  chunks_written <= '0;
                  if (!too_long) begin
                    raise = 1'b1;
                    raise_header = 1'b1;
                    raise_kind = EVENT_HEADER;
                  end
                end
              end

              SECTION_IC: begin
                if (last_piece) begin
                  section <= SECTION_COMMON;
                  section_flags <= flags_of(SECTION_COMMON);
                  mode <= MODE_RUN;
                  crc_restart <= 1'b1;
                  crc_fold <= 1'b0;
                  raise = 1'b1;
                  raise_kind = EVENT_IC;
                end
              end

              SECTION_SQE: begin
                if (capsule_first_word)
                  cid <= piece[31:16];
                if (last_piece) begin
                  section <= section_after_sqe;
                  section_flags <= flags_of(section_after_sqe);
                  remaining <= remaining_after_sqe;
                  remaining_big <= wide(remaining_after_sqe);
                  if (!header_digest) begin
                    crc_restart <= 1'b1;
                    crc_fold <= 1'b0;
                    if (data_length == 14'd0) begin
                      section <= SECTION_COMMON;
                      section_flags <= flags_of(SECTION_COMMON);
                      check_pending <= 1'b1;
                      check_digest <= 1'b0;
                      check_last <= 1'b1;
                    end
                  end
                end
              end

              SECTION_HEADER_DIGEST: begin
                check_pending <= 1'b1;
                check_digest <= 1'b1;
                check_header <= 1'b1;
                check_last <= data_length == 14'd0;
                check_crc <= crc_now;
                check_received <= piece[31:0];
                crc_restart <= 1'b1;
                crc_fold <= 1'b0;
                if (data_length == 14'd0) begin
                  section <= SECTION_COMMON;
                  section_flags <= flags_of(SECTION_COMMON);
                end else begin
                  section <= section_after_digest;
                  section_flags <= flags_of(section_after_digest);
                  remaining <= remaining_after_digest;
                  remaining_big <= wide(remaining_after_digest);
                end
              end

              SECTION_PAD: begin
                if (last_piece) begin
                  section <= SECTION_DATA;
                  section_flags <= flags_of(SECTION_DATA);
                  remaining <= data_length;
                  remaining_big <= wide(data_length);
                end
              end

              SECTION_DATA: begin
                if (last_piece) begin
                  tail_written <= 1'b0;
                  if (data_digest) begin
                    section <= SECTION_DATA_DIGEST;
                    section_flags <= flags_of(SECTION_DATA_DIGEST);
                    remaining <= 14'd4;
                    remaining_big <= 1'b0;
                  end else begin
                    section <= SECTION_COMMON;
                    section_flags <= flags_of(SECTION_COMMON);
                    crc_restart <= 1'b1;
                    crc_fold <= 1'b0;
                    check_pending <= 1'b1;
                    check_digest <= 1'b0;
                    check_header <= 1'b0;
                    check_last <= 1'b1;
                  end
                end
              end

              SECTION_DATA_DIGEST: begin
                section <= SECTION_COMMON;
                section_flags <= flags_of(SECTION_COMMON);
                crc_restart <= 1'b1;
                crc_fold <= 1'b0;
                check_pending <= 1'b1;
                check_digest <= !drop;
                check_header <= 1'b0;
                check_last <= 1'b1;
                check_crc <= crc_now;
                check_received <= piece[31:0];
              end

              SECTION_SKIP: begin
                if (last_piece) begin
                  mode <= MODE_DEAD;
                  raise = 1'b1;
                  raise_kind = EVENT_CLOSE;
                end
              end

              default: ;
            endcase
          end
        end

        // bytes held over must end at byte 7 of the saved word. when they sit
        // wholly in low, low is copied to high first, so one funnel serves both.
        PHASE_PARK: begin
          rest_whole <= section == SECTION_COMMON ? 15'd0 : 15'(remaining) + 15'(rest_sections_held);
          if (window_end < 5'd8)
            high <= low;
          position <= {1'b0, window_end[2:0]};
          phase <= PHASE_SAVE;
        end

        // a dead connection gets no space back, its window no longer matters
        PHASE_SAVE: begin
          space_rest <= rest_now;
          if (received_bytes != '0 && mode != MODE_DEAD) begin
            space_pending <= 1'b1;
            space_conn <= conn;
            space_bytes <= received_bytes;
          end
          phase <= PHASE_IDLE;
        end

        default: phase <= PHASE_IDLE;
      endcase

      // no event is raised while one is held, so the register follows the
      // raise values until it holds an event, which keeps the raise decision
      // off its enable
      if (raise)
        event_valid <= 1'b1;
      if (!event_valid) begin
        event_out.kind <= raise_kind;
        event_out.conn <= raise_release ? release_conn : space_raise ? space_conn :
                          raise_fin ? {fin_port, fin_conn[fin_port]} : conn;
        event_out.first_chunk <= raise_release ? release_first : first_chunk;
        event_out.last_chunk <= free_pop ? free_chunk : current_chunk;
        event_out.chunks <= raise_release ? release_chunks : raise_capsule ? chunks_written : 5'd0;
        event_out.reserved <= raise_header ? chunks_needed :
                              raise_capsule && !drop ? capsule_chunks(data_length[10:0]) : 5'd0;
        event_out.data_length <= data_length[10:0];
        event_out.bytes <= raise_bytes;
        event_out.rest <= space_rest;
        event_out.cid <= cid;
        event_out.status <= raise_status;
        event_out.field <= raise_field;
        event_out.header_digest <= header_digest;
        event_out.data_digest <= data_digest;
        event_out.life <= fin_life[fin_port];
      end
    end
  end

endmodule
