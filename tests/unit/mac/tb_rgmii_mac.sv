`timescale 1ns / 1ps

module tb_rgmii_mac;

  parameter bit TXC_CLOCK90 = 1'b0;
  parameter bit FULL = 1'b1;
  parameter int SEED = 1;

  localparam int MAX_FRAMES = 1024;
  localparam int STRIDE = 1536;

  integer seed = SEED;

  initial
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);

  // $random with an inout seed gives the same sequence in every simulator
  function automatic integer random_below(input integer limit);
    return $unsigned($random(seed)) % limit;
  endfunction
  integer errors = 0;

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      if (errors <= 30)
        $display("ERROR %0t ns: %s", $time / 1000, message);
    end
  endtask

  // board clocks
  logic clk_ref = 1'b0;
  logic clk_link = 1'b0;
  logic clk_rx_other = 1'b0;
  logic reset_n = 1'b0;

  always #20.0 clk_ref = !clk_ref;
  always #3.333 clk_link = !clk_link;
  always #4.0004 clk_rx_other = !clk_rx_other;

  // clocks and resets
  logic clk_tx;
  logic clk_tx90;
  logic clk_core;
  logic clk_sdram;
  logic clk_sdram_fwd;
  logic rst_core;
  logic rst_tx;
  logic rst_sdram;
  logic [3:0] rst_rx;
  logic rst_link_l;
  logic rst_link_r;
  logic tx_pll_locked;
  logic sdram_pll_locked;
  logic [3:0] rx_clock_lost;
  logic link_l_clock_lost;
  logic link_r_clock_lost;
  logic soft_reset_core = 1'b0;
  logic soft_reset_tx = 1'b0;
  logic [3:0] soft_reset_rx = '0;

  logic rgmii_rxc;
  logic [3:0] rgmii_rxd;
  logic rgmii_rx_ctl;
  logic rgmii_txc;
  logic [3:0] rgmii_txd;
  logic rgmii_tx_ctl;

  clk_rst clocks (
    .clk_ref(clk_ref),
    .reset_n(reset_n),
    .clk_rx({clk_rx_other, clk_rx_other, clk_rx_other, rgmii_rxc}),
    .clk_link_l(clk_link),
    .clk_link_r(clk_link),
    .clk_tx(clk_tx),
    .clk_tx90(clk_tx90),
    .clk_core(clk_core),
    .clk_sdram(clk_sdram),
    .clk_sdram_fwd(clk_sdram_fwd),
    .soft_reset_core(soft_reset_core),
    .soft_reset_tx(soft_reset_tx),
    .soft_reset_sdram(1'b0),
    .soft_reset_rx(soft_reset_rx),
    .soft_reset_link_l(1'b0),
    .soft_reset_link_r(1'b0),
    .rst_core(rst_core),
    .rst_tx(rst_tx),
    .rst_sdram(rst_sdram),
    .rst_rx(rst_rx),
    .rst_link_l(rst_link_l),
    .rst_link_r(rst_link_r),
    .tx_pll_locked(tx_pll_locked),
    .sdram_pll_locked(sdram_pll_locked),
    .rx_clock_lost(rx_clock_lost),
    .link_l_clock_lost(link_l_clock_lost),
    .link_r_clock_lost(link_r_clock_lost)
  );

  // MAC
  logic [63:0] rx_data;
  logic [7:0] rx_keep;
  logic rx_sof;
  logic rx_eof;
  logic rx_error;
  logic rx_valid;
  logic rx_ready = 1'b0;
  logic [63:0] tx_data = '0;
  logic [7:0] tx_keep = '0;
  logic tx_sof = 1'b0;
  logic tx_eof = 1'b0;
  logic tx_valid = 1'b0;
  logic tx_ready;
  logic link_up;
  logic [1:0] link_speed;
  logic link_full_duplex;
  logic [31:0] rx_frames;
  logic [31:0] rx_fcs_errors;
  logic [31:0] rx_errors;
  logic [31:0] rx_overflows;
  logic [31:0] tx_frames;
  logic [31:0] tx_drops;

  rgmii_mac #(.TXC_CLOCK90(TXC_CLOCK90)) dut (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .clk_tx(clk_tx),
    .clk_tx90(clk_tx90),
    .rst_tx(rst_tx),
    .rst_rx(rst_rx[0]),
    .rgmii_rxc(rgmii_rxc),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_txc(rgmii_txc),
    .rgmii_txd(rgmii_txd),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rx_data(rx_data),
    .rx_keep(rx_keep),
    .rx_sof(rx_sof),
    .rx_eof(rx_eof),
    .rx_error(rx_error),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .tx_data(tx_data),
    .tx_keep(tx_keep),
    .tx_sof(tx_sof),
    .tx_eof(tx_eof),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .link_up(link_up),
    .link_speed(link_speed),
    .link_full_duplex(link_full_duplex),
    .rx_frames(rx_frames),
    .rx_fcs_errors(rx_fcs_errors),
    .rx_errors(rx_errors),
    .rx_overflows(rx_overflows),
    .tx_frames(tx_frames),
    .tx_drops(tx_drops)
  );

  rgmii_phy_model #(.TX_SAMPLE_DELAY(TXC_CLOCK90 ? 0.0 : 2.0)) phy (
    .rx_reset(rst_rx[0]),
    .txc(rgmii_txc),
    .txd(rgmii_txd),
    .tx_ctl(rgmii_tx_ctl),
    .rxc(rgmii_rxc),
    .rxd(rgmii_rxd),
    .rx_ctl(rgmii_rx_ctl)
  );

  // frames, byte 0..3 carry the index
  logic [7:0] frame_bytes [MAX_FRAMES * STRIDE];
  integer frame_length [MAX_FRAMES];
  logic must_arrive [MAX_FRAMES];
  logic corrupted [MAX_FRAMES];
  integer frames_made = 0;
  logic disturbed = 1'b0;

  task automatic make_frame(output integer index);
    integer length;
    integer kind;
    begin
      index = frames_made;
      kind = random_below(10);
      if (kind < 2)
        length = 14 + random_below(46);
      else if (kind < 5)
        length = 60 + random_below(141);
      else if (kind < 6)
        length = 1518;
      else
        length = 60 + random_below(1459);
      frame_length[index] = length;
      for (int i = 0; i < length; i++)
        frame_bytes[index * STRIDE + i] = random_below(256);
      for (int i = 0; i < 4; i++)
        frame_bytes[index * STRIDE + i] = index >> (8 * i);
      must_arrive[index] = !disturbed;
      corrupted[index] = 1'b0;
      frames_made = frames_made + 1;
    end
  endtask

  function automatic logic [7:0] expected_byte(input integer index, input integer position);
    return position < frame_length[index] ? frame_bytes[index * STRIDE + position] : 8'h00;
  endfunction

  function automatic integer padded_length(input integer index);
    return frame_length[index] < 60 ? 60 : frame_length[index];
  endfunction

  // a disturbance may lose every frame not yet through, and those made
  // until it is over
  integer rx_last = -1;
  integer tx_last = -1;
  logic tx_bad_allowed = 1'b0;

  task automatic disturb_begin;
    begin
      disturbed = 1'b1;
      for (int i = rx_last + 1; i < frames_made; i++)
        must_arrive[i] = 1'b0;
    end
  endtask

  task automatic disturb_end;
    begin
      disturbed = 1'b0;
      tx_bad_allowed = 1'b0;
    end
  endtask

  // core-side transmitter. With first_cycle_send, a new frame is offered
  // as soon as the port refuses transfers for a core or tx reset and held
  // through it, so that its first word is on the bus in the first cycle
  // after the reset ends; that frame must arrive.
  integer send_count = 0;
  integer tx_stall = 20;
  logic first_cycle_send = 1'b0;
  logic first_offer_done = 1'b0;
  integer first_cycle_frames = 0;
  logic sending = 1'b0;
  logic counted = 1'b0;
  integer current = 0;
  integer word = 0;
  integer words = 0;

  task automatic present;
    logic [63:0] data;
    logic [7:0] keep;
    begin
      data = '0;
      keep = '0;
      for (int b = 0; b < 8; b++)
        if (word * 8 + b < frame_length[current]) begin
          data[8 * b +: 8] = frame_bytes[current * STRIDE + word * 8 + b];
          keep[b] = 1'b1;
        end
      tx_data <= data;
      tx_keep <= keep;
      tx_sof <= word == 0;
      tx_eof <= word == words - 1;
      tx_valid <= 1'b1;
    end
  endtask

  always @(negedge rst_core or negedge rst_tx)
    if (first_offer_done && first_cycle_send) begin
      @(posedge clk_core);
      if (!tx_valid || !tx_sof)
        fail("no frame offered in the first core cycle after the reset");
    end

  task automatic start_frame(input logic regular);
    begin
      make_frame(current);
      words = (frame_length[current] + 7) / 8;
      word = 0;
      sending = 1'b1;
      counted = regular;
    end
  endtask

  always @(posedge clk_core) begin
    if (tx_valid && tx_ready) begin
      word = word + 1;
      if (word == words) begin
        sending = 1'b0;
        if (counted)
          send_count = send_count - 1;
      end
    end
    if (dut.tx_fifo_busy && first_cycle_send && !first_offer_done) begin
      if (sending && counted)
        send_count = send_count - 1;
      start_frame(1'b0);
      must_arrive[current] = 1'b1;
      first_offer_done = 1'b1;
      first_cycle_frames = first_cycle_frames + 1;
      present;
    end else if (!(tx_valid && !tx_ready)) begin
      if (!sending && send_count > 0)
        start_frame(1'b1);
      if (sending && random_below(100) >= tx_stall)
        present;
      else
        tx_valid <= 1'b0;
    end
  end

  // core-side receiver
  integer rx_stall = 20;
  logic rx_hold = 1'b0;
  logic [7:0] rx_frame [2048];
  integer rx_count = 0;
  integer rx_good = 0;
  integer rx_error_frames = 0;
  integer rx_in_frame = 0;

  always @(posedge clk_core) begin
    if (rst_core)
      rx_in_frame = 0;
    if (rx_valid && rx_ready) begin
      if (rx_sof) begin
        if (rx_in_frame)
          fail("sof inside a frame");
        rx_in_frame = 1;
        rx_count = 0;
      end else if (!rx_in_frame && !rx_error)
        fail("word outside a frame");
      for (int b = 0; b < 8; b++)
        if (rx_keep[b]) begin
          if (rx_count < 2048)
            rx_frame[rx_count] = rx_data[8 * b +: 8];
          rx_count = rx_count + 1;
        end
      if (!rx_eof && rx_keep != 8'hff)
        fail("partial keep before eof");
      if (rx_eof) begin
        rx_in_frame = 0;
        if (rx_error)
          rx_error_frames = rx_error_frames + 1;
        else
          check_rx_frame;
      end
    end
    rx_ready <= !rx_hold && random_below(100) >= rx_stall;
  end

  task automatic check_rx_frame;
    integer index;
    begin
      index = {rx_frame[3], rx_frame[2], rx_frame[1], rx_frame[0]};
      if (rx_count < 4 || index < 0 || index >= frames_made)
        fail($sformatf("received frame of %0d bytes with unknown index %0d", rx_count, index));
      else begin
        if (index <= rx_last)
          fail($sformatf("frame %0d received out of order after %0d", index, rx_last));
        for (int i = rx_last + 1; i < index; i++)
          if (must_arrive[i])
            fail($sformatf("frame %0d lost on receive", i));
        if (corrupted[index])
          fail($sformatf("frame %0d with a bad FCS delivered", index));
        if (rx_count != padded_length(index))
          fail($sformatf("frame %0d length %0d, expected %0d", index, rx_count, padded_length(index)));
        else
          for (int i = 0; i < rx_count; i++)
            if (rx_frame[i] != expected_byte(index, i)) begin
              fail($sformatf("frame %0d byte %0d is %h, expected %h", index, i,
                             rx_frame[i], expected_byte(index, i)));
              break;
            end
        rx_last = index;
        rx_good = rx_good + 1;
      end
    end
  endtask

  // PHY side checks of the transmitted frames
  always @(phy.tx_frame_done) begin
    integer index;
    integer length;
    length = phy.tx_frame_length - 4;
    if (!phy.tx_frame_good) begin
      if (!tx_bad_allowed)
        fail($sformatf("bad frame on TXD after frame %0d", tx_last));
    end else begin
      index = {phy.tx_frame[3], phy.tx_frame[2], phy.tx_frame[1], phy.tx_frame[0]};
      if (index < 0 || index >= frames_made || index <= tx_last)
        fail($sformatf("frame %0d on TXD out of order after %0d", index, tx_last));
      else begin
        for (int i = tx_last + 1; i < index; i++)
          if (must_arrive[i])
            fail($sformatf("frame %0d lost on transmit", i));
        if (length != padded_length(index))
          fail($sformatf("frame %0d on TXD has %0d bytes, expected %0d", index, length,
                         padded_length(index)));
        else
          for (int i = 0; i < length; i++)
            if (phy.tx_frame[i] != expected_byte(index, i)) begin
              fail($sformatf("frame %0d TXD byte %0d is %h, expected %h", index, i,
                             phy.tx_frame[i], expected_byte(index, i)));
              break;
            end
        tx_last = index;
      end
    end
  end

  always @(phy.first_after_reset_sent)
    must_arrive[phy.first_after_reset_index] = 1'b1;

  always @(phy.rx_corrupt_done) begin
    corrupted[phy.corrupted_index] = 1'b1;
    must_arrive[phy.corrupted_index] = 1'b0;
  end

  // no transfer while the logic behind a port is in reset
  integer tx_reset_cycles = 0;
  integer rx_reset_cycles = 0;

  always @(posedge clk_core) begin
    tx_reset_cycles = rst_tx ? tx_reset_cycles + 1 : 0;
    rx_reset_cycles = rst_rx[0] ? rx_reset_cycles + 1 : 0;
    if (!rst_core) begin
      if (tx_ready && tx_reset_cycles > 4)
        fail("tx_ready while the tx domain is in reset");
      if (rx_valid && rx_ready && rx_sof && rx_reset_cycles > 8)
        fail("frame started while the rx domain is in reset");
    end
  end

  always @(posedge clk_core)
    if (rst_core && (tx_ready || rx_valid))
      fail("core port active in reset");

  // helpers
  task automatic wait_core(input integer cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_through(input integer timeout_us);
    integer waited;
    begin
      waited = 0;
      while ((send_count > 0 || sending || rx_last < frames_made - 1 && must_arrive[frames_made - 1])
             && waited < timeout_us * 90) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      wait_core(2000);
      if (send_count > 0 || sending || rx_last < frames_made - 1 && must_arrive[frames_made - 1])
        fail($sformatf("traffic stuck: %0d to send, last received %0d of %0d",
                       send_count, rx_last, frames_made));
    end
  endtask

  task automatic soft_reset(input integer which);
    begin
      @(posedge clk_core);
      case (which)
        0: soft_reset_core <= 1'b1;
        1: soft_reset_tx <= 1'b1;
        default: soft_reset_rx[0] <= 1'b1;
      endcase
      @(posedge clk_core);
      soft_reset_core <= 1'b0;
      soft_reset_tx <= 1'b0;
      soft_reset_rx <= '0;
    end
  endtask

  integer rx_good_at_reset = 0;
  integer phy_tx_at_reset = 0;
  integer phy_rx_at_reset = 0;
  integer rx_good_since_reset;

  assign rx_good_since_reset = rx_good - rx_good_at_reset;

  task automatic check_accounting(input string phase);
    integer delivered;
    begin
      delivered = rx_frames + rx_fcs_errors + rx_errors + rx_overflows;
      if (delivered > phy.rx_frames - phy_rx_at_reset
          || delivered + (phy_rx_at_reset > 0 ? 1 : 0) < phy.rx_frames - phy_rx_at_reset)
        fail($sformatf("%s: PHY sent %0d frames, MAC counted %0d good %0d fcs %0d error %0d overflow",
                       phase, phy.rx_frames - phy_rx_at_reset, rx_frames, rx_fcs_errors, rx_errors, rx_overflows));
      if (rx_frames != rx_good_since_reset)
        fail($sformatf("%s: rx_frames %0d, testbench received %0d", phase, rx_frames,
                       rx_good_since_reset));
      if (tx_frames != phy.tx_frames - phy.tx_bad_frames - phy_tx_at_reset)
        fail($sformatf("%s: tx_frames %0d, PHY saw %0d good", phase, tx_frames,
                       phy.tx_frames - phy.tx_bad_frames - phy_tx_at_reset));
    end
  endtask

  always @(negedge rst_core) begin
    rx_good_at_reset = rx_good;
    phy_tx_at_reset = phy.tx_frames - phy.tx_bad_frames;
    phy_rx_at_reset = phy.rx_frames;
  end

  // scenario
  integer start_fcs;
  integer start_overflows;
  integer start_errors;
  integer corrupted_before;
  real t_lost;

  initial begin
    #100;
    reset_n = 1'b1;
    wait (!rst_core && !rst_tx && !rst_rx[0]);
    wait_core(100);
    if (!link_up || link_speed != 2'b10 || !link_full_duplex)
      fail("in-band link status not seen");
    wait_core(90 * 8);
    if (rx_clock_lost != 4'b0000 || link_l_clock_lost || link_r_clock_lost)
      fail($sformatf("clock reported lost: rx %b link %b%b", rx_clock_lost, link_l_clock_lost,
                     link_r_clock_lost));
    if (!tx_pll_locked || !sdram_pll_locked || rst_sdram || rst_link_l || rst_link_r || rst_rx != 4'b0000)
      fail("a domain is still in reset after start-up");

    $display("%0t ns: loopback", $time / 1000);
    send_count = FULL ? 120 : 40;
    wait_through(4000);
    check_accounting("loopback");

    if (FULL) begin
      $display("%0t ns: bad FCS", $time / 1000);
      start_fcs = rx_fcs_errors;
      corrupted_before = phy.rx_corrupted;
      phy.corrupt_every = 5;
      send_count = 30;
      wait_through(2000);
      phy.corrupt_every = 0;
      wait_core(2000);
      if (rx_fcs_errors - start_fcs != phy.rx_corrupted - corrupted_before
          || phy.rx_corrupted == corrupted_before)
        fail($sformatf("FCS errors counted %0d, corrupted %0d", rx_fcs_errors - start_fcs,
                       phy.rx_corrupted - corrupted_before));
      check_accounting("bad FCS");

      $display("%0t ns: overflow", $time / 1000);
      start_overflows = rx_overflows;
      disturb_begin;
      rx_hold = 1'b1;
      send_count = 16;
      wait_core(90 * 60);
      rx_hold = 1'b0;
      wait_core(90 * 20);
      disturb_end;
      send_count = 10;
      wait_through(2000);
      if (rx_overflows == start_overflows)
        fail("no overflow counted");
      check_accounting("overflow");

      $display("%0t ns: RXC lost in a frame, with a frame half delivered", $time / 1000);
      start_errors = rx_error_frames;
      disturb_begin;
      tx_stall = 0;
      rx_hold = 1'b1;
      send_count = 12;
      wait_core(90 * 25);
      rx_hold = 1'b0;
      wait (rx_valid && rx_ready && rx_sof);
      wait_core(3);
      rx_hold = 1'b1;
      phy.stop_after_bytes = 300;
      phy.stop_request = 1'b1;
      wait (phy.stopped);
      t_lost = $realtime;
      wait (rx_clock_lost[0] && rst_rx[0]);
      $display("%0t ns: RXC loss seen after %0.2f us", $time / 1000, ($realtime - t_lost) / 1000.0);
      t_lost = $realtime;
      wait_core(200);
      rx_hold = 1'b0;
      #20000;
      if (!rst_rx[0] || !rx_clock_lost[0])
        fail("rx reset not held while RXC is missing");
      phy.stop_request = 1'b0;
      wait (!rst_rx[0]);
      $display("%0t ns: RXC back, rx reset released after %0.1f us", $time / 1000,
               ($realtime - t_lost) / 1000.0);
      tx_stall = 20;
      wait_core(90 * 20);
      disturb_end;
      send_count = 20;
      wait_through(2000);
      if (rx_error_frames == start_errors)
        fail("half-delivered frame not closed with an error");

      $display("%0t ns: rx domain reset in traffic", $time / 1000);
      send_count = 40;
      wait_core(90 * 40);
      disturb_begin;
      phy.start_after_reset = 1'b1;
      soft_reset(2);
      wait (rst_rx[0]);
      wait (!rst_rx[0]);
      wait (phy.first_after_reset_index >= 0);
      phy.start_after_reset = 1'b0;
      wait_core(90 * 20);
      disturb_end;
      wait_through(2000);
      send_count = 10;
      wait_through(1000);

      $display("%0t ns: tx domain reset in traffic", $time / 1000);
      send_count = 40;
      wait_core(90 * 40);
      disturb_begin;
      tx_bad_allowed = 1'b1;
      first_offer_done = 1'b0;
      first_cycle_send = 1'b1;
      soft_reset(1);
      wait (rst_tx);
      wait (!rst_tx);
      first_cycle_send = 1'b0;
      wait_core(90 * 20);
      disturb_end;
      wait_through(2000);
      send_count = 10;
      wait_through(1000);

      $display("%0t ns: core domain reset in traffic, sending in the first cycle after", $time / 1000);
      send_count = 40;
      wait_core(90 * 40);
      disturb_begin;
      tx_bad_allowed = 1'b1;
      first_offer_done = 1'b0;
      first_cycle_send = 1'b1;
      fork
        soft_reset(0);
        begin
          fork
            wait (rst_tx && rst_sdram && rst_rx == 4'hf && rst_link_l && rst_link_r);
            wait_core(200);
          join_any
          disable fork;
          if (!(rst_tx && rst_sdram && rst_rx == 4'hf && rst_link_l && rst_link_r))
            fail("core reset left another domain running");
        end
      join
      wait (rst_core);
      wait (!rst_core);
      first_cycle_send = 1'b0;
      wait_core(90 * 30);
      disturb_end;
      send_count = 40;
      wait_through(3000);
      if (first_cycle_frames != 2)
        fail("no frame offered in the first cycle after the tx and core resets");
      check_accounting("after core reset");
    end

    $display("%0t ns: %0d frames made, %0d received, %0d error frames, %0d PHY TX, %0d PHY RX",
             $time / 1000, frames_made, rx_good, rx_error_frames, phy.tx_frames, phy.rx_frames);
    $display("counters: rx %0d fcs %0d error %0d overflow %0d tx %0d drops %0d",
             rx_frames, rx_fcs_errors, rx_errors, rx_overflows, tx_frames, tx_drops);
    if (phy.tx_gap_errors != 0)
      fail($sformatf("%0d gaps shorter than 12 bytes on TXD", phy.tx_gap_errors));
    if (errors == 0)
      $display("PASS tb_rgmii_mac");
    else
      $fatal(1, "FAIL tb_rgmii_mac: %0d errors", errors);
    $finish;
  end

  initial begin
    #6000000;
    $fatal(1, "FAIL tb_rgmii_mac: time-out");
  end

endmodule
