`timescale 1ns / 1ps

module tb_cdc_fifo;

  parameter real WR_PERIOD = 8.0;
  parameter real RD_PERIOD = 11.1;
  parameter bit COMMIT = 1'b0;
  parameter bit REGISTERED_FULL = 1'b0;
  parameter int DEPTH = 16;
  parameter int SEED = 1;
  parameter real RUN_NS = 200000.0;

  localparam int EPOCHS = 256;
  localparam int WORDS = 8192;

  integer seed = SEED;

  // $random with an inout seed gives the same sequence in every simulator
  function automatic integer random_below(input integer limit);
    return $unsigned($random(seed)) % limit;
  endfunction
  integer errors = 0;
  integer received = 0;

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // clocks, each can be stopped
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_clock_on = 1'b1;
  logic rd_clock_on = 1'b1;

  always begin
    #(WR_PERIOD / 2.0);
    if (wr_clock_on)
      wr_clk = !wr_clk;
  end

  always begin
    #(RD_PERIOD / 2.0);
    if (rd_clock_on)
      rd_clk = !rd_clk;
  end

  // resets, asserted at any time and released on the side's own clock
  logic wr_reset_request = 1'b0;
  logic rd_reset_request = 1'b0;
  logic wr_rst;
  logic rd_rst;

  reset_sync wr_reset_sync (.clk(wr_clk), .rst_in(wr_reset_request), .rst_out(wr_rst));
  reset_sync rd_reset_sync (.clk(rd_clk), .rst_in(rd_reset_request), .rst_out(rd_rst));

  logic [31:0] wr_data;
  logic wr_valid;
  logic wr_ready;
  logic wr_commit;
  logic wr_rewind;
  logic wr_busy;
  logic [31:0] rd_data;
  logic rd_valid;
  logic rd_ready;
  logic rd_busy;

  cdc_fifo #(.WIDTH(32), .DEPTH(DEPTH), .COMMIT(COMMIT), .REGISTERED_FULL(REGISTERED_FULL)) dut (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_data(wr_data), .wr_valid(wr_valid),
    .wr_ready(wr_ready), .wr_commit(wr_commit), .wr_rewind(wr_rewind), .wr_busy(wr_busy),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_data(rd_data), .rd_valid(rd_valid),
    .rd_ready(rd_ready), .rd_busy(rd_busy)
  );

  // reference: the words that must come out of each epoch, in order
  logic [23:0] expected [EPOCHS * WORDS];
  integer expected_count [EPOCHS];
  integer wr_epoch = 0;
  integer sequence_number = 0;
  integer frame_start = 0;
  integer frame_left = 0;
  logic writing = 1'b1;

  initial
    for (int i = 0; i < EPOCHS; i++)
      expected_count[i] = 0;

  // writer
  always @(posedge wr_busy)
    if (wr_epoch < EPOCHS - 1) begin
      wr_epoch = wr_epoch + 1;
      sequence_number = 0;
      frame_left = 0;
    end else
      fail("too many epochs for the reference");

  assign wr_data = {wr_epoch[7:0], sequence_number[23:0]};

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      if (!COMMIT) begin
        expected[wr_epoch * WORDS + expected_count[wr_epoch]] = sequence_number[23:0];
        expected_count[wr_epoch] = expected_count[wr_epoch] + 1;
      end
      sequence_number = sequence_number + 1;
      if (COMMIT)
        frame_left = frame_left - 1;
    end
    if (COMMIT && wr_commit && !wr_rewind && !wr_busy) begin
      for (int s = frame_start; s < sequence_number; s++) begin
        expected[wr_epoch * WORDS + expected_count[wr_epoch]] = s[23:0];
        expected_count[wr_epoch] = expected_count[wr_epoch] + 1;
      end
      frame_start = sequence_number;
    end
    if (COMMIT && wr_rewind && !wr_busy)
      frame_start = sequence_number;
    if (wr_busy)
      frame_start = sequence_number;
    if (expected_count[wr_epoch] >= WORDS - 16)
      fail("too many words in one epoch for the reference");

    #0.1;
    if (COMMIT && frame_left == 0 && !wr_busy)
      frame_left = 1 + random_below(8);
    wr_valid = writing && !wr_busy && random_below(10) < 7 && (!COMMIT || frame_left > 0);
    wr_commit = 1'b0;
    wr_rewind = 1'b0;
    if (COMMIT && frame_left == 1 && wr_valid)
      wr_commit = 1'b1;
    if (COMMIT && frame_left > 0 && !wr_valid && random_below(100) < 3) begin
      wr_rewind = 1'b1;
      frame_left = 0;
    end
  end

  initial begin
    wr_valid = 1'b0;
    wr_commit = 1'b0;
    wr_rewind = 1'b0;
  end

  // reader
  integer rd_epoch = -1;
  integer rd_index = 0;
  integer rd_min_epoch = 0;

  always @(negedge rd_busy)
    rd_min_epoch = wr_epoch;

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      if (rd_data[31:24] < rd_min_epoch[7:0])
        fail($sformatf("word of epoch %0d after the read side was emptied in epoch %0d",
                       rd_data[31:24], rd_min_epoch));
      if (rd_data[31:24] != rd_epoch[7:0]) begin
        if (rd_epoch >= 0 && rd_data[31:24] < rd_epoch[7:0])
          fail("epoch went backwards");
        rd_epoch = rd_data[31:24];
        rd_index = 0;
      end
      if (rd_index >= expected_count[rd_epoch])
        fail($sformatf("word %h not written or not committed", rd_data));
      else if (expected[rd_epoch * WORDS + rd_index] != rd_data[23:0])
        fail($sformatf("epoch %0d word %0d is %h, expected %h", rd_epoch, rd_index,
                       rd_data[23:0], expected[rd_epoch * WORDS + rd_index]));
      rd_index = rd_index + 1;
      received = received + 1;
    end
    #0.1;
    rd_ready = random_below(10) < 6;
  end

  initial rd_ready = 1'b0;

  // ports must refuse transfers while their side is in reset
  always @(posedge wr_clk)
    if (wr_rst && wr_ready)
      fail("write side ready in reset");

  always @(posedge rd_clk)
    if (rd_rst && rd_valid)
      fail("read side valid in reset");

  // disturbances
  task automatic pulse_reset(input bit write_side, input real width);
    begin
      if (write_side)
        wr_reset_request = 1'b1;
      else
        rd_reset_request = 1'b1;
      #(width);
      if (write_side)
        wr_reset_request = 1'b0;
      else
        rd_reset_request = 1'b0;
    end
  endtask

  integer resets = 0;
  real stop_start;
  logic stopped_busy_ok;

  initial begin
    #1;
    wr_reset_request = 1'b1;
    rd_reset_request = 1'b1;
    #(20 * (WR_PERIOD + RD_PERIOD));
    wr_reset_request = 1'b0;
    rd_reset_request = 1'b0;

    while ($realtime < RUN_NS * 0.8) begin
      #(500.0 + (random_below(4000)));
      case (random_below(6))
        0, 1: pulse_reset(1'b1, 0.3 + (random_below(40)));
        2, 3: pulse_reset(1'b0, 0.3 + (random_below(40)));
        4: begin
          // read side reset while the write clock is stopped
          wr_clock_on = 1'b0;
          #1000;
          pulse_reset(1'b0, 5.0);
          #(20 * RD_PERIOD);
          if (!rd_busy)
            fail("read side left reset while the write clock was stopped");
          #1000;
          wr_clock_on = 1'b1;
        end
        default: begin
          // write side reset while the read clock is stopped
          rd_clock_on = 1'b0;
          #1000;
          pulse_reset(1'b1, 5.0);
          #(20 * WR_PERIOD);
          if (!wr_busy)
            fail("write side left reset while the read clock was stopped");
          #1000;
          rd_clock_on = 1'b1;
        end
      endcase
      resets = resets + 1;
    end

    // quiet traffic, then drain and check that the last epoch arrived whole
    #5000;
    @(posedge wr_clk);
    writing = 1'b0;
    #((4 * DEPTH + 200) * (WR_PERIOD + RD_PERIOD));
    if (expected_count[wr_epoch] < 100)
      fail($sformatf("only %0d words in the last epoch", expected_count[wr_epoch]));
    if (rd_epoch != wr_epoch)
      fail($sformatf("last epoch %0d not read, reader at %0d", wr_epoch, rd_epoch));
    else if (rd_index != expected_count[wr_epoch])
      fail($sformatf("last epoch: %0d of %0d words read", rd_index, expected_count[wr_epoch]));
    if (received < 1000)
      fail($sformatf("only %0d words moved", received));

    $display("cdc_fifo depth %0d commit %0d wr %0.2f ns rd %0.2f ns: %0d words, %0d resets, %0d epochs",
             DEPTH, COMMIT, WR_PERIOD, RD_PERIOD, received, resets, wr_epoch);
    if (errors == 0)
      $display("PASS tb_cdc_fifo");
    else
      $fatal(1, "FAIL tb_cdc_fifo: %0d errors", errors);
    $finish;
  end

  initial begin
    #(RUN_NS * 2.0);
    $fatal(1, "FAIL tb_cdc_fifo: time-out");
  end

endmodule
