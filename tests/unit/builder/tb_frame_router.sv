module tb_frame_router;
  import nvmetcp_pkg::*;
  import capsule_queue_pkg::*;

  localparam int FRAMES = 3000;
  localparam int TAGS = 8;
  localparam int LIMIT = 400000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  epoch_t link_epoch = 8'd3;

  logic        frame_valid, frame_ready, frame_last;
  tag_t        frame_tag;
  epoch_t      frame_epoch;
  logic [23:0] frame_offset;
  logic [11:0] frame_length;
  logic        payload_valid, payload_ready;
  word_t       payload_word;
  logic        reject;
  logic        lookup_valid, update_valid, delivered_valid, delivered_ready;
  tag_t        lookup_tag, update_tag;
  tag_entry_t  lookup_entry, update_entry;
  conn_t       delivered_conn;
  logic [11:0] delivered_bytes;
  logic [PORTS-1:0] context_valid, context_ready, data_valid, data_ready;
  frame_context_t context_out [PORTS];
  word_t       data_word [PORTS];

  frame_router dut (
    .clk,
    .rst,
    .link_epoch,
    .frame_valid,
    .frame_ready,
    .frame_tag,
    .frame_epoch,
    .frame_offset,
    .frame_length,
    .frame_last,
    .payload_valid,
    .payload_ready,
    .payload_word,
    .reject,
    .lookup_valid,
    .lookup_tag,
    .lookup_entry,
    .update_valid,
    .update_tag,
    .update_entry,
    .delivered_valid,
    .delivered_conn,
    .delivered_bytes,
    .delivered_ready,
    .context_valid,
    .context_out,
    .context_ready,
    .data_valid,
    .data_word,
    .data_ready
  );

  // outstanding command table, read with one cycle of latency
  tag_entry_t table_entry [TAGS];

  always_ff @(posedge clk) begin
    if (lookup_valid)
      lookup_entry <= table_entry[lookup_tag];
    if (update_valid)
      table_entry[update_tag] <= update_entry;
  end

  // expected traffic of each port
  typedef struct {
    frame_context_t context_expected;
    word_t words [$];
  } frame_t;

  frame_t expected [PORTS][$];
  int context_count [PORTS];
  int word_count [PORTS];
  int sent, delivered, rejected, errors;
  int data_stall, context_stall;
  int next_offset [TAGS];

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("error at %0t: %s", $time, message);
  endfunction

  // link side, one frame at a time with random payload gaps
  task automatic send_frame(int tag, bit bad_epoch);
    frame_t frame;
    int length = $urandom_range(1, 96);
    int words = (length + 7) / 8;
    tag_entry_t entry = table_entry[tag];
    frame.context_expected = '{conn: entry.conn[6:0], tag: tag_t'(tag), cid: entry.cid,
                               offset: 32'(next_offset[tag]), length: 12'(length),
                               last: $urandom_range(0, 3) == 0, header_digest: entry.header_digest,
                               data_digest: entry.data_digest};
    for (int w = 0; w < words; w++) begin
      word_t word;
      int bytes = w == words - 1 ? length - 8 * w : 8;
      word.data = {$urandom, $urandom};
      word.keep = 8'((9'd1 << bytes) - 9'd1);
      word.sof = w == 0;
      word.eof = w == words - 1;
      frame.words.push_back(word);
    end

    // inputs change at the falling edge, and a registered ready seen there is taken at the
    // next rising edge
    @(negedge clk);
    frame_tag = tag_t'(tag);
    frame_epoch = bad_epoch ? link_epoch + 8'd1 : link_epoch;
    frame_offset = 24'(next_offset[tag]);
    frame_length = 12'(length);
    frame_last = frame.context_expected.last;
    frame_valid = 1'b1;
    while (!frame_ready)
      @(negedge clk);
    @(negedge clk);
    frame_valid = 1'b0;
    if (bad_epoch) begin
      if (!reject)
        fail($sformatf("frame %0d with a wrong epoch was not rejected", sent));
      rejected++;
      return;
    end
    if (reject) begin
      fail($sformatf("frame %0d was rejected", sent));
      return;
    end
    expected[entry.conn[8:7]].push_back(frame);
    next_offset[tag] += length;

    foreach (frame.words[w]) begin
      while ($urandom_range(0, 99) < 20) begin
        payload_valid = 1'b0;
        @(negedge clk);
      end
      payload_word = frame.words[w];
      payload_valid = 1'b1;
      while (!payload_ready)
        @(negedge clk);
      @(negedge clk);
    end
    payload_valid = 1'b0;
  endtask

  // builder side, random stalls on every port
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      context_ready[p] <= !rst && $urandom_range(0, 99) >= context_stall;
      data_ready[p] <= !rst && $urandom_range(0, 99) >= data_stall;
    end
    delivered_ready <= !rst && $urandom_range(0, 99) >= 30;
  end

  // scoreboard
  always_ff @(posedge clk) begin
    if (!rst) begin
      if ($countones(data_valid) > 1)
        fail("data_valid on more than one port");
      if ($countones(context_valid) > 1)
        fail("context_valid on more than one port");
      for (int p = 0; p < PORTS; p++) begin
        if (context_valid[p] && context_ready[p]) begin
          if (context_count[p] >= expected[p].size())
            fail($sformatf("port %0d took a context that was not sent", p));
          else if (context_out[p] != expected[p][context_count[p]].context_expected)
            fail($sformatf("port %0d context %0d differs", p, context_count[p]));
          context_count[p]++;
        end
        if (data_valid[p] && data_ready[p]) begin
          if (expected[p].size() == 0 || context_count[p] == 0) begin
            fail($sformatf("port %0d took a word ahead of its context", p));
          end else if (data_word[p] != expected[p][0].words[word_count[p]]) begin
            fail($sformatf("port %0d word %0d differs", p, word_count[p]));
          end else if (data_word[p].eof) begin
            expected[p].pop_front();
            context_count[p]--;
            word_count[p] = 0;
            delivered++;
          end else begin
            word_count[p]++;
          end
        end
      end
    end
  end

  task automatic run_phase(string name, int data, int context_stalls);
    int cycles;
    int goal;
    data_stall = data;
    context_stall = context_stalls;
    goal = delivered + FRAMES;
    fork
      for (int n = 0, good = 0; good < FRAMES; n++) begin
        send_frame($urandom_range(0, TAGS - 1), n % 20 == 19);
        sent++;
        good += int'(n % 20 != 19);
      end
    join_none
    cycles = 0;
    while (delivered < goal && cycles < LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    wait fork;
    if (delivered != goal)
      fail($sformatf("%s: %0d of %0d frames delivered", name, delivered - goal + FRAMES, FRAMES));
    $display("%s: %0d frames in %0d cycles", name, FRAMES, cycles);
  endtask

  // a stuck handshake ends the run
  initial begin
    #(10 * 4 * LIMIT);
    $display("frame_router: FAIL, time limit with %0d frames delivered", delivered);
    $fatal(1);
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    errors = 0;
    frame_valid = 1'b0;
    payload_valid = 1'b0;
    for (int t = 0; t < TAGS; t++) begin
      table_entry[t] = '{valid: 1'b1, conn: conn_t'({2'(t % PORTS), 7'(t)}), cid: 16'(100 + t),
                         length: 24'hFFFFFF, offset: '0, header_digest: t[0], data_digest: t[1]};
      next_offset[t] = 0;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    run_phase("no stalls", 0, 0);
    run_phase("data stalls", 60, 0);
    run_phase("context stalls", 10, 70);
    run_phase("heavy stalls", 85, 50);

    if (errors == 0) begin
      $display("frame_router: PASS, %0d rejected", rejected);
    end else begin
      $display("frame_router: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
