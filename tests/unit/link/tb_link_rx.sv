`timescale 1ns / 1ps

module tb_link_rx;
  import nvmetcp_pkg::*;
  import link_pkg::*;

  localparam int MARKER_WORDS = 128;
  localparam int LANE_SKEW [8] = '{0, 3, 9, 14, 5, 0, 11, 2};
  localparam real SIDE_SKEW = 23.0;
  // frames of 960 bytes that the frame buffer holds behind a stalled router
  localparam int BUFFER_FRAMES = 7;

  // clocks and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.5556 clk = !clk;

  // array end
  logic link_l_clock, link_r_clock, link_return;
  logic [3:0] link_l_lane, link_r_lane;

  link_array_model #(
    .LANE_SKEW_BITS(LANE_SKEW),
    .SIDE_SKEW_NS(SIDE_SKEW)
  ) array_end (
    .link_l_clock(link_l_clock),
    .link_l_lane(link_l_lane),
    .link_r_clock(link_r_clock),
    .link_r_lane(link_r_lane),
    .link_return(link_return)
  );

  // unit
  epoch_t link_epoch;
  logic link_up, link_retrain;
  logic [LOSS_CAUSES-1:0] loss_cause;
  link_state_t link_state;
  logic retrain_request = 1'b0;
  logic slots_valid;
  logic [15:0] slots_count;
  logic command_valid = 1'b0;
  word_t command_word = '0;
  logic command_ready;
  logic completion_valid;
  tag_t completion_tag;
  logic [127:0] completion_cqe;
  logic abort_valid = 1'b0;
  conn_t abort_conn = '0;
  logic abort_ready;
  logic abort_done_valid;
  conn_t abort_done_conn;
  logic close_valid;
  conn_t close_conn;
  logic frame_valid;
  logic frame_ready = 1'b0;
  tag_t frame_tag;
  epoch_t frame_epoch;
  logic [23:0] frame_offset;
  logic [11:0] frame_length;
  logic frame_last;
  logic payload_valid;
  logic payload_ready = 1'b0;
  word_t payload_word;
  logic delivered_valid = 1'b0;
  conn_t delivered_conn = '0;
  logic [11:0] delivered_bytes = '0;
  logic [PORTS-1:0] grant_valid;
  grant_request_t grant [PORTS];
  logic [PORTS-1:0] answer_valid = '0;
  grant_answer_t answer [PORTS];
  logic [PORTS-1:0] cancel_valid;
  logic [PORTS-1:0] cancel_open = '1;
  grant_request_t cancel [PORTS];
  logic [PORTS-1:0] window_ready;
  window_event_t window [PORTS];
  txb_release_t release_blocks [PORTS];
  logic [PORTS-1:0] release_ready;

  initial
    for (int p = 0; p < PORTS; p++) begin
      answer[p] = '0;
      window[p] = '0;
    end

  // the scheduler stub gives a frame's blocks back once its last word is taken
  logic release_pulse = 1'b0;
  logic [4:0] release_count = '0;

  always_comb
    for (int p = 0; p < PORTS; p++)
      release_blocks[p] = p == 0 ? '{port: 2'd0, blocks: release_count} : '0;

  link_rx #(
    .MARKER_WORDS(MARKER_WORDS),
    .SLOTS_TIMEOUT(3000)
  ) dut (
    .link_l_clock(link_l_clock),
    .link_l_lane(link_l_lane),
    .link_r_clock(link_r_clock),
    .link_r_lane(link_r_lane),
    .link_return(link_return),
    .side_reset({rst, rst}),
    .clk(clk),
    .rst(rst),
    .link_epoch(link_epoch),
    .link_up(link_up),
    .link_retrain(link_retrain),
    .link_state(link_state),
    .loss_cause(loss_cause),
    .retrain_request(retrain_request),
    .slots_valid(slots_valid),
    .slots_count(slots_count),
    .command_valid(command_valid),
    .command_word(command_word),
    .command_ready(command_ready),
    .completion_valid(completion_valid),
    .completion_tag(completion_tag),
    .completion_cqe(completion_cqe),
    .completion_ready(1'b1),
    .completion_reject(1'b0),
    .abort_valid(abort_valid),
    .abort_conn(abort_conn),
    .abort_ready(abort_ready),
    .abort_done_valid(abort_done_valid),
    .abort_done_conn(abort_done_conn),
    .abort_done_ready(1'b1),
    .close_valid(close_valid),
    .close_conn(close_conn),
    .close_ready(1'b1),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_tag(frame_tag),
    .frame_epoch(frame_epoch),
    .frame_offset(frame_offset),
    .frame_length(frame_length),
    .frame_last(frame_last),
    .payload_valid(payload_valid),
    .payload_ready(payload_ready),
    .payload_word(payload_word),
    .frame_reject(1'b0),
    .delivered_valid(delivered_valid),
    .delivered_conn(delivered_conn),
    .delivered_bytes(delivered_bytes),
    .delivered_ready(1'b1),
    .grant_valid(grant_valid),
    .grant(grant),
    .grant_ready('1),
    .answer_valid(answer_valid),
    .answer(answer),
    .cancel_valid(cancel_valid),
    .cancel(cancel),
    .cancel_ready(cancel_open),
    .window_valid('0),
    .window(window),
    .window_ready(window_ready),
    .release_valid({3'b000, release_pulse}),
    .release_blocks(release_blocks),
    .release_ready(release_ready)
  );

  // checks
  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL %0t: %s", $time, message);
    errors++;
  endtask

  // CRC-32 of IEEE 802.3 over the first count bytes of a word list
  function automatic logic [31:0] crc32(input logic [63:0] list [$], input int count);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int n = 0; n < count; n++) begin
      logic [7:0] value = list[n / 8][8 * (n % 8) +: 8];
      crc ^= 32'(value);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // array side state
  epoch_t array_epoch = '0;
  logic plant_bad_ready = 1'b0;

  task automatic send_item(input logic [63:0] body [$]);
    logic [31:0] crc = crc32(body, 8 * body.size());
    foreach (body[i])
      array_end.push(body[i]);
    array_end.push({32'h0, crc});
  endtask

  task automatic send_block(input logic locked);
    array_end.push(WORD_MARKER);
    for (int i = 0; i < 15; i++)
      array_end.push(locked ? WORD_FILL_LOCKED : WORD_FILL_UNLOCKED);
  endtask

  task automatic send_marker();
    array_end.push(WORD_MARKER);
  endtask

  task automatic send_ready(input conn_t conn, input logic [11:0] length, input logic bad);
    logic [63:0] body [$];
    logic [31:0] crc;
    body.push_back({ITEM_READY, array_epoch, 11'd0, conn, 16'd0, length});
    crc = crc32(body, 8) ^ (bad ? 32'h1 : 32'h0);
    array_end.push(body[0]);
    array_end.push({32'h0, crc});
  endtask

  task automatic send_frame(input tag_t tag, input logic [23:0] offset, input logic [11:0] length,
                            input logic last, input logic corrupt);
    logic [63:0] header [$];
    logic [63:0] payload [$];
    logic [31:0] crc;
    header.push_back({ITEM_DATA, array_epoch, tag, offset, length, 3'd0, last});
    for (int i = 0; i < (length + 7) / 8; i++) begin
      logic [63:0] word;
      for (int b = 0; b < 8; b++)
        word[8 * b +: 8] = (8 * i + b < length) ? 8'(8 * i + b + tag) : 8'h00;
      payload.push_back(word);
    end
    array_end.push(header[0]);
    array_end.push({32'h0, crc32(header, 8)});
    foreach (payload[i])
      array_end.push(payload[i]);
    crc = crc32(payload, length) ^ (corrupt ? 32'h80 : 32'h0);
    array_end.push({32'h0, crc});
  endtask

  task automatic send_completion(input tag_t tag, input logic [127:0] cqe);
    logic [63:0] body [$];
    body.push_back({ITEM_COMPLETION, array_epoch, tag, 40'd0});
    body.push_back(cqe[63:0]);
    body.push_back(cqe[127:64]);
    send_item(body);
  endtask

  // return-pair messages seen by the array
  logic [63:0] message [$];
  logic [63:0] got [$];
  int return_markers = 0;
  int return_fill_unlocked = 0;
  logic array_training = 1'b1;

  task automatic next_return_word(output logic [63:0] word);
    while (array_end.return_words.size() == 0)
      @(posedge clk);
    word = array_end.return_words.pop_front();
  endtask

  // reads one message from the return pair, skipping fill, and checks its CRC
  task automatic read_message(output logic [63:0] words [$]);
    logic [63:0] word;
    int length;
    words.delete();
    do begin
      next_return_word(word);
      if (word == WORD_FILL_UNLOCKED || word == WORD_FILL_LOCKED)
        return_fill_unlocked++;
    end while (word == WORD_IDLE || word == WORD_MARKER || word == WORD_FILL_UNLOCKED
               || word == WORD_FILL_LOCKED);
    words.push_back(word);
    length = word[63:56] == MSG_COMMAND ? 9 + (word[10:0] + 7) / 8 : 1;
    for (int i = 1; i < length; i++) begin
      next_return_word(word);
      words.push_back(word);
    end
    next_return_word(word);
    if (word != {32'h0, crc32(words, 8 * words.size())})
      fail($sformatf("return message %h with bad CRC %h", words[0], word));
  endtask

  // the array trains until it reads Retrain, then answers with Slots
  task automatic array_train(input int slots);
    logic [63:0] word;
    bit seen_training = 0;
    int guard = 0;
    while (1) begin
      if (array_end.pending() < 32)
        send_block(seen_training);
      if (array_end.return_words.size() != 0) begin
        word = array_end.return_words.pop_front();
        if (word == WORD_FILL_UNLOCKED || word == WORD_FILL_LOCKED)
          seen_training = 1;
        if (word[63:56] == MSG_RETRAIN) begin
          logic [63:0] body [$];
          body.push_back(word);
          next_return_word(word);
          if (word != {32'h0, crc32(body, 8)})
            fail("Retrain with bad CRC");
          array_epoch = body[0][55:48];
          while (array_end.pending() != 0)
            @(posedge clk);
          send_item('{{ITEM_SLOTS, array_epoch, 32'd0, 16'(slots)}});
          break;
        end
      end
      @(posedge clk);
      if (++guard > 400000) begin
        fail("no Retrain from the image");
        $finish;
      end
    end
  endtask

  // as array_train, but the array never answers Retrain with Slots
  task automatic array_train_silent();
    logic [63:0] word;
    bit seen_training = 0;
    int guard = 0;
    while (1) begin
      if (array_end.pending() < 32)
        send_block(seen_training);
      if (array_end.return_words.size() != 0) begin
        word = array_end.return_words.pop_front();
        if (word == WORD_FILL_UNLOCKED || word == WORD_FILL_LOCKED)
          seen_training = 1;
        if (word[63:56] == MSG_RETRAIN)
          break;
      end
      @(posedge clk);
      if (++guard > 400000) begin
        fail("no Retrain from the image");
        $finish;
      end
    end
  endtask

  task automatic wait_up();
    int guard = 0;
    while (!link_up) begin
      @(posedge clk);
      if (array_end.pending() < 8)
        send_marker();
      if (++guard > 20000) begin
        fail("link did not come up");
        return;
      end
    end
  endtask

  // keeps markers flowing while waiting
  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (array_end.pending() == 0 && (i % 64) == 0)
        send_marker();
    end
  endtask

  // conn_state stub grants everything, the router stub takes every frame and
  // checks its payload against the pattern that send_frame uses
  logic [63:0] payload_seen [$];
  int frames_seen = 0;
  tag_t taken_tag;
  int taken_length;
  int taken_words;

  always @(posedge clk) begin
    answer_valid <= '0;
    for (int p = 0; p < PORTS; p++)
      if (grant_valid[p]) begin
        answer_valid[p] <= 1'b1;
        answer[p] <= '{conn: grant[p].conn, granted: 1'b1};
      end
  end

  // the router stub stalls the payload on about one cycle in four, and takes
  // no frame at all while router_hold is set
  logic in_payload = 1'b0;
  logic router_hold = 1'b0;
  conn_t tag_conn [tag_t];

  always @(posedge clk) begin
    logic more;
    more = in_payload;
    frame_ready <= frame_valid && !frame_ready && !in_payload && !router_hold;
    delivered_valid <= 1'b0;
    release_pulse <= 1'b0;
    if (frame_valid && frame_ready) begin
      taken_tag = frame_tag;
      taken_length = frame_length;
      taken_words = 0;
      more = 1'b1;
      delivered_valid <= 1'b1;
      delivered_conn <= tag_conn.exists(frame_tag) ? tag_conn[frame_tag] : 9'd5;
      delivered_bytes <= frame_length;
    end
    if (payload_valid && payload_ready) begin
      logic last;
      last = taken_words == (taken_length + 7) / 8 - 1;
      payload_seen.push_back(payload_word.data);
      if (payload_word.eof != last || payload_word.sof != (taken_words == 0))
        fail($sformatf("frame %0d word %0d: sof %b eof %b", taken_tag, taken_words,
                       payload_word.sof, payload_word.eof));
      for (int b = 0; b < 8; b++) begin
        int n;
        n = 8 * taken_words + b;
        if (payload_word.keep[b] != (n < taken_length))
          fail($sformatf("frame %0d word %0d: keep %b", taken_tag, taken_words, payload_word.keep));
        else if (n < taken_length && payload_word.data[8 * b +: 8] != 8'(n + taken_tag))
          fail($sformatf("frame %0d byte %0d differs", taken_tag, n));
      end
      taken_words++;
      if (payload_word.eof) begin
        more = 1'b0;
        frames_seen++;
        release_pulse <= 1'b1;
        release_count <= 5'(frame_blocks(taken_length));
      end
    end
    in_payload <= more;
    payload_ready <= more && $urandom_range(3) != 0;
  end

  // markers while the link is up and the array has nothing to send
  logic keep_markers = 1'b0;

  always @(posedge clk)
    if (keep_markers && array_end.pending() == 0)
      send_marker();

  int closes_seen = 0;
  int frames_at_close = 0;
  always @(posedge clk)
    if (close_valid) begin
      closes_seen++;
      frames_at_close = frames_seen + (payload_valid && payload_ready && payload_word.eof);
    end

  int cancels_seen = 0;
  grant_request_t cancel_taken;
  int abort_dones_seen = 0;
  always @(posedge clk) begin
    if (cancel_valid[0]) begin
      cancels_seen++;
      cancel_taken = cancel[0];
    end
    if (abort_done_valid)
      abort_dones_seen++;
  end

  // a Credit that waits for a Command to end (source 2 is SOURCE_COMMAND)
  int credit_waits = 0;
  always @(posedge clk)
    if (dut.return_tx.request_valid && dut.return_tx.source == 2'd2)
      credit_waits++;

  // the return pair sends a zero byte whenever its crossing runs empty, which
  // must not happen while the link is up
  int return_starved = 0;
  always @(posedge dut.return_tx.sclk)
    if (link_up && !dut.return_tx.phase && !dut.return_tx.line_valid)
      return_starved++;

  // every state is reported, and Up whenever commands are open
  bit [3:0] states_seen = '0;

  always @(posedge clk)
    if (!rst) begin
      states_seen[link_state] = 1'b1;
      if (link_up && link_state != LINK_UP)
        fail($sformatf("link up with link_state %0d", link_state));
    end

  // link_up against the decode of resend_count that it replaces, and the
  // cycles in which kept Aborts hold it low
  int resend_cycles = 0;

  always @(posedge clk)
    if (!rst) begin
      if (link_up != (link_state == LINK_UP && dut.credit.resend_count == '0))
        fail("link_up differs from its decode of resend_count");
      if (link_state == LINK_UP && dut.credit.resend_count != '0)
        resend_cycles++;
    end

  int retrains = 0;
  always @(posedge clk)
    if (link_retrain) begin
      retrains++;
      if ($test$plusargs("debug"))
        #1 $display("%0t retrain, causes %b", $time, dut.train.cause);
    end

  // items held at the head of the frame buffer for lack of event queue room
  int room_waits = 0;
  always @(posedge clk)
    if (dut.framer.releasing == 3'd1 && dut.framer.head_valid && !dut.framer.take
        && (dut.framer.head_word[63:56] == ITEM_DATA ? !dut.framer.delivered_room
            : dut.framer.head_word[63:56] == ITEM_ABORT_DONE && !dut.framer.done_room))
      room_waits++;

  // a Command queued in stream_words is sent by its own process
  logic [63:0] stream_words [$];
  logic streaming = 1'b0;
  int streamed = 0;

  always @(posedge clk)
    if (streaming) begin
      if (command_valid && command_ready)
        streamed++;
      if (!command_valid || command_ready) begin
        if (stream_words.size() != 0) begin
          command_valid <= 1'b1;
          command_word.sof <= stream_words[0][63:56] == MSG_COMMAND && !command_valid;
          command_word.eof <= stream_words.size() == 1;
          command_word.keep <= 8'hFF;
          command_word.data <= stream_words.pop_front();
        end else begin
          command_valid <= 1'b0;
          streaming <= 1'b0;
        end
      end
    end

  // Items while a message waits for a long Command. An Abort request waits
  // for the Command to end, and meanwhile the array answers 48 earlier
  // Aborts back to back and sends 20 granted frames, more than either event
  // queue holds. The first Abort done cancels a granted frame, and conn_state
  // takes the cancel only 400 cycles later, so the items behind it must wait
  // in the frame buffer. Every item must be taken without a retrain.
  task automatic burst_during_command();
    logic [63:0] words [$];
    int frames_before;
    int retrains_before;
    logic [63:0] sent [$];
    int dones_before;
    int credits;

    keep_markers = 1'b1;
    idle(200);
    frames_before = frames_seen;
    retrains_before = retrains;
    dones_before = abort_dones_seen;

    for (int k = 0; k < 20; k++) begin
      tag_conn[8'(160 + k)] = {2'd0, 7'(100 + k)};
      send_ready({2'd0, 7'(100 + k)}, 12'd8, 1'b0);
    end
    credits = 0;
    while (credits < 20) begin
      read_message(words);
      if (words[0][63:56] != MSG_CREDIT) begin
        fail($sformatf("burst during a Command: Credit %0d is %h", credits, words[0]));
        break;
      end
      credits++;
    end

    send_ready({2'd2, 7'd0}, 12'd300, 1'b0);
    read_message(words);
    if (words[0] != {MSG_CREDIT, link_epoch, 11'd0, 2'd2, 7'd0, 16'd0, 12'd300})
      fail($sformatf("burst during a Command: expected Credit for connection 256, got %h", words[0]));

    for (int k = 0; k < 48; k++) begin
      @(negedge clk);
      abort_valid = 1'b1;
      abort_conn = {2'd2, 7'(k)};
      do @(posedge clk); while (!abort_ready);
      @(negedge clk);
      abort_valid = 1'b0;
      read_message(words);
      if (words[0] != {MSG_ABORT, link_epoch, 11'd0, 2'd2, 7'(k), 28'd0})
        fail($sformatf("burst during a Command: expected Abort %0d, got %h", k, words[0]));
    end

    sent.push_back({MSG_COMMAND, link_epoch, 8'd11, 3'd0, 9'd5, 17'd0, 11'd1024});
    for (int i = 1; i < 137; i++)
      sent.push_back(64'(i));
    streamed = 0;
    foreach (sent[i])
      stream_words.push_back(sent[i]);
    streaming = 1'b1;
    while (streamed < 10)
      @(posedge clk);
    @(negedge clk);
    abort_valid = 1'b1;
    abort_conn = {2'd2, 7'd100};
    do @(posedge clk); while (!abort_ready);
    @(negedge clk);
    abort_valid = 1'b0;
    idle(20);
    cancel_open[2] = 1'b0;
    keep_markers = 1'b0;
    for (int k = 0; k < 48; k++)
      send_item('{{ITEM_ABORT_DONE, array_epoch, 11'd0, 2'd2, 7'(k), 28'd0}});
    send_marker();
    for (int k = 0; k < 20; k++)
      send_frame(8'(160 + k), 24'd0, 12'd8, 1'b1, 1'b0);
    keep_markers = 1'b1;
    idle(400);
    cancel_open[2] = 1'b1;
    while (streaming && retrains == retrains_before)
      @(posedge clk);
    if (retrains != retrains_before) begin
      fail($sformatf("burst during a Command: retrain, cause %b", loss_cause));
      stream_words.delete();
      @(negedge clk);
      streaming = 1'b0;
      command_valid = 1'b0;
      keep_markers = 1'b0;
      array_train(64);
      wait_up();
      return;
    end
    read_message(words);
    if (words.size() != sent.size() || words[0][63:56] != MSG_COMMAND)
      fail("burst during a Command: Command message differs");
    read_message(words);
    if (words[0] != {MSG_ABORT, link_epoch, 11'd0, 2'd2, 7'd100, 28'd0})
      fail($sformatf("burst during a Command: expected the late Abort, got %h", words[0]));
    send_item('{{ITEM_ABORT_DONE, array_epoch, 11'd0, 2'd2, 7'd100, 28'd0}});
    idle(400);
    if (abort_dones_seen != dones_before + 49 || frames_seen != frames_before + 20
        || retrains != retrains_before)
      fail($sformatf("burst during a Command: %0d Abort done, %0d frames, %0d retrains, cause %b",
                     abort_dones_seen - dones_before, frames_seen - frames_before,
                     retrains - retrains_before, loss_cause));
    $display("burst during a Command: 49 Abort done and 20 frames taken, %0d cycles held for queue room",
             room_waits);
  endtask

  // Abort done items of 100 numbers arrive back to back while the engine
  // waits on a cancel, and none may wait at the head of the frame buffer. An
  // Abort of one of those numbers, taken before the engine has served its
  // Abort done, must still be served after it, so a Ready of the number gets
  // no Credit.
  int done_holds = 0;
  int credits_to_aborted = 0;
  always @(posedge clk) begin
    if (dut.framer.releasing == 3'd1 && dut.framer.head_valid && !dut.framer.done_room
        && dut.framer.head_word[63:56] == ITEM_ABORT_DONE)
      done_holds++;
    if (dut.credit.request_valid && dut.credit.request_ready && !dut.credit.request.abort_message
        && dut.credit.request.conn == {2'd3, 7'd7})
      credits_to_aborted++;
  end

  task automatic done_flood_behind_cancel();
    logic [63:0] words [$];
    int retrains_before;
    int dones_before;

    idle(200);
    retrains_before = retrains;
    dones_before = abort_dones_seen;
    done_holds = 0;
    credits_to_aborted = 0;

    send_ready({2'd1, 7'd5}, 12'd8, 1'b0);
    read_message(words);
    if (words[0] != {MSG_CREDIT, link_epoch, 11'd0, 2'd1, 7'd5, 16'd0, 12'd8})
      fail($sformatf("done flood: expected Credit for connection 133, got %h", words[0]));
    @(negedge clk);
    abort_valid = 1'b1;
    abort_conn = {2'd1, 7'd5};
    do @(posedge clk); while (!abort_ready);
    @(negedge clk);
    abort_valid = 1'b0;
    read_message(words);
    if (words[0] != {MSG_ABORT, link_epoch, 11'd0, 2'd1, 7'd5, 28'd0})
      fail($sformatf("done flood: expected Abort for connection 133, got %h", words[0]));

    cancel_open[1] = 1'b0;
    keep_markers = 1'b0;
    send_item('{{ITEM_ABORT_DONE, array_epoch, 11'd0, 2'd1, 7'd5, 28'd0}});
    for (int k = 0; k < 100; k++)
      send_item('{{ITEM_ABORT_DONE, array_epoch, 11'd0, 2'd3, 7'(k), 28'd0}});
    send_marker();
    keep_markers = 1'b1;
    idle(100);

    @(negedge clk);
    abort_valid = 1'b1;
    abort_conn = {2'd3, 7'd7};
    do @(posedge clk); while (!abort_ready);
    @(negedge clk);
    abort_valid = 1'b0;
    send_ready({2'd3, 7'd7}, 12'd8, 1'b0);
    idle(200);
    cancel_open[1] = 1'b1;
    read_message(words);
    if (words[0] != {MSG_ABORT, link_epoch, 11'd0, 2'd3, 7'd7, 28'd0})
      fail($sformatf("done flood: expected Abort for connection 391, got %h", words[0]));
    idle(2000);

    if (abort_dones_seen != dones_before + 101 || done_holds != 0 || retrains != retrains_before)
      fail($sformatf("done flood: %0d Abort done, %0d cycles held at the head, %0d retrains, cause %b",
                     abort_dones_seen - dones_before, done_holds, retrains - retrains_before, loss_cause));
    if (credits_to_aborted != 0)
      fail("done flood: Credit for an aborted connection, its Abort was served before its Abort done");
    $display("done flood: %0d Abort done taken, %0d cycles held at the head, %0d Credits after the Abort",
             abort_dones_seen - dones_before, done_holds, credits_to_aborted);

    // answer the last Abort, or every later retrain sends it again
    send_item('{{ITEM_ABORT_DONE, array_epoch, 11'd0, 2'd3, 7'd7, 28'd0}});
    idle(200);
  endtask

  // scenario
  initial begin
    logic [63:0] words [$];
    logic [127:0] cqe;
    int retrains_before;
    int frames_before;
    int closes_before;

    if ($test$plusargs("plant_bad_ready"))
      plant_bad_ready = 1'b1;

    repeat (20) @(posedge clk);
    rst = 1'b0;

    // training with lane and side skew
    array_train(64);
    wait_up();
    if (!link_up)
      $finish;
    keep_markers = 1'b1;
    if (link_epoch != 8'd1)
      fail($sformatf("epoch %0d after the first training", link_epoch));
    $display("link up, epoch %0d", link_epoch);

    // Ready, Credit
    send_ready(9'd5, 12'd100, plant_bad_ready);
    read_message(words);
    if (words[0] != {MSG_CREDIT, link_epoch, 11'd0, 9'd5, 16'd0, 12'd100})
      fail($sformatf("expected Credit for connection 5, got %h", words[0]));

    // data frame and completion
    send_frame(8'd3, 24'd0, 12'd100, 1'b1, 1'b0);
    cqe = {64'h0123_4567_89AB_CDEF, 64'h0000_0003_0000_0000};
    send_completion(8'd3, cqe);
    idle(400);
    if (frames_seen != 1)
      fail($sformatf("%0d frames released, expected 1", frames_seen));
    else if (payload_seen.size() != 13 || payload_seen[0][7:0] != 8'd3
             || payload_seen[12][31:24] != 8'd102)
      fail("frame payload differs");
    if (retrains != 0)
      fail($sformatf("unexpected retrain, cause %b", loss_cause));

    // every tail length, one frame at a time
    for (int length = 1; length <= 9; length++) begin
      send_ready(9'd5, 12'(length), 1'b0);
      read_message(words);
      if (words[0] != {MSG_CREDIT, link_epoch, 11'd0, 9'd5, 16'd0, 12'(length)})
        fail($sformatf("expected Credit for %0d bytes, got %h", length, words[0]));
      send_frame(8'(16 + length), 24'd0, 12'(length), 1'b1, 1'b0);
      idle(60);
    end
    if (frames_seen != 10)
      fail($sformatf("%0d frames released after the tail lengths, expected 10", frames_seen));

    // two short frames and a Close back to back, so the second tail and the
    // Close arrive while the first frame's check is still open
    send_ready(9'd5, 12'd5, 1'b0);
    read_message(words);
    send_ready(9'd5, 12'd3, 1'b0);
    read_message(words);
    if (words[0] != {MSG_CREDIT, link_epoch, 11'd0, 9'd5, 16'd0, 12'd3})
      fail($sformatf("expected a second Credit, got %h", words[0]));
    send_frame(8'd40, 24'd0, 12'd5, 1'b1, 1'b0);
    send_frame(8'd41, 24'd0, 12'd3, 1'b1, 1'b0);
    send_item('{{ITEM_CLOSE, array_epoch, 11'd0, 9'd77, 28'd0}});
    idle(100);
    if (frames_seen != 12 || closes_seen != 1 || frames_at_close != 12)
      fail($sformatf("back to back: %0d frames, %0d closes after %0d frames", frames_seen,
                     closes_seen, frames_at_close));
    if (close_conn != 9'd77)
      fail($sformatf("Close for connection %0d", close_conn));
    if (retrains != 0)
      fail($sformatf("unexpected retrain after the tail lengths, cause %b", loss_cause));

    // Abort, with one granted frame that will not arrive, then Abort done
    send_ready(9'd6, 12'd300, 1'b0);
    read_message(words);
    if (words[0] != {MSG_CREDIT, link_epoch, 11'd0, 9'd6, 16'd0, 12'd300})
      fail($sformatf("expected Credit for connection 6, got %h", words[0]));
    @(negedge clk);
    abort_valid = 1'b1;
    abort_conn = 9'd6;
    do @(posedge clk); while (!abort_ready);
    @(negedge clk);
    abort_valid = 1'b0;
    read_message(words);
    if (words[0] != {MSG_ABORT, link_epoch, 11'd0, 9'd6, 28'd0})
      fail($sformatf("expected Abort for connection 6, got %h", words[0]));
    if (cancels_seen != 0)
      fail("a granted frame was cancelled before Abort done");
    send_item('{{ITEM_ABORT_DONE, array_epoch, 11'd0, 9'd6, 28'd0}});
    idle(100);
    if (abort_dones_seen != 1 || abort_done_conn != 9'd6)
      fail($sformatf("%0d Abort done items released", abort_dones_seen));
    if (cancels_seen != 1 || cancel_taken.conn != 7'd6 || cancel_taken.length != 12'd300)
      fail($sformatf("Abort done gave %0d cancels (connection %0d, %0d bytes)", cancels_seen,
                     cancel_taken.conn, cancel_taken.length));
    if (retrains != 0)
      fail($sformatf("unexpected retrain after Abort done, cause %b", loss_cause));

    // command on the return pair
    fork
      begin
        for (int i = 0; i < 9; i++) begin
          @(negedge clk);
          command_valid = 1'b1;
          command_word.data = i == 0 ? {MSG_COMMAND, link_epoch, 8'd7, 3'd0, 9'd5, 17'd0, 11'd0}
                                     : 64'(i);
          command_word.keep = 8'hFF;
          command_word.sof = i == 0;
          command_word.eof = i == 8;
          #1;
          while (!command_ready) begin
            @(negedge clk);
            #1;
          end
          @(posedge clk);
        end
        @(negedge clk);
        command_valid = 1'b0;
      end
      begin
        read_message(words);
        if (words.size() != 9 || words[0][63:56] != MSG_COMMAND || words[8] != 64'd8)
          fail("command message differs");
      end
    join

    // Command with 1,024 bytes of in-capsule data from a source that drops
    // valid for two or three cycles after every word, as capsule_queue does,
    // and once for twelve; a Ready arrives mid-Command, and its Credit must
    // follow the Command's CRC word
    begin
      logic [63:0] sent [$];
      int taken = 0;
      sent.push_back({MSG_COMMAND, link_epoch, 8'd9, 3'd0, 9'd5, 17'd0, 11'd1024});
      for (int i = 1; i < 137; i++)
        sent.push_back({32'(i) * 32'h9E3779B9, 16'hC0DE, 16'(i)});
      fork
        begin
          foreach (sent[i]) begin
            @(negedge clk);
            command_valid = 1'b1;
            command_word.data = sent[i];
            command_word.keep = 8'hFF;
            command_word.sof = i == 0;
            command_word.eof = i == sent.size() - 1;
            #1;
            while (!command_ready) begin
              @(negedge clk);
              #1;
            end
            @(posedge clk);
            taken++;
            @(negedge clk);
            command_valid = 1'b0;
            command_word.data = 64'hDEAD_BEEF_DEAD_BEEF;
            repeat (i == 40 ? 11 : i % 16 == 15 ? 2 : 1)
              @(negedge clk);
          end
        end
        begin
          while (taken < 30)
            @(posedge clk);
          send_ready(9'd5, 12'd200, 1'b0);
        end
        begin
          read_message(words);
          if (words.size() != sent.size())
            fail($sformatf("long command: %0d words, sent %0d", words.size(), sent.size()));
          else
            foreach (sent[i])
              if (words[i] != sent[i]) begin
                fail($sformatf("long command word %0d is %h, sent %h", i, words[i], sent[i]));
                break;
              end
          read_message(words);
          if (words[0] != {MSG_CREDIT, link_epoch, 11'd0, 9'd5, 16'd0, 12'd200})
            fail($sformatf("expected Credit after the long command, got %h", words[0]));
        end
      join
      if (taken != sent.size())
        fail($sformatf("long command: %0d words taken", taken));
      if (credit_waits == 0)
        fail("the Credit did not arrive during the long command");
      if (return_starved != 0)
        fail($sformatf("return pair crossing ran empty %0d times", return_starved));
      $display("long command sent, Credit waited %0d cycles", credit_waits);
      frames_before = frames_seen;
      send_frame(8'd60, 24'd0, 12'd200, 1'b1, 1'b0);
      idle(200);
      if (frames_seen != frames_before + 1)
        fail("frame of the Credit sent mid-Command not released");
      if (retrains != 0)
        fail($sformatf("unexpected retrain after the long command, cause %b", loss_cause));
    end

    // payload CRC error: retrain, new epoch, link up again
    retrains_before = retrains;
    frames_before = frames_seen;
    send_ready(9'd5, 12'd64, 1'b0);
    read_message(words);
    send_frame(8'd4, 24'd0, 12'd64, 1'b1, 1'b1);
    idle(200);
    if (retrains != retrains_before + 1 || !loss_cause[LOSS_CRC])
      fail($sformatf("CRC error gave %0d retrains, cause %b", retrains - retrains_before, loss_cause));
    if (frames_seen != frames_before)
      fail("a frame with a bad payload CRC was released");
    keep_markers = 1'b0;
    array_train(64);
    wait_up();
    keep_markers = 1'b1;
    if (link_epoch != 8'd2)
      fail($sformatf("epoch %0d after the second training", link_epoch));
    $display("retrained after CRC error, epoch %0d", link_epoch);

    // markers stop: retrain
    retrains_before = retrains;
    keep_markers = 1'b0;
    for (int i = 0; i < 3 * MARKER_WORDS; i++)
      array_end.push(WORD_IDLE);
    while (array_end.pending() != 0)
      @(posedge clk);
    idle(20);
    // the causes are those of this loss alone, without the CRC error before it
    if (retrains != retrains_before + 1 || !loss_cause[LOSS_MARKER] || loss_cause[LOSS_CRC])
      fail($sformatf("marker loss gave %0d retrains, cause %b", retrains - retrains_before, loss_cause));
    array_train(64);
    wait_up();
    if (link_epoch != 8'd3)
      fail($sformatf("epoch %0d after the third training", link_epoch));
    $display("retrained after marker loss, epoch %0d", link_epoch);

    // payload CRC error in a frame that ends inside a word
    keep_markers = 1'b1;
    retrains_before = retrains;
    frames_before = frames_seen;
    closes_before = closes_seen;
    send_ready(9'd5, 12'd11, 1'b0);
    read_message(words);
    send_frame(8'd50, 24'd0, 12'd11, 1'b1, 1'b1);
    send_item('{{ITEM_CLOSE, array_epoch, 11'd0, 9'd78, 28'd0}});
    idle(200);
    if (retrains != retrains_before + 1 || !loss_cause[LOSS_CRC])
      fail($sformatf("tail CRC error gave %0d retrains", retrains - retrains_before));
    if (frames_seen != frames_before || closes_seen != closes_before)
      fail("a frame with a bad tail CRC, or the Close behind it, was released");
    keep_markers = 1'b0;
    array_train(64);
    wait_up();
    if (link_epoch != 8'd4)
      fail($sformatf("epoch %0d after the fourth training", link_epoch));
    $display("retrained after tail CRC error, epoch %0d", link_epoch);

    // no Slots after Retrain: the image trains again
    retrains_before = retrains;
    retrain_request = 1'b1;
    @(posedge clk);
    retrain_request = 1'b0;
    array_train_silent();
    idle(3200);
    if (retrains != retrains_before + 2 || !loss_cause[LOSS_SLOTS] || link_up)
      fail($sformatf("Slots time-out gave %0d retrains, cause %b", retrains - retrains_before,
                     loss_cause));
    array_train(64);
    wait_up();
    if (link_epoch != 8'd6)
      fail($sformatf("epoch %0d after the Slots time-out", link_epoch));
    $display("trained again after the Slots time-out, epoch %0d", link_epoch);

    // Router stalled. The frame buffer holds seven frames of 960 bytes, as
    // it keeps room for the longest item, and the eighth is an overflow loss.
    // Each frame has its own connection on ports 1 to 3 and a marker ahead of
    // it, because the markers must keep their interval.
    keep_markers = 1'b1;
    for (int round = 0; round < 2; round++) begin
      int count;
      count = round == 0 ? BUFFER_FRAMES : BUFFER_FRAMES + 1;
      retrains_before = retrains;
      frames_before = frames_seen;
      router_hold = 1'b1;
      for (int k = 0; k < count; k++) begin
        tag_t tag;
        conn_t conn;
        tag = 8'(100 + 10 * round + k);
        conn = {2'(1 + (10 * round + k) % 3), 7'(20 + 10 * round + k)};
        tag_conn[tag] = conn;
        send_ready(conn, 12'd960, 1'b0);
        read_message(words);
        if (words[0] != {MSG_CREDIT, link_epoch, 11'd0, conn, 16'd0, 12'd960})
          fail($sformatf("stalled router: expected Credit for connection %0d, got %h", conn, words[0]));
      end
      keep_markers = 1'b0;
      for (int k = 0; k < count; k++) begin
        send_marker();
        send_frame(8'(100 + 10 * round + k), 24'd0, 12'd960, 1'b1, 1'b0);
      end
      while (array_end.pending() != 0)
        @(posedge clk);
      keep_markers = 1'b1;
      idle(50);
      if (round == 0) begin
        if (retrains != retrains_before)
          fail($sformatf("%0d frames behind a stalled router gave a retrain, cause %b", count,
                         loss_cause));
        router_hold = 1'b0;
        idle(2500);
        if (frames_seen != frames_before + count)
          fail($sformatf("%0d of %0d held frames released", frames_seen - frames_before, count));
      end else begin
        if (retrains != retrains_before + 1 || !loss_cause[LOSS_OVERFLOW])
          fail($sformatf("%0d frames behind a stalled router gave %0d retrains, cause %b", count,
                         retrains - retrains_before, loss_cause));
        // the frame already offered to the router is finished, the rest are dropped
        router_hold = 1'b0;
        idle(400);
        if (frames_seen != frames_before + 1)
          fail($sformatf("%0d frames of the old epoch released after the overflow, expected 1",
                         frames_seen - frames_before));
      end
    end
    $display("stalled router: %0d frames held, one more overflows", BUFFER_FRAMES);
    keep_markers = 1'b0;
    array_train(64);
    wait_up();
    if (link_epoch != 8'd7)
      fail($sformatf("epoch %0d after the overflow", link_epoch));

    // TXB blocks of port 3: 24 of its 32 are free after the frames above
    // (two of 960 bytes delivered, three granted and given back by the
    // retrain), so two frames of 2,048 bytes (9 blocks each) are granted and
    // a third is not
    keep_markers = 1'b1;
    for (int k = 0; k < 3; k++)
      send_ready({2'd3, 7'(60 + k)}, 12'd2048, 1'b0);
    for (int k = 0; k < 2; k++) begin
      read_message(words);
      if (words[0] != {MSG_CREDIT, link_epoch, 11'd0, 2'd3, 7'(60 + k), 16'd0, 12'd2048})
        fail($sformatf("TXB blocks: expected Credit %0d, got %h", k, words[0]));
    end
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk);
      while (array_end.return_words.size() != 0) begin
        logic [63:0] word;
        word = array_end.return_words.pop_front();
        if (word != WORD_IDLE && word != WORD_MARKER)
          fail($sformatf("TXB blocks: a third frame was granted (%h)", word));
      end
    end
    $display("TXB blocks: two frames granted, the third waits");

    // Retrain while a frame waits at the router and its payload starts at
    // word 0 of the frame buffer. Frames of connection 5 fill the buffer up
    // to that point, so the held frame's header is the buffer's last word.
    begin
      int remaining;
      int payload;
      tag_t tag;

      keep_markers = 1'b1;
      idle(200);
      remaining = 2047 - int'(dut.framer.write_pointer);
      tag = 8'd200;
      while (remaining > 0) begin
        payload = remaining - 1 > 120 ? 120 : remaining - 1;
        if (remaining - payload - 1 == 1)
          payload = payload - 1;
        send_ready(9'd5, 12'(8 * payload), 1'b0);
        read_message(words);
        send_frame(tag, 24'd0, 12'(8 * payload), 1'b1, 1'b0);
        idle(400);
        remaining = remaining - payload - 1;
        tag = tag + 1'b1;
      end
      if (dut.framer.write_pointer != 11'd2047)
        fail($sformatf("wrap retrain: write pointer %0d before the held frame", dut.framer.write_pointer));

      frames_before = frames_seen;
      retrains_before = retrains;
      send_ready(9'd5, 12'd100, 1'b0);
      read_message(words);
      router_hold = 1'b1;
      send_frame(8'd250, 24'd0, 12'd100, 1'b1, 1'b0);
      while (!frame_valid)
        @(posedge clk);
      idle(20);
      retrain_request = 1'b1;
      @(posedge clk);
      retrain_request = 1'b0;
      idle(20);
      router_hold = 1'b0;
      idle(200);
      if (frames_seen != frames_before + 1)
        fail("wrap retrain: the frame offered before the retrain was not finished");
      keep_markers = 1'b0;
      array_train(64);
      wait_up();
      $display("retrain with the held frame wrapping the buffer, epoch %0d", link_epoch);
    end

    // Every frame announced at once: two Ready items for each of 18
    // connections back to back, more than any event queue holds. Each must
    // be granted in turn as the frames before it are delivered.
    begin
      int credits;
      tag_t tag;

      keep_markers = 1'b1;
      frames_before = frames_seen;
      retrains_before = retrains;
      for (int k = 0; k < 36; k++)
        send_ready({2'd0, 7'(80 + k % 18)}, 12'd64, 1'b0);
      credits = 0;
      while (credits < 36) begin
        read_message(words);
        if (words[0][63:56] != MSG_CREDIT || words[0][11:0] != 12'd64) begin
          fail($sformatf("Ready burst: %0d Credits, then %h", credits, words[0]));
          break;
        end
        tag = 8'(120 + credits);
        tag_conn[tag] = words[0][36:28];
        send_frame(tag, 24'd0, 12'd64, 1'b1, 1'b0);
        credits++;
      end
      idle(400);
      if (frames_seen != frames_before + 36 || retrains != retrains_before)
        fail($sformatf("Ready burst: %0d frames, %0d retrains, cause %b", frames_seen - frames_before,
                       retrains - retrains_before, loss_cause));
      $display("Ready burst: 36 frames announced at once, all granted");
    end

    burst_during_command();
    done_flood_behind_cancel();

    // lock time-out: the array goes silent, the marker loss retrains, and
    // with only idle words the lanes find no boundary, so training must ask
    // them to search again once 5,760 cycles pass without lock
    begin
      int guard = 0;
      int searches = 0;
      logic search_last = 1'b1;

      keep_markers = 1'b0;
      while (dut.train.state != LINK_TRAIN && guard < 20000) begin
        @(posedge clk);
        guard++;
      end
      if (dut.train.state != LINK_TRAIN)
        fail("lock time-out: the silent array did not bring training");
      for (int i = 0; i < 12000; i++) begin
        @(posedge clk);
        if (dut.train.state == LINK_TRAIN && dut.train.search && !search_last)
          searches++;
        search_last = dut.train.search;
        array_end.return_words.delete();
      end
      if (searches == 0 || dut.receiver_locked)
        fail($sformatf("lock time-out: %0d new searches in 12,000 cycles without lock", searches));
      array_train(64);
      wait_up();
      $display("lock time-out: %0d new searches without lock, then trained, epoch %0d", searches,
               link_epoch);
    end

    // An Abort without its Abort done is kept across a retrain and sent
    // again, and link_up stays low in the Up state until it has gone.
    begin
      int dones_before;

      keep_markers = 1'b1;
      retrains_before = retrains;
      dones_before = abort_dones_seen;
      @(negedge clk);
      abort_valid = 1'b1;
      abort_conn = {2'd2, 7'd44};
      do @(posedge clk); while (!abort_ready);
      @(negedge clk);
      abort_valid = 1'b0;
      read_message(words);
      if (words[0] != {MSG_ABORT, link_epoch, 11'd0, 2'd2, 7'd44, 28'd0})
        fail($sformatf("kept Abort: expected Abort for connection 300, got %h", words[0]));
      retrain_request = 1'b1;
      @(posedge clk);
      retrain_request = 1'b0;
      keep_markers = 1'b0;
      array_train(64);
      wait_up();
      keep_markers = 1'b1;
      read_message(words);
      if (words[0] != {MSG_ABORT, link_epoch, 11'd0, 2'd2, 7'd44, 28'd0})
        fail($sformatf("kept Abort: expected the Abort again after the retrain, got %h", words[0]));
      send_item('{{ITEM_ABORT_DONE, array_epoch, 11'd0, 2'd2, 7'd44, 28'd0}});
      idle(200);
      if (retrains != retrains_before + 1 || abort_dones_seen != dones_before + 1)
        fail($sformatf("kept Abort: %0d retrains, %0d Abort done", retrains - retrains_before,
                       abort_dones_seen - dones_before));
      if (resend_cycles == 0)
        fail("kept Abort: link_up was never held low in the Up state");
      $display("kept Abort sent again after the retrain, %0d cycles up with kept Aborts to send",
               resend_cycles);
    end

    if (states_seen != 4'hf)
      fail($sformatf("link states seen %b", states_seen));
    if (errors == 0)
      $display("PASS tb_link_rx");
    else
      $display("FAIL tb_link_rx: %0d errors", errors);
    $finish;
  end

  initial
    if ($test$plusargs("debug"))
      forever begin
        #5us;
        $display("%0t state %0d sides %b lanes %b %b deskewed %b%b aligned %b words %0d return %0d %b",
          $time, dut.train.state, dut.side_locked, dut.left.lane_aligned, dut.right.lane_aligned,
          dut.left.deskewed, dut.right.deskewed, dut.train.aligned,
          array_end.pending(), array_end.return_words.size(), array_end.return_aligned);
      end

  initial begin
    #2ms;
    $display("FAIL tb_link_rx: time-out");
    $finish;
  end

endmodule
