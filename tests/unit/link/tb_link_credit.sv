`timescale 1ns / 1ps

module tb_link_credit;
  import nvmetcp_pkg::*;
  import link_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic flush_done, resend_pending, delivered_room, abort_ready, done_room;
  logic [LOSS_CAUSES-1:0] loss;
  logic ready_valid = 1'b0;
  conn_t ready_conn = '0;
  logic [11:0] ready_length = '0;
  logic abort_valid = 1'b0;
  conn_t abort_conn = '0;
  logic abort_done_valid = 1'b0;
  conn_t abort_done_conn = '0;
  logic [PORTS-1:0] grant_valid, cancel_valid, window_ready, release_ready;
  grant_request_t grant [PORTS];
  grant_request_t cancel [PORTS];
  logic [PORTS-1:0] answer_valid = '0;
  grant_answer_t answer [PORTS];
  window_event_t window [PORTS];
  txb_release_t release_blocks [PORTS];
  logic request_valid;
  return_request_t request;

  for (genvar p = 0; p < PORTS; p++) begin : g_tie
    assign window[p] = '0;
    assign release_blocks[p] = '0;
  end

  link_credit dut (
    .clk(clk),
    .rst(rst),
    .link_up(1'b1),
    .flush(1'b0),
    .flush_done(flush_done),
    .resend_pending(resend_pending),
    .loss(loss),
    .ready_valid(ready_valid),
    .ready_conn(ready_conn),
    .ready_length(ready_length),
    .delivered_valid(1'b0),
    .delivered_conn('0),
    .delivered_length('0),
    .delivered_room(delivered_room),
    .abort_valid(abort_valid),
    .abort_conn(abort_conn),
    .abort_ready(abort_ready),
    .abort_done_valid(abort_done_valid),
    .abort_done_conn(abort_done_conn),
    .done_room(done_room),
    .grant_valid(grant_valid),
    .grant(grant),
    .grant_ready('1),
    .answer_valid(answer_valid),
    .answer(answer),
    .cancel_valid(cancel_valid),
    .cancel(cancel),
    .cancel_ready('1),
    .window_valid('0),
    .window(window),
    .window_ready(window_ready),
    .release_valid('0),
    .release_blocks(release_blocks),
    .release_ready(release_ready),
    .request_valid(request_valid),
    .request(request),
    .request_ready(1'b1)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL %0t: %s", $time, message);
    errors++;
  endtask

  // conn_state grants every frame it is asked for
  int grants [1 << CONN_BITS];
  int credits [1 << CONN_BITS];
  int aborts [1 << CONN_BITS];

  initial
    for (int i = 0; i < (1 << CONN_BITS); i++) begin
      grants[i] = 0;
      credits[i] = 0;
      aborts[i] = 0;
    end

  always @(posedge clk) begin
    answer_valid <= '0;
    for (int p = 0; p < PORTS; p++)
      if (grant_valid[p]) begin
        grants[{2'(p), grant[p].conn}]++;
        answer_valid[p] <= 1'b1;
        answer[p] <= '{conn: grant[p].conn, granted: 1'b1};
      end
    if (request_valid) begin
      if (request.abort_message)
        aborts[request.conn]++;
      else
        credits[request.conn]++;
    end
    if (!rst && loss != '0)
      fail($sformatf("loss %b", loss));
  end

  // cycles in which a read of the count RAMs needed a bypass to be right
  int seen_bypassed = 0;
  int ready_bypassed = 0;

  always @(posedge clk)
    if (!rst) begin
      if (dut.seen_bypass && dut.seen_pending_data != dut.seen_share)
        seen_bypassed++;
      if (dut.ready_hit && (dut.engine == dut.ENGINE_READ_LATE || dut.engine == dut.ENGINE_READ_LAST)
          && dut.op == dut.OP_ABORT_DONE)
        ready_bypassed++;
    end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    int guard = 0;
    do begin
      @(negedge clk);
      guard++;
    end while ((dut.engine != dut.ENGINE_IDLE || dut.scan_valid || !dut.work_empty || request_valid)
               && guard < 10000);
    if (guard >= 10000)
      fail("engine never idle");
  endtask

  task automatic send_abort(input conn_t conn);
    int sent = aborts[conn];
    int guard = 0;
    @(negedge clk);
    abort_valid = 1'b1;
    abort_conn = conn;
    do @(posedge clk); while (!abort_ready);
    @(negedge clk);
    abort_valid = 1'b0;
    while (aborts[conn] == sent && guard < 1000) begin
      @(negedge clk);
      guard++;
    end
    if (aborts[conn] == sent)
      fail($sformatf("no Abort for connection %0d", conn));
  endtask

  // drives both at the current negedge, so they are taken at the next edge
  task automatic push(input logic ready, input logic done, input conn_t conn, input logic [11:0] length);
    ready_valid = ready;
    ready_conn = conn;
    ready_length = length;
    abort_done_valid = done;
    abort_done_conn = conn;
    @(negedge clk);
    ready_valid = 1'b0;
    abort_done_valid = 1'b0;
  endtask

  initial begin
    conn_t conn;
    int word;
    int granted_before;
    int expected;
    logic dropped;

    cycles(5);
    rst = 1'b0;
    wait_idle();

    // plain Ready, granted with its length
    conn = 9'd130;
    push(1'b1, 1'b0, conn, 12'd100);
    cycles(150);
    wait_idle();
    if (grants[conn] != 1 || credits[conn] != 1)
      fail($sformatf("Ready: %0d grants and %0d Credits for connection %0d", grants[conn], credits[conn],
                     conn));

    // A Ready and its Abort done in one cycle, started at every offset of
    // the scan pointer below the connection's word. Where the scan holds or
    // reaches the word when the Abort done writes it, only the bypass keeps
    // the scan from taking the dropped Ready.
    conn = 9'd37;
    word = int'(conn[8:3]);
    for (int offset = 0; offset < 12; offset++) begin
      send_abort(conn);
      wait_idle();
      granted_before = grants[conn];
      while (int'(dut.scan_word) != ((word - offset) & 63))
        @(negedge clk);
      push(1'b1, 1'b1, conn, 12'd200);
      wait_idle();
      cycles(150);
      if (grants[conn] != granted_before)
        fail($sformatf("scan after Abort done, offset %0d: dropped Ready granted", offset));
    end
    if (seen_bypassed == 0)
      fail("no scan load of a word in its write cycle");
    $display("scan after Abort done: %0d loads bypassed, %0d grants", seen_bypassed, grants[conn]);

    // A Ready in each step of an Abort done, from its first read step on.
    // Up to the last read step it is dropped, from the decide step on it is
    // announced and granted.
    conn = 9'd300;
    for (int offset = 0; offset < 6; offset++) begin
      send_abort(conn);
      wait_idle();
      granted_before = grants[conn];
      push(1'b0, 1'b1, conn, 12'd0);
      while (!(dut.engine == dut.ENGINE_READ && dut.op == dut.OP_ABORT_DONE))
        @(negedge clk);
      cycles(offset);
      dropped = dut.engine inside {dut.ENGINE_READ, dut.ENGINE_READ_LATE, dut.ENGINE_READ_LAST};
      push(1'b1, 1'b0, conn, 12'd300);
      wait_idle();
      cycles(150);
      expected = granted_before + (dropped ? 0 : 1);
      if (grants[conn] != expected)
        fail($sformatf("Ready during Abort done, offset %0d: %0d grants, expected %0d", offset,
                       grants[conn] - granted_before, expected - granted_before));
    end
    if (ready_bypassed == 0)
      fail("no Ready in the read steps of an Abort done");
    $display("Ready during Abort done: %0d Ready items counted on top of the read", ready_bypassed);

    if (errors == 0)
      $display("PASS tb_link_credit");
    else
      $display("FAIL tb_link_credit: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_link_credit: time-out");
    $finish;
  end

endmodule
