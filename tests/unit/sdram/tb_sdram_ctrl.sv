`timescale 1ns / 1ps

module tb_sdram_ctrl;
  import nvmetcp_pkg::*;

  parameter int CONNECTIONS_PER_PORT = 32;
  parameter int SEED = 1;
  parameter real RETURN_DELAY = 4.2;
  parameter int SEGMENTS = 120;
  parameter bit RESET_TEST = 1'b1;
  parameter bit CORE_RESET_TEST = 1'b1;
  parameter bit SATURATE = 1'b1;
  parameter int INIT_CYCLES = 300;
  parameter bit IO_CELLS = 1'b1;
  parameter int SATURATE_CYCLES = 6000;
  parameter int MODEL_T_RCD = 3;

  localparam int RING_BITS = CONNECTIONS_PER_PORT > 32 ? 18 : 20;
  localparam int RING = 1 << RING_BITS;
  localparam int REGION = 16384;
  localparam int SETTLE = 300;

  integer seed = SEED;
  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
    if (errors >= 40)
      $fatal(1, "FAIL tb_sdram_ctrl: stopped after %0d errors", errors);
  endtask

  // clocks
  logic clk_core = 1'b0;
  logic clk_sdram = 1'b0;
  logic clk_sdram_fwd = 1'b0;
  longint core_cycle = 0;

  always #(100.0 / 18.0) clk_core = !clk_core;
  always #3.75 clk_sdram = !clk_sdram;
  always @(clk_sdram) clk_sdram_fwd <= #3.0 clk_sdram;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  logic reset_core_in = 1'b1;
  logic reset_sdram_in = 1'b1;
  logic rst_core;
  logic rst_sdram;

  bit core_alone = 0;

  reset_sync #(.STAGES(3)) core_reset (.clk(clk_core), .rst_in(reset_core_in), .rst_out(rst_core));
  reset_sync #(.STAGES(3)) sdram_reset (.clk(clk_sdram), .rst_in(reset_sdram_in || rst_core && !core_alone),
                                        .rst_out(rst_sdram));

  // dut
  logic [3:0] write_valid = '0;
  logic [3:0] write_ready;
  word_t write_word [4];
  conn_t write_conn [4];
  logic [19:0] write_address [4];
  logic [3:0] request_valid = '0;
  logic [3:0] request_ready;
  conn_t request_conn [4];
  logic [19:0] request_address [4];
  logic [12:0] request_length [4];
  logic [7:0] request_id [4];
  logic [3:0] return_valid;
  logic [3:0] return_ready = '0;
  word_t return_word;
  logic return_error;
  logic [7:0] return_id;
  logic sdram_ready;
  logic ring_lost;

  logic [63:0] word_data [4];
  logic [7:0] word_keep [4];
  logic word_sof [4];
  logic word_eof [4];
  conn_t word_conn [4];
  logic [19:0] word_address [4];
  conn_t read_conn [4];
  logic [19:0] read_address [4];
  logic [12:0] read_length [4];
  logic [7:0] read_id [4];
  logic [63:0] return_data;
  logic [7:0] return_keep;
  logic return_sof;
  logic return_eof;

  for (genvar p = 0; p < 4; p++) begin : pack
    assign write_word[p] = {word_data[p], word_keep[p], word_sof[p], word_eof[p]};
    assign write_conn[p] = word_conn[p];
    assign write_address[p] = word_address[p];
    assign request_conn[p] = read_conn[p];
    assign request_address[p] = read_address[p];
    assign request_length[p] = read_length[p];
    assign request_id[p] = read_id[p];
  end

  assign return_data = return_word.data;
  assign return_keep = return_word.keep;
  assign return_sof = return_word.sof;
  assign return_eof = return_word.eof;

  wire sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0] sdram_ba;
  wire [12:0] sdram_a;
  wire [63:0] sdram_dq;
  wire [7:0] sdram_dqm;

  sdram_ctrl #(
    .IO_CELLS(IO_CELLS), .INIT_CYCLES(INIT_CYCLES)
  ) dut (
    .clk_core(clk_core), .rst_core(rst_core), .clk_sdram(clk_sdram), .clk_sdram_fwd(clk_sdram_fwd),
    .rst_sdram(rst_sdram), .rst_sdram_pins(rst_sdram), .small_rings(RING_BITS == 18),
    .write_valid(write_valid), .write_ready(write_ready), .write_word(write_word),
    .write_conn(write_conn), .write_address(write_address),
    .request_valid(request_valid), .request_ready(request_ready), .request_conn(request_conn),
    .request_address(request_address), .request_length(request_length), .request_id(request_id),
    .return_valid(return_valid), .return_ready(return_ready), .return_word(return_word),
    .return_error(return_error), .return_id(return_id),
    .sdram_ready(sdram_ready), .ring_lost(ring_lost),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm)
  );

  sdram_model #(
    .INIT_CYCLES(INIT_CYCLES), .REFRESH_GAP_MAX(1100), .RETURN_DELAY(RETURN_DELAY), .T_RCD(MODEL_T_RCD)
  ) memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // Four connections a port are tested, the highest local index among them.
  // Local 37 shares its low five bits with local 5, so a controller that used
  // the mapping of the 1 MiB rings in variant B would put both in one ring.
  localparam int LOCAL_TOP = CONNECTIONS_PER_PORT - 1;
  localparam int LOCAL_ALIAS = CONNECTIONS_PER_PORT > 32 ? 37 : 17;

  function automatic conn_t slot_conn(input int port, input int slot);
    int locals [4];
    locals = '{0, 5, LOCAL_ALIAS, LOCAL_TOP};
    return conn_t'({2'(port), 7'(locals[slot])});
  endfunction

  // reference: one byte per {port, slot, region, offset}
  logic [7:0] reference [1 << 19];
  bit known [1 << 19];
  bit writing [16];
  bit reading [16];
  longint written_at [16];
  integer last_start [16];
  integer last_length [16];
  longint lost_at = -1;
  bit in_loss = 0;

  function automatic int ref_index(input int port, input int slot, input int address);
    int a;
    a = address % RING;
    return (port << 17) | (slot << 15) | ((a >= RING - REGION ? 1 : 0) << 14) | (a % REGION);
  endfunction

  initial
    for (int i = 0; i < (1 << 19); i++)
      known[i] = 0;

  function automatic int random_range(input int low, input int high);
    return low + ($unsigned($random(seed)) % (high - low + 1));
  endfunction

  // writers
  integer segments_written [4];
  longint bytes_written = 0;
  bit stop_writers = 0;
  bit saturate = 0;

  // a directed write takes this slot and start instead of random ones
  int forced_slot = -1;
  int forced_start = -1;

  task automatic write_segment(input int port);
    int slot;
    int start;
    int length;
    int words;
    logic [7:0] bytes [2048];
    longint began;

    slot = random_range(0, 3);
    while (reading[port * 4 + slot])
      slot = random_range(0, 3);
    if (forced_slot >= 0)
      slot = forced_slot;
    writing[port * 4 + slot] = 1;

    case (saturate ? 0 : random_range(0, 4))
      0, 1: length = 1460;
      2: length = random_range(1, 64);
      default: length = random_range(1, 1460);
    endcase
    if (random_range(0, 3) == 0)
      start = RING - REGION + random_range(0, REGION - 1);
    else
      start = random_range(0, REGION - length);
    if (forced_start >= 0)
      start = forced_start;
    for (int i = 0; i < length; i++)
      bytes[i] = 8'($random(seed));
    words = (length + 7) / 8;

    began = -1;
    for (int w = 0; w < words; w++) begin
      word_conn[port] = slot_conn(port, slot);
      word_address[port] = 20'(start);
      word_sof[port] = w == 0;
      word_eof[port] = w == words - 1;
      word_keep[port] = w == words - 1 ? 8'((9'h1 << (length - 8 * w)) - 1) : 8'hff;
      for (int i = 0; i < 8; i++)
        word_data[port][8*i +: 8] = 8 * w + i < length ? bytes[8 * w + i] : 8'h00;
      write_valid[port] = 1'b1;
      @(posedge clk_core);
      while (!write_ready[port])
        @(posedge clk_core);
      if (began < 0)
        began = core_cycle;
      write_valid[port] = 1'b0;
      if (!saturate && random_range(0, 15) == 0)
        repeat (random_range(1, 4)) @(posedge clk_core);
    end

    // a segment that met a ring loss is not in the ring
    if (lost_at < began && !in_loss) begin
      for (int i = 0; i < length; i++) begin
        reference[ref_index(port, slot, start + i)] = bytes[i];
        known[ref_index(port, slot, start + i)] = 1;
      end
      last_start[port * 4 + slot] = start;
      last_length[port * 4 + slot] = length;
    end
    written_at[port * 4 + slot] = core_cycle;
    writing[port * 4 + slot] = 0;

    // about 150 MB/s a port unless saturated, which leaves the reads room
    if (!saturate)
      while (core_cycle - began < length * 3 / 5)
        @(posedge clk_core);
    segments_written[port] = segments_written[port] + 1;
    bytes_written = bytes_written + length;
  endtask

  // readers
  integer reads_done [4];
  integer read_errors_seen = 0;
  longint bytes_read = 0;
  bit stop_readers = 0;

  task automatic read_range(input int port, input int slot, input int start, input int length,
                            input bit expect_error);
    logic [7:0] id;
    int word;
    int expected_words;
    bit done;
    id = 8'($random(seed));
    read_conn[port] = slot_conn(port, slot);
    read_address[port] = 20'(start % RING);
    read_length[port] = 13'(length);
    read_id[port] = id;
    request_valid[port] = 1'b1;
    @(posedge clk_core);
    while (!request_ready[port])
      @(posedge clk_core);
    request_valid[port] = 1'b0;
    read_address[port] = 'x;

    expected_words = (length + 7) / 8;
    word = 0;
    done = 0;
    while (!done) begin
      return_ready[port] = saturate || random_range(0, 3) != 0;
      @(posedge clk_core);
      if (return_valid[port] && return_ready[port]) begin
        if (return_id !== id)
          fail($sformatf("port %0d return id %h, expected %h", port, return_id, id));
        if (return_sof !== (word == 0))
          fail($sformatf("port %0d sof wrong on word %0d", port, word));
        if (return_error) begin
          if (!return_eof)
            fail("error word without eof");
          if (!expect_error && !in_loss && !ring_lost && !(lost_at >= 0 && core_cycle - lost_at < 50))
            fail($sformatf("port %0d unexpected error return", port));
          read_errors_seen = read_errors_seen + 1;
          done = 1;
        end else begin
          if (expect_error)
            fail($sformatf("port %0d data returned for a bad request", port));
          if (return_eof !== (word == expected_words - 1))
            fail($sformatf("port %0d eof wrong on word %0d of %0d", port, word, expected_words));
          for (int i = 0; i < 8; i++) begin
            int b;
            b = 8 * word + i;
            if (return_keep[i] !== (b < length))
              fail($sformatf("port %0d keep %b on word %0d", port, return_keep, word));
            else if (b < length && lost_at < 0 && return_data[8*i +: 8] !== reference[ref_index(port, slot, start + b)])
              fail($sformatf("port %0d conn %h byte %0d at %h read %h, expected %h", port,
                             slot_conn(port, slot), b, (start + b) % RING, return_data[8*i +: 8],
                             reference[ref_index(port, slot, start + b)]));
            else if (b < length && lost_at >= 0 && known[ref_index(port, slot, start + b)]
                     && return_data[8*i +: 8] !== reference[ref_index(port, slot, start + b)])
              fail($sformatf("port %0d byte %0d after the ring loss read %h, expected %h", port, b,
                             return_data[8*i +: 8], reference[ref_index(port, slot, start + b)]));
          end
          word = word + 1;
          done = return_eof;
          if (word > expected_words + 1) begin
            fail("return runs past its length");
            done = 1;
          end
        end
      end
    end
    return_ready[port] = 1'b0;
    reads_done[port] = reads_done[port] + 1;
    bytes_read = bytes_read + length;
  endtask

  task automatic read_one(input int port);
    int slot;
    int start;
    int length;
    bit ok;
    slot = random_range(0, 3);
    for (int i = 0; i < 4 && (writing[port * 4 + slot] || last_length[port * 4 + slot] == 0); i++)
      slot = (slot + 1) % 4;
    @(posedge clk_core);
    if (writing[port * 4 + slot] || last_length[port * 4 + slot] == 0 || in_loss)
      return;

    // hold the writers off this connection until its last segment has settled
    reading[port * 4 + slot] = 1;
    while (core_cycle - written_at[port * 4 + slot] < SETTLE)
      @(posedge clk_core);
    start = last_start[port * 4 + slot];
    length = last_length[port * 4 + slot];
    if (random_range(0, 2) == 0) begin
      int cut;
      cut = random_range(0, length - 1);
      start = start + cut;
      length = random_range(1, length - cut);
    end else if (random_range(0, 4) == 0) begin
      // a longer range over whatever is known around the last segment
      int extended;
      extended = random_range(length, 4096);
      ok = 1;
      for (int i = 0; i < extended && ok; i++)
        ok = known[ref_index(port, slot, start + i)];
      if (ok)
        length = extended;
    end
    ok = length > 0 && !in_loss;
    for (int i = 0; i < length && ok; i++)
      ok = known[ref_index(port, slot, start + i)];
    if (ok)
      read_range(port, slot, start, length, 0);
    reading[port * 4 + slot] = 0;
  endtask

  // nothing is taken while the SDRAM side is not ready
  always @(posedge clk_core)
    if (!rst_core && !sdram_ready && (|(write_valid & write_ready) || |(request_valid & request_ready)))
      fail("transfer accepted while the SDRAM side is not ready");

  integer ring_lost_count = 0;
  always @(posedge clk_core)
    if (ring_lost) begin
      ring_lost_count = ring_lost_count + 1;
      lost_at = core_cycle;
      in_loss = 1;
      for (int i = 0; i < (1 << 19); i++)
        known[i] = 0;
      for (int i = 0; i < 16; i++)
        last_length[i] = 0;
    end else if (in_loss && sdram_ready)
      in_loss = 0;

  bit traffic_on = 0;

  for (genvar p = 0; p < 4; p++) begin : traffic
    initial begin
      wait (traffic_on);
      fork
        while (!stop_writers)
          write_segment(p);
        while (!stop_readers)
          read_one(p);
      join
    end
  end

  // efficiency under four saturated writers and readers
  longint mark_cycle;
  longint mark_columns;
  longint mark_written;
  longint mark_read;

  initial begin
    for (int p = 0; p < 4; p++) begin
      segments_written[p] = 0;
      reads_done[p] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      writing[i] = 0;
      reading[i] = 0;
      written_at[i] = 0;
      last_length[i] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      word_data[p] = '0;
      word_keep[p] = '0;
      word_sof[p] = 0;
      word_eof[p] = 0;
      word_conn[p] = '0;
      word_address[p] = '0;
      read_conn[p] = '0;
      read_address[p] = '0;
      read_length[p] = '0;
      read_id[p] = '0;
    end

    repeat (10) @(posedge clk_core);
    reset_core_in = 1'b0;
    reset_sdram_in = 1'b0;

    // first cycle after reset: a write and a read are offered at once
    @(negedge rst_core);
    write_valid[0] = 1'b1;
    word_conn[0] = slot_conn(0, 0);
    word_data[0] = 64'h0706050403020100;
    word_keep[0] = 8'hff;
    word_sof[0] = 1'b1;
    word_eof[0] = 1'b1;
    word_address[0] = 20'd0;
    request_valid[1] = 1'b1;
    read_length[1] = 13'd16;
    @(posedge clk_core);
    if (write_ready[0] || request_ready[1])
      fail("transfer taken before the SDRAM was initialized");
    write_valid[0] = 1'b0;
    request_valid[1] = 1'b0;
    wait (sdram_ready);
    $display("INFO %0t: SDRAM ready", $time);

    // bad lengths end at once with an error
    read_range(2, 0, 0, 0, 1);
    read_range(3, 1, 100, 4097, 1);

    traffic_on = 1;

    wait (segments_written[0] >= SEGMENTS && segments_written[1] >= SEGMENTS
          && segments_written[2] >= SEGMENTS && segments_written[3] >= SEGMENTS);

    if (RESET_TEST) begin
      // reset of the SDRAM domain alone, in mid-traffic
      @(posedge clk_sdram);
      reset_sdram_in = 1'b1;
      repeat (20) @(posedge clk_sdram);
      reset_sdram_in = 1'b0;
      wait (ring_lost_count == 1);
      @(posedge clk_core);
      if (sdram_ready)
        fail("ready high during the SDRAM reset");
      wait (sdram_ready);
      $display("INFO %0t: SDRAM ready again after its reset", $time);
      for (int p = 0; p < 4; p++)
        segments_written[p] = 0;
      wait (segments_written[0] >= SEGMENTS / 2 && segments_written[1] >= SEGMENTS / 2
            && segments_written[2] >= SEGMENTS / 2 && segments_written[3] >= SEGMENTS / 2);
    end

    if (SATURATE) begin
      saturate = 1;
      repeat (1000) @(posedge clk_core);
      mark_cycle = memory.cycle;
      mark_columns = memory.column_commands;
      mark_written = bytes_written;
      mark_read = bytes_read;
      repeat (SATURATE_CYCLES) @(posedge clk_core);
      $display("INFO saturated: %0d of %0d SDRAM cycles carried data (%0.1f %%)",
               memory.column_commands - mark_columns, memory.cycle - mark_cycle,
               100.0 * (memory.column_commands - mark_columns) / (memory.cycle - mark_cycle));
      $display("INFO saturated: writes %0.1f MB/s, reads %0.1f MB/s",
               (bytes_written - mark_written) / (SATURATE_CYCLES / 90.0),
               (bytes_read - mark_read) / (SATURATE_CYCLES / 90.0));
      saturate = 0;
    end

    stop_writers = 1;
    stop_readers = 1;
    repeat (5000) @(posedge clk_core);

    if (CORE_RESET_TEST) begin
      int reads_before;

      // reset of the core alone while a write job runs, then traffic again
      core_alone = 1;
      saturate = 1;
      write_segment(0);
      saturate = 0;
      wait (dut.engine.job_write && !dut.engine.fetch_done);
      repeat (20) @(posedge clk_sdram);
      reset_core_in = 1'b1;
      repeat (20) @(posedge clk_core);
      reset_core_in = 1'b0;
      lost_at = core_cycle;
      for (int i = 0; i < (1 << 19); i++)
        known[i] = 0;
      for (int i = 0; i < 16; i++)
        last_length[i] = 0;
      @(negedge rst_core);
      wait (sdram_ready);
      $display("INFO %0t: SDRAM ready after a reset of the core alone", $time);
      core_alone = 0;

      reads_before = reads_done[0] + reads_done[1] + reads_done[2] + reads_done[3];
      repeat (6) begin
        fork
          write_segment(0);
          write_segment(1);
          write_segment(2);
          write_segment(3);
        join
        fork
          read_one(0);
          read_one(1);
          read_one(2);
          read_one(3);
        join
      end
      if (reads_done[0] + reads_done[1] + reads_done[2] + reads_done[3] == reads_before)
        fail("no read after the reset of the core alone");
    end

    // ring separation: write slot 2 over slot 1's last segment, then read slot 1
    begin
      int swept;
      swept = 0;
      for (int p = 0; p < 4; p++)
        if (last_length[p * 4 + 1] != 0) begin
          forced_slot = 2;
          forced_start = last_start[p * 4 + 1];
          write_segment(p);
          forced_slot = -1;
          forced_start = -1;
          repeat (SETTLE) @(posedge clk_core);
          read_range(p, 1, last_start[p * 4 + 1], last_length[p * 4 + 1], 0);
          swept = swept + 1;
        end
      if (swept == 0)
        fail("no connection left for the ring separation check");
    end

    if (memory.errors != 0)
      fail($sformatf("%0d SDRAM model errors", memory.errors));
    if (!RESET_TEST && memory.refresh_lapses != 0)
      fail("refresh lapse without a reset");
    if (RESET_TEST && ring_lost_count != 1)
      fail($sformatf("ring_lost seen %0d times", ring_lost_count));
    $display("INFO segments %0d %0d %0d %0d, reads %0d %0d %0d %0d, error returns %0d, refreshes %0d",
             segments_written[0], segments_written[1], segments_written[2], segments_written[3],
             reads_done[0], reads_done[1], reads_done[2], reads_done[3], read_errors_seen,
             memory.refreshes);
    if (reads_done[0] + reads_done[1] + reads_done[2] + reads_done[3] < SEGMENTS)
      fail("too few reads");
    if (errors == 0)
      $display("PASS tb_sdram_ctrl");
    else
      $fatal(1, "FAIL tb_sdram_ctrl: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_sdram_ctrl: time-out");
  end

endmodule
