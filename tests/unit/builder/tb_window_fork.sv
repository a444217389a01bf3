module tb_window_fork;
  import nvmetcp_pkg::*;

  localparam int EVENTS = 4000;
  localparam int LIMIT = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic          event_valid;
  window_event_t event_in;
  logic          event_ready;
  logic          credit_valid, capsule_valid, wake_valid;
  logic          credit_ready, capsule_ready, wake_ready;
  window_event_t credit_event, capsule_event;
  local_t        wake_conn;

  window_fork dut (
    .clk,
    .rst,
    .event_valid,
    .event_in,
    .event_ready,
    .credit_valid,
    .credit_event,
    .credit_ready,
    .capsule_valid,
    .capsule_event,
    .capsule_ready,
    .wake_valid,
    .wake_conn,
    .wake_ready
  );

  // stall settings, percent of cycles with the handshake low
  int source_gap;
  int credit_stall;
  int capsule_stall;
  int wake_stall;

  window_event_t sent [$];
  int sent_count, credit_count, capsule_count, wake_count, wake_last;
  int opens [$];
  int errors;
  logic after_reset;

  function automatic window_event_t random_event();
    window_event_t e;
    e.conn = local_t'($urandom);
    e.open = $urandom_range(0, 1) == 1;
    return e;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("error at %0t: %s", $time, message);
  endfunction

  // source, holds an event until taken
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      if (event_valid && event_ready) begin
        sent.push_back(event_in);
        if (event_in.open)
          opens.push_back(sent_count);
        sent_count++;
      end
      if ((!event_valid || event_ready) && sent_count + 32'(event_valid && event_ready) < EVENTS) begin
        event_valid <= $urandom_range(0, 99) >= source_gap;
        event_in <= random_event();
      end else if (event_valid && event_ready) begin
        event_valid <= 1'b0;
      end
    end
  end

  // consumers with random stalls
  always_ff @(posedge clk) begin
    credit_ready <= !rst && $urandom_range(0, 99) >= credit_stall;
    capsule_ready <= !rst && $urandom_range(0, 99) >= capsule_stall;
    wake_ready <= !rst && $urandom_range(0, 99) >= wake_stall;
  end

  // checks
  always_ff @(posedge clk) begin
    after_reset <= rst;
    if ((rst || after_reset) && event_ready)
      fail("event_ready high in reset or the cycle after it");

    if (!rst) begin
      if (credit_valid && credit_ready) begin
        if (credit_count >= sent_count)
          fail("credit manager took an event that was never sent");
        else if (credit_event != sent[credit_count])
          fail($sformatf("credit event %0d differs", credit_count));
        credit_count++;
      end

      if (capsule_valid && capsule_ready) begin
        if (capsule_count >= sent_count)
          fail("capsule_queue took an event that was never sent");
        else if (capsule_event != sent[capsule_count])
          fail($sformatf("capsule event %0d differs", capsule_count));
        capsule_count++;
      end

      // a wake may replace one that was not taken, but never goes back or runs ahead
      if (wake_valid && wake_ready) begin
        int k;
        k = wake_last + 1;
        while (k < opens.size() && !(sent[opens[k]].conn == wake_conn && credit_count > opens[k] &&
                                     capsule_count > opens[k]))
          k++;
        if (k >= opens.size())
          fail($sformatf("wake %0d matches no open event that both consumers have taken", wake_count));
        else
          wake_last = k;
        wake_count++;
      end
    end
  end

  task automatic start();
    sent.delete();
    opens.delete();
    sent_count = 0;
    credit_count = 0;
    capsule_count = 0;
    wake_count = 0;
    wake_last = -1;
  endtask

  task automatic run_phase(string name, int gap, int credit, int capsule, int wake);
    int cycles;
    source_gap = gap;
    credit_stall = credit;
    capsule_stall = capsule;
    wake_stall = wake;
    start();
    rst = 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    cycles = 0;
    while (!(sent_count == EVENTS && credit_count == EVENTS && capsule_count == EVENTS &&
             wake_last == opens.size() - 1) && cycles < LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    if (credit_count != EVENTS || capsule_count != EVENTS || wake_last != opens.size() - 1 ||
        (wake == 0 && wake_count != opens.size()))
      fail($sformatf("%s: sent %0d, credit %0d, capsule %0d, wake %0d of %0d", name, sent_count,
                     credit_count, capsule_count, wake_count, opens.size()));
    $display("%s: %0d events in %0d cycles, %0d wakes", name, sent_count, cycles, wake_count);
  endtask

  // reset with events in the queue and at the consumers
  task automatic reset_mid_traffic();
    source_gap = 0;
    credit_stall = 90;
    capsule_stall = 90;
    wake_stall = 90;
    start();
    rst = 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (40) @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    if (credit_valid || capsule_valid || wake_valid)
      fail("a valid survived the reset");
    rst <= 1'b0;
    @(posedge clk);
    if (credit_valid || capsule_valid || wake_valid)
      fail("a valid in the first cycle after reset");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    errors = 0;

    run_phase("no stalls", 0, 0, 0, 0);
    run_phase("credit stalls", 10, 60, 0, 0);
    run_phase("capsule stalls", 10, 0, 60, 0);
    run_phase("wake stalls", 0, 10, 10, 80);
    run_phase("all stalls", 30, 50, 50, 50);
    reset_mid_traffic();
    run_phase("after reset", 20, 40, 40, 40);

    if (errors == 0) begin
      $display("window_fork: PASS");
    end else begin
      $display("window_fork: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
