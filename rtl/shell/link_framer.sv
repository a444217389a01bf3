module link_framer
  import nvmetcp_pkg::*;
  import link_pkg::*;
#(
  parameter int BUFFER_WORDS = 1024
) (
  input  logic        clk,
  input  logic        rst,

  input  link_state_t state,
  input  epoch_t      epoch,
  input  logic        flush,
  output logic        flush_done,

  // aligned words
  input  logic [63:0] word_data,
  input  logic        word_valid,

  // word classes and link items
  output logic        marker_seen,
  output logic        fill_seen,
  output logic        fill_locked,
  output logic        slots_seen,
  output logic [15:0] slots_count,
  output logic [LOSS_CAUSES-1:0] loss,

  // Ready items to the credit manager
  output logic        ready_valid,
  output conn_t       ready_conn,
  output logic [11:0] ready_length,

  // data frames to the frame router
  output logic        frame_valid,
  input  logic        frame_ready,
  output tag_t        frame_tag,
  output epoch_t      frame_epoch,
  output logic [23:0] frame_offset,
  output logic [11:0] frame_length,
  output logic        frame_last,
  output logic        payload_valid,
  input  logic        payload_ready,
  output word_t       payload_word,
  input  logic        frame_reject,
  input  logic        completion_reject,
  // room in the credit manager's event queues
  input  logic        delivered_room,
  input  logic        done_room,

  // items to capsule_queue, in link order behind the frames
  output logic        completion_valid,
  output tag_t        completion_tag,
  output logic [127:0] completion_cqe,
  input  logic        completion_ready,
  output logic        abort_done_valid,
  output conn_t       abort_done_conn,
  input  logic        abort_done_ready,
  output logic        close_valid,
  output conn_t       close_conn,
  input  logic        close_ready
);

  localparam int AW = $clog2(BUFFER_WORDS);

  typedef logic [AW:0] pointer_t;

  function automatic logic [7:0] last_keep(input logic [2:0] length);
    return length == 3'd0 ? 8'hFF : 8'((9'd1 << length) - 9'd1);
  endfunction

  function automatic logic [8:0] payload_words(input logic [11:0] length);
    return 9'((13'(length) + 13'd7) >> 3);
  endfunction

  // word classes, only looked at between items
  logic is_idle, is_marker, is_fill_unlocked, is_fill_locked;
  logic [7:0] kind;

  assign is_idle = word_data == WORD_IDLE;
  assign is_marker = word_data == WORD_MARKER;
  assign is_fill_unlocked = word_data == WORD_FILL_UNLOCKED;
  assign is_fill_locked = word_data == WORD_FILL_LOCKED;
  assign kind = word_data[63:56];

  // header checks
  logic known;
  logic reserved_clear;
  logic [11:0] data_length;
  logic length_good;

  assign data_length = word_data[15:4];
  assign length_good = data_length != '0 && data_length <= 12'(FRAME_MAX);

  always_comb begin
    known = 1'b1;
    reserved_clear = 1'b1;
    case (kind)
      ITEM_READY: reserved_clear = word_data[47:37] == '0 && word_data[27:12] == '0;
      ITEM_DATA: reserved_clear = word_data[3:1] == '0 && length_good;
      ITEM_COMPLETION: reserved_clear = word_data[39:0] == '0;
      ITEM_ABORT_DONE, ITEM_CLOSE: reserved_clear = word_data[47:37] == '0 && word_data[27:0] == '0;
      ITEM_SLOTS: reserved_clear = word_data[47:16] == '0;
      ITEM_RX_ERROR: reserved_clear = word_data[47:0] == '0;
      default: known = 1'b0;
    endcase
  end

  // parser
  typedef enum logic [2:0] {
    PARSE_BOUNDARY,
    PARSE_HEADER_CRC,
    PARSE_PAYLOAD,
    PARSE_BODY,
    PARSE_CRC
  } parse_t;

  parse_t parse;
  logic [63:0] header;
  logic [8:0] left;
  logic keep_item;
  logic payload_start;
  logic items_allowed;

  logic crc_valid, crc_start;
  logic [63:0] crc_data;
  logic [31:0] crc_value;
  logic crc_good;

  assign items_allowed = state == LINK_WAIT_SLOTS || state == LINK_UP;
  assign crc_good = word_data == {32'h0, crc_value};

  // frame buffer write side
  logic [63:0] memory [BUFFER_WORDS];
  pointer_t write_pointer, committed, head;
  logic write_enable;
  logic [63:0] write_data;
  // Room is checked for the longest item, one cycle late, to keep the
  // length arithmetic off the header path. This gives up the last 257 words.
  localparam int LONGEST_ITEM = 1 + FRAME_MAX / 8;
  pointer_t used;
  logic room;

  assign used = write_pointer - head;

  always_ff @(posedge clk)
    room <= 32'(used) + 32'(LONGEST_ITEM) + 32'd1 <= BUFFER_WORDS;

  always_ff @(posedge clk)
    if (write_enable)
      memory[write_pointer[AW-1:0]] <= write_data;

  logic header_word;
  logic start_item;
  logic item_done;
  logic item_bad;

  // a frame that ends inside a word
  logic [2:0] tail_bytes;
  logic last_payload;
  logic [2:0] pad_high;
  logic [31:0] tail_state;
  logic [23:0] tail_data;
  logic [1:0] tail_steps;
  logic tail_forward;
  logic tail_unzero;
  logic tail_busy;
  logic tail_frame;
  logic check_pending;
  logic [31:0] received;
  logic received_high_clear;
  logic check_now;
  logic check_good;
  pointer_t frame_end;
  pointer_t deferred;
  logic deferred_valid;

  assign tail_bytes = header[6:4];
  assign last_payload = parse == PARSE_PAYLOAD && left == 9'd1;

  always_comb begin
    crc_valid = 1'b0;
    crc_start = 1'b0;
    crc_data = word_data;
    write_enable = 1'b0;
    write_data = word_data;
    header_word = word_valid && parse == PARSE_BOUNDARY && items_allowed
               && !is_idle && !is_marker && !is_fill_unlocked && !is_fill_locked;
    start_item = header_word && known && reserved_clear && word_data[55:48] == epoch
              && (state == LINK_UP ? kind != ITEM_SLOTS : kind == ITEM_SLOTS)
              && room;
    item_done = 1'b0;
    item_bad = 1'b0;

    // every word between items restarts the CRC, so the header checks stay off its path
    if (word_valid && parse == PARSE_BOUNDARY) begin
      crc_valid = 1'b1;
      crc_start = 1'b1;
    end

    if (start_item)
      write_enable = kind == ITEM_DATA || kind == ITEM_COMPLETION
                  || kind == ITEM_ABORT_DONE || kind == ITEM_CLOSE;

    if (word_valid)
      case (parse)
        PARSE_HEADER_CRC: item_bad = !crc_good;
        PARSE_PAYLOAD: begin
          crc_valid = 1'b1;
          crc_start = payload_start;
          write_enable = 1'b1;
          if (left == 9'd1)
            for (int b = 0; b < 3; b++)
              if (pad_high[b])
                crc_data[8 * (b + 5) +: 8] = 8'h00;
        end
        PARSE_BODY: begin
          crc_valid = 1'b1;
          write_enable = keep_item;
        end
        PARSE_CRC:
          if (!tail_frame) begin
            item_done = crc_good;
            item_bad = !crc_good;
          end
        default: ;
      endcase
  end

  // Whole words only. The last payload word of a frame that ends inside a
  // word is finished by the byte-serial tail below.
  crc32_64 #(
    .PARTIAL_WORDS(1'b0)
  ) crc_engine (
    .clk(clk),
    .rst(rst),
    .in_valid(crc_valid),
    .in_start(crc_start),
    .in_last(1'b0),
    .in_data(crc_data),
    .in_keep(8'hFF),
    .out_valid(),
    .out_crc(crc_value)
  );

  // Tail of a frame of 8q + n bytes. For n of 1 to 4 the n bytes are run
  // forward from the state before the last word, one byte per cycle. For n of
  // 5 to 7 the engine takes the whole word with its pad bytes cleared, and the
  // 8 - n zero bytes are taken back out. Either way it is done within four
  // cycles of the last word, before the next frame's tail can start, and the
  // verdict follows the CRC word. Items that pass meanwhile are committed with
  // the frame.
  assign tail_frame = header[63:56] == ITEM_DATA && tail_bytes != 3'd0;
  assign tail_busy = tail_unzero || tail_steps != 2'd0;
  assign check_now = check_pending && !tail_busy;
  assign check_good = received_high_clear && received == ~tail_state;

  // one step of each kind, for the first and the later bytes alike
  logic tail_start;
  logic [31:0] step_forward;
  logic [31:0] step_back;

  assign tail_start = word_valid && last_payload;
  assign step_forward = crc_byte(!tail_start ? tail_state : payload_start ? 32'hFFFFFFFF : ~crc_value,
                                 tail_start ? word_data[7:0] : tail_data[7:0]);
  assign step_back = crc_unzero(tail_unzero ? ~crc_value : tail_state);

  always_ff @(posedge clk)
    if (rst || flush) begin
      tail_steps <= '0;
      tail_unzero <= 1'b0;
      check_pending <= 1'b0;
    end else begin
      if (tail_start) begin
        tail_forward <= !tail_bytes[2] || tail_bytes == 3'd4;
        if (!tail_bytes[2] || tail_bytes == 3'd4) begin
          tail_state <= step_forward;
          tail_data <= word_data[31:8];
          tail_steps <= 2'(tail_bytes - 3'd1);
        end else begin
          tail_unzero <= 1'b1;
          tail_steps <= 2'(3'd7 - tail_bytes);
        end
      end else if (tail_busy) begin
        tail_state <= tail_forward ? step_forward : step_back;
        tail_data <= tail_data >> 8;
        tail_unzero <= 1'b0;
        if (!tail_unzero)
          tail_steps <= tail_steps - 1'b1;
      end

      if (word_valid && parse == PARSE_CRC && tail_frame) begin
        check_pending <= 1'b1;
        received <= word_data[31:0];
        received_high_clear <= word_data[63:32] == '0;
      end else if (check_now)
        check_pending <= 1'b0;
    end

  always_ff @(posedge clk)
    if (rst || flush) begin
      parse <= PARSE_BOUNDARY;
      header <= '0;
      left <= '0;
      keep_item <= 1'b0;
      payload_start <= 1'b0;
      write_pointer <= '0;
      committed <= '0;
      deferred_valid <= 1'b0;
    end else begin
      if (write_enable)
        write_pointer <= write_pointer + 1'b1;

      if (word_valid)
        case (parse)
          PARSE_BOUNDARY:
            if (start_item) begin
              header <= word_data;
              keep_item <= write_enable;
              case (kind)
                ITEM_DATA: begin
                  left <= payload_words(data_length);
                  parse <= PARSE_HEADER_CRC;
                end
                ITEM_COMPLETION: begin
                  left <= 9'd2;
                  parse <= PARSE_BODY;
                end
                default: parse <= PARSE_CRC;
              endcase
            end
          PARSE_HEADER_CRC: begin
            parse <= crc_good ? PARSE_PAYLOAD : PARSE_BOUNDARY;
            payload_start <= 1'b1;
            for (int b = 0; b < 3; b++)
              pad_high[b] <= tail_bytes != 3'd0 && tail_bytes <= 3'(b + 5);
          end
          PARSE_PAYLOAD, PARSE_BODY: begin
            payload_start <= 1'b0;
            left <= left - 1'b1;
            if (left == 9'd1)
              parse <= PARSE_CRC;
          end
          default: begin
            parse <= PARSE_BOUNDARY;
            if (tail_frame)
              frame_end <= write_pointer;
          end
        endcase

      // items are published in link order, so nothing passes a frame whose tail is still open
      if (check_now && check_good)
        committed <= deferred_valid ? deferred : frame_end;
      if (check_now)
        deferred_valid <= 1'b0;
      if (item_done && keep_item) begin
        if (check_pending && !check_now) begin
          deferred <= write_pointer;
          deferred_valid <= 1'b1;
        end else if (!check_now || check_good)
          committed <= write_pointer;
      end

      // a bad item leaves nothing behind
      if (item_bad || (check_now && !check_good))
        write_pointer <= committed;
    end

  // word classes and item results
  always_ff @(posedge clk)
    if (rst) begin
      marker_seen <= 1'b0;
      fill_seen <= 1'b0;
      fill_locked <= 1'b0;
      slots_seen <= 1'b0;
      slots_count <= '0;
      loss <= '0;
      ready_valid <= 1'b0;
      ready_conn <= '0;
      ready_length <= '0;
    end else begin
      marker_seen <= word_valid && parse == PARSE_BOUNDARY && is_marker;
      fill_seen <= word_valid && parse == PARSE_BOUNDARY && (is_fill_unlocked || is_fill_locked);
      fill_locked <= is_fill_locked;
      slots_seen <= item_done && header[63:56] == ITEM_SLOTS;
      if (item_done && header[63:56] == ITEM_SLOTS)
        slots_count <= header[15:0];
      ready_valid <= item_done && header[63:56] == ITEM_READY;
      ready_conn <= header[36:28];
      ready_length <= header[11:0];

      loss <= '0;
      if (!flush) begin
        loss[LOSS_CRC] <= item_bad || (check_now && !check_good);
        loss[LOSS_HEADER] <= header_word && !start_item && room;
        loss[LOSS_OVERFLOW] <= header_word && !room;
        loss[LOSS_RX_ERROR] <= item_done && header[63:56] == ITEM_RX_ERROR;
        loss[LOSS_TRAINING] <= word_valid && parse == PARSE_BOUNDARY && state == LINK_UP
                            && (is_fill_unlocked || is_fill_locked);
        loss[LOSS_REJECT] <= frame_reject || completion_reject;
      end
    end

  // frame buffer read side: the head word waits in a register, with the next
  // one held at the EBR output, until the release engine takes it in link
  // order. The EBR output drives nothing but that register, because it comes
  // late in the cycle. Words are read ahead of the release, so a header
  // follows the last word of the item before it without a gap.
  typedef enum logic [2:0] {
    RELEASE_IDLE,
    RELEASE_HEADER,
    RELEASE_FRAME,
    RELEASE_PAYLOAD,
    RELEASE_BODY,
    RELEASE_ITEM
  } release_t;

  release_t releasing;
  pointer_t read_pointer;
  logic [63:0] read_data;
  logic read_enable;
  logic read_valid;
  logic [63:0] head_word;
  logic head_valid;
  logic move;
  logic take;
  logic [63:0] item;
  logic [8:0] payload_left;
  logic payload_first;
  logic payload_final;
  logic [7:0] payload_keep;
  logic head_valid_next;
  logic out_free, spare_valid, spare_close, slots_empty, take_single;
  conn_t out_conn, spare_conn;

  // Abort done and Close items leave from an output register with a spare
  // behind it while the release goes on, so one leaves every two cycles at
  // the pace of capsule_queue. Every other item waits until both are empty,
  // so the items still leave in link order. The release looks only at
  // registers here, to keep the core's readies off the EBR read enable.
  assign out_free = !(abort_done_valid && !abort_done_ready) && !(close_valid && !close_ready);
  assign slots_empty = !spare_valid && !abort_done_valid && !close_valid;
  assign take_single = take && releasing == RELEASE_HEADER && head_word[63:56] != ITEM_DATA
                    && head_word[63:56] != ITEM_COMPLETION;

  assign move = read_valid && (!head_valid || take);
  assign head_valid_next = move || (head_valid && !take);
  // A flush clears the write side at once, but the frame or item being
  // released was committed before it and stays in the buffer, so its rest is
  // read without the committed pointer. What is read beyond it is dropped
  // when the release returns to idle.
  assign read_enable = (read_pointer != committed || flush) && (!read_valid || move)
                    && !(releasing == RELEASE_IDLE && flush);

  always_ff @(posedge clk)
    if (read_enable)
      read_data <= memory[read_pointer[AW-1:0]];

  always_comb begin
    take = 1'b0;
    case (releasing)
      RELEASE_HEADER:
        take = head_valid && !flush
            && (head_word[63:56] == ITEM_DATA ? delivered_room && slots_empty
                : head_word[63:56] == ITEM_COMPLETION ? slots_empty
                : head_word[63:56] == ITEM_ABORT_DONE ? done_room && !spare_valid : !spare_valid);
      RELEASE_BODY: take = head_valid;
      RELEASE_PAYLOAD: take = head_valid && payload_ready;
      default: ;
    endcase
  end

  assign frame_tag = item[47:40];
  assign frame_epoch = epoch;
  assign frame_offset = item[39:16];
  assign frame_length = item[15:4];
  assign frame_last = item[0];

  // frame_valid, payload_valid and the payload word leave from their own
  // registers, which follow the release state and the head word
  assign payload_word.data = head_word;
  assign payload_word.keep = payload_keep;
  assign payload_word.sof = payload_first;
  assign payload_word.eof = payload_final;

  assign completion_tag = item[47:40];
  assign abort_done_conn = out_conn;
  assign close_conn = out_conn;

  always_ff @(posedge clk)
    if (rst) begin
      releasing <= RELEASE_IDLE;
      read_pointer <= '0;
      head <= '0;
      read_valid <= 1'b0;
      head_valid <= 1'b0;
      item <= '0;
      payload_left <= '0;
      payload_first <= 1'b0;
      payload_final <= 1'b0;
      payload_keep <= '0;
      frame_valid <= 1'b0;
      payload_valid <= 1'b0;
      completion_valid <= 1'b0;
      completion_cqe <= '0;
      abort_done_valid <= 1'b0;
      close_valid <= 1'b0;
      out_conn <= '0;
      spare_valid <= 1'b0;
      spare_close <= 1'b0;
      spare_conn <= '0;
    end else begin
      if (read_enable) begin
        read_pointer <= read_pointer + 1'b1;
        read_valid <= 1'b1;
      end else if (move)
        read_valid <= 1'b0;
      if (take)
        head <= head + 1'b1;
      if (move) begin
        head_word <= read_data;
        head_valid <= 1'b1;
      end else if (take)
        head_valid <= 1'b0;

      // single-word items
      if (out_free) begin
        abort_done_valid <= spare_valid ? !spare_close : take_single && head_word[63:56] == ITEM_ABORT_DONE;
        close_valid <= spare_valid ? spare_close : take_single && head_word[63:56] != ITEM_ABORT_DONE;
        out_conn <= spare_valid ? spare_conn : head_word[36:28];
        spare_valid <= 1'b0;
      end else if (take_single)
        spare_valid <= 1'b1;
      if (take_single) begin
        spare_close <= head_word[63:56] != ITEM_ABORT_DONE;
        spare_conn <= head_word[36:28];
      end

      case (releasing)
        RELEASE_IDLE:
          if (flush) begin
            read_pointer <= '0;
            head <= '0;
            read_valid <= 1'b0;
            head_valid <= 1'b0;
          end else
            releasing <= RELEASE_HEADER;
        RELEASE_HEADER:
          if (take) begin
            item <= head_word;
            case (head_word[63:56])
              ITEM_DATA: begin
                frame_valid <= 1'b1;
                releasing <= RELEASE_FRAME;
              end
              ITEM_COMPLETION: begin
                payload_left <= 9'd2;
                releasing <= RELEASE_BODY;
              end
              default: ;
            endcase
          end else if (flush)
            releasing <= RELEASE_IDLE;
        RELEASE_FRAME:
          if (frame_ready) begin
            payload_left <= payload_words(item[15:4]);
            payload_first <= 1'b1;
            payload_final <= payload_words(item[15:4]) == 9'd1;
            payload_keep <= payload_words(item[15:4]) == 9'd1 ? last_keep(item[6:4]) : 8'hFF;
            frame_valid <= 1'b0;
            payload_valid <= head_valid_next;
            releasing <= RELEASE_PAYLOAD;
          end
        RELEASE_PAYLOAD: begin
          // a rejected frame is skipped, the retrain that follows flushes the rest
          if (frame_reject) begin
            head <= head + pointer_t'(payload_left);
            read_pointer <= head + pointer_t'(payload_left);
            read_valid <= 1'b0;
            head_valid <= 1'b0;
            payload_valid <= 1'b0;
            releasing <= RELEASE_IDLE;
          end else begin
            payload_valid <= head_valid_next;
            if (take) begin
              payload_first <= 1'b0;
              payload_left <= payload_left - 1'b1;
              payload_final <= payload_left == 9'd2;
              payload_keep <= payload_left == 9'd2 ? last_keep(item[6:4]) : 8'hFF;
              if (payload_left == 9'd1) begin
                payload_valid <= 1'b0;
                releasing <= RELEASE_HEADER;
              end
            end
          end
        end
        RELEASE_BODY:
          if (take) begin
            completion_cqe <= {head_word, completion_cqe[127:64]};
            payload_left <= payload_left - 1'b1;
            if (payload_left == 9'd1) begin
              completion_valid <= 1'b1;
              releasing <= RELEASE_ITEM;
            end
          end
        default:
          if (completion_valid && completion_ready) begin
            completion_valid <= 1'b0;
            releasing <= RELEASE_HEADER;
          end
      endcase
    end

  assign flush_done = flush && releasing == RELEASE_IDLE && slots_empty;

endmodule
