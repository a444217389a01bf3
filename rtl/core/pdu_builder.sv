module pdu_builder
  import nvmetcp_pkg::*;
#(
  parameter int RESPONSE_BLOCKS = 5
) (
  input  logic clk,
  input  logic rst,

  // frame router
  input  logic              context_valid,
  output logic              context_ready,
  input  frame_context_t    context_in,
  input  logic              data_valid,
  output logic              data_ready,
  input  word_t             data_word,

  // capsule_queue
  input  logic              response_valid,
  output logic              response_ready,
  input  response_request_t response,

  // tx_scheduler
  output logic              pdu_valid,
  input  logic              pdu_ready,
  output pdu_ready_t        pdu,
  input  logic              txb_read_enable,
  input  logic [9:0]        txb_read_address,
  output logic [63:0]       txb_read_data,
  input  logic [4:0]        txb_chain_block,
  output logic [4:0]        txb_chain_next,
  input  logic              txb_free_valid,
  input  logic [4:0]        txb_free_block,

  // status
  output logic              overrun,
  output logic              free_error,
  output logic              length_error,
  output logic [5:0]        free_blocks
);

  typedef enum logic [1:0] {
    KIND_DATA,
    KIND_CAPSULE,
    KIND_IC,
    KIND_TERM
  } kind_t;

  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_HEADER,
    BUILD_DATA,
    BUILD_TAIL,
    BUILD_DIGEST,
    BUILD_BODY,
    BUILD_PAD
  } build_t;

  function automatic logic [3:0] keep_bytes(input logic [7:0] keep);
    keep_bytes = 4'd0;
    for (int i = 0; i < 8; i++)
      if (keep[i])
        keep_bytes = 4'(i + 1);
  endfunction

  function automatic logic [63:0] keep_mask(input logic [7:0] keep);
    for (int i = 0; i < 8; i++)
      keep_mask[8 * i +: 8] = {8{keep[i]}};
  endfunction

  // payload word with its byte count decoded on the way in, pad bytes cleared
  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        eof;
    logic [3:0]  bytes;
    logic        partial;
    logic        wide;
    logic        four;
  } staged_t;

  function automatic staged_t stage(input word_t word);
    stage.data = word.data & keep_mask(word.keep);
    stage.keep = word.keep;
    stage.eof = word.eof;
    stage.bytes = keep_bytes(word.keep);
    stage.partial = !word.keep[7];
    stage.wide = word.keep[3];
    stage.four = word.keep[3] && !word.keep[4];
  endfunction

  // payload skid, so that data_ready comes from a register
  staged_t payload;
  staged_t spill;
  logic    payload_valid;
  logic    spill_valid;
  logic    payload_take;

  // no transfer is taken in reset or in the cycle that follows it. every ready is one register,
  // gated with the reset so that it falls in the first reset cycle
  logic data_open;

  assign data_ready = data_open && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      payload_valid <= 1'b0;
      spill_valid <= 1'b0;
      data_open <= 1'b0;
    end else begin
      data_open <= !payload_valid || payload_take || !(spill_valid || (data_valid && data_ready));
      if (!payload_valid || payload_take) begin
        if (spill_valid) begin
          payload <= spill;
          payload_valid <= 1'b1;
          spill_valid <= 1'b0;
        end else begin
          payload <= stage(data_word);
          payload_valid <= data_valid && data_ready;
        end
      end else if (data_valid && data_ready) begin
        spill <= stage(data_word);
        spill_valid <= 1'b1;
      end
    end
  end

  // engine state
  build_t      state;
  kind_t       kind;
  logic        header_digest;
  logic        data_digest;
  local_t      conn;
  logic [63:0] header_word [3];
  logic [11:0] data_length;
  logic [11:0] pdu_length;
  logic [3:0]  pdu_blocks;
  logic [3:0]  blocks_used;
  logic [4:0]  first_block;
  logic [4:0]  current_block;
  logic [8:0]  word_index;
  logic        header_ends;
  logic        tail_two;
  logic        pad_needed;
  logic        data_first;
  logic [31:0] carry;
  logic [63:0] residue;
  logic [2:0]  residue_count;
  logic        tail_second;
  logic [11:0] byte_count;
  logic [63:0] digest_bytes;
  logic [2:0]  digest_left;

  // spare slots, take registers and response reserve
  logic       spare_valid;
  (* keep *) logic spare_here;
  logic [4:0] spare_block;
  logic       second_valid;
  logic [4:0] second_block;
  logic       take;
  logic       taken;
  logic [4:0] taken_block;
  logic       taken_response;
  logic       fill_valid;
  logic [4:0] fill_block;
  logic       response_freed;
  logic       response_room;
  logic       response_claim;
  logic [$clog2(RESPONSE_BLOCKS + 1)-1:0] responses;
  logic       empty;
  logic       chain_write;
  logic [4:0] chain_address;
  logic [4:0] chain_data;

  // digest engine
  logic        crc_valid;
  logic        crc_start;
  logic        crc_last;
  logic [63:0] crc_data;
  logic [7:0]  crc_keep;
  logic [31:0] crc_out;

  // handover queue of one
  logic        pending_valid;
  pdu_ready_t  pending;
  logic        pdu_held;

  assign pdu_valid = pdu_held && !rst;

  // step of this cycle
  logic        write;
  logic [63:0] write_data;
  logic        finish;
  logic        response_go;
  logic        context_go;
  logic        needs_block;
  logic        touches;
  logic        stall;
  logic [31:0] carry_in;
  logic        eof_partial;
  logic [63:0] ddgst_low;
  logic [63:0] ddgst_high;

  logic        write_enable;
  logic [9:0]  write_address;
  logic [63:0] write_word;

  assign carry_in = data_first ? crc_out : carry;
  assign eof_partial = payload.eof && payload.partial;

  // digest placed after residue_count bytes, and the part that spills into the next word
  always_comb begin
    ddgst_low = 64'(crc_out) << (8 * residue_count);
    ddgst_high = 64'(crc_out) >> (8 * (4'd8 - 4'(residue_count)));
  end

  // what this cycle writes, before stalls
  always_comb begin
    write = 1'b0;
    write_data = '0;
    finish = 1'b0;
    case (state)
      BUILD_HEADER: begin
        write = 1'b1;
        write_data = header_word[0];
        finish = word_index[1] && header_ends;
      end
      BUILD_DATA: begin
        if (payload_valid) begin
          if (header_digest) begin
            write_data = {payload.data[31:0], carry_in};
            write = !payload.eof || payload.wide;
          end else begin
            write_data = payload.data;
            write = !payload.eof || !payload.partial;
          end
          finish = payload.eof && !data_digest && (header_digest ? payload.four : !payload.partial);
        end
      end
      BUILD_TAIL: begin
        write = 1'b1;
        if (tail_second) begin
          write_data = ddgst_high;
          finish = 1'b1;
        end else begin
          write_data = residue | (data_digest ? ddgst_low : '0);
          finish = !tail_two;
        end
      end
      BUILD_BODY: begin
        write = 1'b1;
        write_data = kind == KIND_CAPSULE ? 64'(crc_out) : '0;
        finish = kind == KIND_CAPSULE || &word_index[3:0];
      end
      default: ;
    endcase
  end

  // work is taken only with the spare ready, so the header words never wait for a block. the
  // last header word may end the PDU and then waits for the handover slot
  logic header_wait;
  logic header_step;
  assign header_wait = word_index[1] && pending_valid;
  assign header_step = state == BUILD_HEADER && !header_wait;

  // a step that works on the first word of a block takes the spare for it, even when the word
  // itself is written later (a last payload word held for the tail). the stall terms of the data
  // state leave out the write decision, so that payload_take stays short
  always_comb begin
    touches = 1'b0;
    stall = 1'b0;
    case (state)
      BUILD_HEADER: begin
        touches = 1'b1;
        stall = header_wait;
      end
      BUILD_TAIL, BUILD_BODY: begin
        touches = 1'b1;
        stall = (needs_block && !spare_here) || (finish && pending_valid);
      end
      BUILD_DATA: begin
        touches = payload_valid;
        stall = (needs_block && !spare_here) || (payload.eof && pending_valid);
      end
      BUILD_PAD: begin
        touches = 1'b1;
        stall = !spare_here || pending_valid;
      end
      default: ;
    endcase
  end

  assign payload_take = state == BUILD_DATA && payload_valid && !(needs_block && !spare_here) &&
                        !(payload.eof && pending_valid);
  assign take = touches && !stall && (needs_block || state == BUILD_PAD);

  // the engine takes from its own two spare slots, which the allocator fills from a register.
  // every net between the two leaves a flip-flop and passes at most one LUT, so the allocator
  // can be placed far away. a take is refilled four cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= second_valid || fill_valid;
      second_valid <= second_valid && fill_valid;
    end else if (!spare_valid) begin
      spare_valid <= fill_valid;
    end else if (fill_valid) begin
      second_valid <= 1'b1;
    end
  end

  // a kept copy of spare_valid for the take decision, so that the loop from
  // the flag through take and back stays beside the engine, wherever the
  // other readers of the flag pull spare_valid
  (* keep *) always_ff @(posedge clk) begin
    if (rst)
      spare_here <= 1'b0;
    else if (take)
      spare_here <= second_valid || fill_valid;
    else if (!spare_here)
      spare_here <= fill_valid;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (spare_here != spare_valid)
      $error("pdu_builder: spare_here %b differs from spare_valid %b", spare_here, spare_valid);
`endif

  always_ff @(posedge clk) begin
    if (take || !spare_valid)
      spare_block <= take && second_valid ? second_block : fill_block;
    if (take || !second_valid)
      second_block <= fill_block;
  end

  // take and chain write, registered before they travel
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      chain_write <= 1'b0;
    end else begin
      taken <= take;
      chain_write <= take && blocks_used != 4'd0;
    end
    taken_block <= spare_block;
    taken_response <= kind != KIND_DATA;
    chain_address <= current_block;
    chain_data <= spare_block;
  end

  // input slots, so that neither ready depends on the engine
  frame_context_t    context_slot;
  response_request_t response_slot;
  logic              context_held;
  logic              response_held;
  logic              context_open;
  logic              response_open;
  logic              context_first;
  logic              context_push;
  logic              response_push;
  logic              context_held_next;
  logic              response_held_next;

  assign context_ready = context_open && !rst;
  assign response_ready = response_open && !rst;
  assign context_push = context_valid && context_ready;
  assign response_push = response_valid && response_ready;
  assign context_held_next = context_push || (context_held && !context_go);
  assign response_held_next = response_push || (response_held && !response_go);

  always_ff @(posedge clk) begin
    if (rst) begin
      context_held <= 1'b0;
      response_held <= 1'b0;
      context_open <= 1'b0;
      response_open <= 1'b0;
      context_first <= 1'b0;
    end else begin
      context_held <= context_held_next;
      response_held <= response_held_next;
      context_open <= !context_held_next;
      response_open <= !response_held_next;
      context_first <= context_held_next && (context_first || (response_push && context_held));
    end
  end

  always_ff @(posedge clk) begin
    if (context_push)
      context_slot <= context_in;
    if (response_push)
      response_slot <= response;
  end

  // work selection between PDUs, a response only with a reserved block free. a waiting
  // response goes first unless the waiting context was there before it, because that
  // context can be the last frame of the response's own command
  assign response_go = state == BUILD_IDLE && response_held && response_room && spare_valid &&
                       !context_first;
  assign context_go = state == BUILD_IDLE && context_held && spare_valid && !response_go;
  assign response_claim = response_go;

  // response reserve, counted down two cycles after the allocator sees a response block return.
  // the allocator's pulse is registered here first, so its net ends at a flip-flop
  logic response_returned;

  assign response_room = responses < $bits(responses)'(RESPONSE_BLOCKS);

  always_ff @(posedge clk) begin
    if (rst) begin
      response_returned <= 1'b0;
      responses <= '0;
    end else begin
      response_returned <= response_freed;
      responses <= responses + $bits(responses)'(response_claim) - $bits(responses)'(response_returned);
    end
  end

  always_ff @(posedge clk)
    overrun <= !rst && empty && !spare_valid && ((touches && (needs_block || state == BUILD_PAD)) ||
                                 (state == BUILD_IDLE && context_held && !response_go));

  // digest engine input, the header words and then the payload words unshifted. the engine
  // steps either eight bytes or one, so that only two of its byte-count trees are built, and a
  // partial last word is fed a byte a cycle
  always_comb begin
    crc_valid = 1'b0;
    crc_start = 1'b0;
    crc_last = 1'b0;
    crc_data = payload.data;
    crc_keep = 8'hff;
    case (state)
      BUILD_HEADER: begin
        crc_valid = header_step;
        crc_start = word_index == 9'd0;
        crc_last = word_index == 9'd2;
        crc_data = header_word[0];
      end
      BUILD_DATA: begin
        crc_valid = payload_take && !eof_partial;
        crc_start = data_first;
        crc_last = payload.eof;
      end
      BUILD_DIGEST: begin
        crc_valid = 1'b1;
        crc_start = data_first;
        crc_last = digest_left == 3'd1;
        crc_data = {56'd0, digest_bytes[7:0]};
        crc_keep = 8'h01;
      end
      default: ;
    endcase
  end

  crc32c_64 digest (
    .clk,
    .rst,
    .in_valid(crc_valid),
    .in_start(crc_start),
    .in_last(crc_last),
    .in_data(crc_data),
    .in_keep(crc_keep),
    .out_valid(),
    .out_crc(crc_out)
  );

  pdu_builder_alloc alloc (
    .clk,
    .rst,
    .fill_valid,
    .fill_block,
    .taken,
    .taken_block,
    .taken_response,
    .response_freed,
    .release_valid(txb_free_valid),
    .release_block(txb_free_block),
    .release_error(free_error),
    .empty,
    .free_count(free_blocks)
  );

  // header words, formed when the work is taken
  logic [2:0]  frame_flags;
  logic [7:0]  frame_pdo;
  logic [11:0] frame_plen;
  assign frame_flags = {context_slot.last, context_slot.data_digest, context_slot.header_digest};
  assign frame_pdo = context_slot.header_digest ? 8'd28 : 8'd24;
  assign frame_plen = 12'(frame_pdo) + context_slot.length + (context_slot.data_digest ? 12'd4 : 12'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= BUILD_IDLE;
      kind <= KIND_DATA;
      header_digest <= 1'b0;
      data_digest <= 1'b0;
      word_index <= '0;
      needs_block <= 1'b1;
      blocks_used <= '0;
      data_first <= 1'b0;
      tail_second <= 1'b0;
      residue_count <= '0;
      pending_valid <= 1'b0;
      pdu_held <= 1'b0;
      length_error <= 1'b0;
    end else begin
      length_error <= 1'b0;

      if (pdu_held && pdu_ready)
        pdu_held <= 1'b0;
      if (pending_valid && (!pdu_held || pdu_ready)) begin
        pdu <= pending;
        pdu_held <= 1'b1;
        pending_valid <= 1'b0;
      end

      if (take) begin
        blocks_used <= blocks_used + 4'd1;
        current_block <= spare_block;
        if (blocks_used == 4'd0)
          first_block <= spare_block;
      end

      if (write && !stall) begin
        word_index <= word_index + 9'd1;
        needs_block <= &word_index[4:0];
      end else if (take) begin
        needs_block <= 1'b0;
      end

      case (state)
        BUILD_IDLE: begin
          word_index <= '0;
          needs_block <= 1'b1;
          blocks_used <= '0;
          if (response_go) begin
            conn <= response_slot.conn;
            header_ends <= response_slot.kind == RESPONSE_TERM ||
                           (response_slot.kind == RESPONSE_CAPSULE && !response_slot.header_digest);
            pad_needed <= 1'b0;
            header_digest <= response_slot.header_digest;
            data_digest <= response_slot.data_digest;
            pdu_blocks <= 4'd1;
            case (response_slot.kind)
              RESPONSE_IC: begin
                kind <= KIND_IC;
                header_word[0] <= {32'd128, 8'd0, 8'd128, 8'd0, 8'h01};
                header_word[1] <= {32'd4096, 6'd0, response_slot.data_digest, response_slot.header_digest, 8'd0, 16'd0};
                header_word[2] <= '0;
                pdu_length <= 12'd128;
              end
              RESPONSE_TERM: begin
                kind <= KIND_TERM;
                header_word[0] <= {32'd24, 8'd0, 8'd24, 8'd0, 8'h03};
                header_word[1] <= {16'd0, response_slot.term_field, response_slot.term_status};
                header_word[2] <= '0;
                header_digest <= 1'b0;
                data_digest <= 1'b0;
                pdu_length <= 12'd24;
              end
              default: begin
                kind <= KIND_CAPSULE;
                header_word[0] <= {response_slot.header_digest ? 32'd28 : 32'd24, 8'd0, 8'd24,
                                   7'd0, response_slot.header_digest, 8'h05};
                header_word[1] <= response_slot.cqe[63:0];
                header_word[2] <= response_slot.cqe[127:64];
                pdu_length <= response_slot.header_digest ? 12'd28 : 12'd24;
              end
            endcase
            state <= BUILD_HEADER;
          end else if (context_go) begin
            kind <= KIND_DATA;
            conn <= context_slot.conn;
            header_digest <= context_slot.header_digest;
            data_digest <= context_slot.data_digest;
            header_word[0] <= {20'd0, frame_plen, frame_pdo, 8'd24, 5'd0, frame_flags, 8'h07};
            header_word[1] <= {context_slot.offset, 16'd0, context_slot.cid};
            header_word[2] <= {52'd0, context_slot.length};
            data_length <= context_slot.length;
            pdu_length <= frame_plen;
            pdu_blocks <= frame_blocks(context_slot.length);
            header_ends <= 1'b0;
            pad_needed <= frame_blocks(context_slot.length) != 4'((frame_plen + 12'd255) >> 8);
            state <= BUILD_HEADER;
          end
        end

        // the header words shift down, so that the write and the digest both take word 0
        BUILD_HEADER: begin
          if (header_step) begin
            header_word[0] <= header_word[1];
            header_word[1] <= header_word[2];
          end
          if (header_step && word_index == 9'd2) begin
            if (kind == KIND_DATA) begin
              data_first <= 1'b1;
              byte_count <= '0;
              state <= BUILD_DATA;
            end else if (!finish) begin
              state <= BUILD_BODY;
            end
          end
        end

        // the tail registers load on every word and are used after the last one
        BUILD_DATA: begin
          if (payload_take) begin
            data_first <= eof_partial && data_digest && data_first;
            carry <= payload.data[63:32];
            byte_count <= byte_count + 12'(payload.bytes);
            tail_second <= 1'b0;
            if (header_digest) begin
              if (payload.wide) begin
                residue <= {32'd0, payload.data[63:32]};
                residue_count <= 3'(payload.bytes - 4'd4);
              end else begin
                residue <= {payload.data[31:0], carry_in};
                residue_count <= 3'(payload.bytes + 4'd4);
              end
            end else begin
              residue <= payload.partial ? payload.data : '0;
              residue_count <= 3'(payload.bytes);
            end
            digest_bytes <= payload.data;
            tail_two <= data_digest && (header_digest ? !payload.wide : payload.partial && payload.keep[4]);
            digest_left <= 3'(payload.bytes);
            if (payload.eof) begin
              length_error <= byte_count + 12'(payload.bytes) != data_length;
              if (eof_partial && data_digest)
                state <= BUILD_DIGEST;
              else if (!finish)
                state <= BUILD_TAIL;
            end
          end
        end

        BUILD_DIGEST: begin
          data_first <= 1'b0;
          digest_bytes <= digest_bytes >> 8;
          digest_left <= digest_left - 3'd1;
          if (digest_left == 3'd1)
            state <= BUILD_TAIL;
        end

        BUILD_TAIL: begin
          if (!stall && !finish)
            tail_second <= 1'b1;
        end

        default: ;
      endcase

      // end of a PDU, padded to its credited block count when it came up one short
      if (!stall && (finish || state == BUILD_PAD)) begin
        if (pad_needed && state != BUILD_PAD) begin
          state <= BUILD_PAD;
        end else begin
          pending_valid <= 1'b1;
          pending.conn <= conn;
          pending.first_block <= first_block;
          pending.blocks <= pdu_blocks;
          pending.length <= pdu_length;
          pending.credited <= kind == KIND_DATA;
          state <= BUILD_IDLE;
        end
      end
    end
  end

  // TXB write, one register stage ahead of the RAM
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write && !stall;
    end
    write_address <= {needs_block ? spare_block : current_block, word_index[4:0]};
    write_word <= write_data;
  end

  pdu_builder_txb txb (
    .clk,
    .write_enable,
    .write_address,
    .write_data(write_word),
    .read_enable(txb_read_enable),
    .read_address(txb_read_address),
    .read_data(txb_read_data),
    .chain_write,
    .chain_address,
    .chain_data,
    .chain_block(txb_chain_block),
    .chain_next(txb_chain_next)
  );

endmodule
