`timescale 1ns / 1ps

module tb_reg_bus;
  import nvmetcp_pkg::*;
  import reg_bus_pkg::*;

  parameter int CONNECTIONS_PER_PORT = 32;
  parameter int SEED = 1;
  parameter real SCK_PERIOD = 66.667;
  parameter real SCK_HIGH = 0.5;

  integer seed = SEED;
  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 30)
      $display("ERROR %0t: %s", $time, message);
    if (errors >= 40)
      $fatal(1, "FAIL tb_reg_bus: stopped after %0d errors", errors);
  endtask

  logic clk = 1'b0;
  always #(100.0 / 18.0) clk = !clk;

  logic reset_in = 1'b1;
  logic rst;
  reset_sync #(.STAGES(3)) core_reset (.clk(clk), .rst_in(reset_in), .rst_out(rst));

  // qspi lines with pull-ups
  logic sck = 1'b0;
  logic cs_n = 1'b1;
  logic [3:0] master_out = 4'h0;
  logic master_oe = 1'b0;
  logic [3:0] slave_out;
  logic slave_oe;
  tri1 [3:0] io;

  assign io = master_oe ? master_out : 4'bz;
  assign io = slave_oe ? slave_out : 4'bz;

  always @(posedge clk)
    if (master_oe && slave_oe)
      fail("QSPI IO driven from both ends");

  // slave output must hold for 5 ns after every rising edge of SCK
  realtime last_rise = 0;
  always @(posedge sck) last_rise = $realtime;
  always @(slave_out or slave_oe)
    if (slave_oe && $realtime - last_rise < 5.0 && $realtime > 5.0)
      fail("slave output moved within 5 ns of SCK rising");

  config_t config_out;
  soft_reset_t soft_reset;
  logic link_retrain;
  status_t status;
  logic [2:0] pll_lock;
  logic ring_lost = 1'b0;
  stat_event_t stat_event;
  logic [39:0] events = '0;
  logic irq_n;
  logic [1:0] mdio_request_valid;
  logic [1:0] mdio_request_ready = 2'b11;
  logic mdio_request_write;
  logic [4:0] mdio_request_phy;
  logic [4:0] mdio_request_register;
  logic [15:0] mdio_request_data;
  logic [1:0] mdio_response_valid = 2'b00;
  logic [15:0] mdio_response_data [2];

  for (genvar p = 0; p < 4; p++) begin : event_map
    assign stat_event.rx_frame[p] = events[8 * p];
    assign stat_event.rx_fcs_error[p] = events[8 * p + 1];
    assign stat_event.rx_overflow[p] = events[8 * p + 2];
    assign stat_event.tx_frame[p] = events[8 * p + 3];
    assign stat_event.retransmit[p] = events[8 * p + 4];
    assign stat_event.header_digest_error[p] = events[8 * p + 5];
    assign stat_event.data_digest_error[p] = events[8 * p + 6];
  end
  assign stat_event.link_crc_error = events[32];
  assign stat_event.retrain = events[33];
  assign stat_event.router_reject = events[34];

  reg_bus dut (
    .clk(clk), .rst(rst),
    .connections_per_port(16'(CONNECTIONS_PER_PORT)), .ring_bits(CONNECTIONS_PER_PORT > 32 ? 8'd18 : 8'd20),
    .window_default(CONNECTIONS_PER_PORT > 32 ? 16'd72 : 16'd144),
    .qspi_sck(sck), .qspi_cs_n(cs_n), .qspi_io_in(io), .qspi_io_out(slave_out), .qspi_io_oe(slave_oe),
    .irq_n(irq_n), .config_out(config_out), .soft_reset(soft_reset), .link_retrain(link_retrain),
    .status(status), .pll_lock(pll_lock), .ring_lost(ring_lost), .stat_event(stat_event),
    .mdio_request_valid(mdio_request_valid), .mdio_request_ready(mdio_request_ready),
    .mdio_request_write(mdio_request_write), .mdio_request_phy(mdio_request_phy),
    .mdio_request_register(mdio_request_register), .mdio_request_data(mdio_request_data),
    .mdio_response_valid(mdio_response_valid), .mdio_response_data(mdio_response_data)
  );

  // master, mode 0: IO changes after SCK falls, is sampled on SCK rising
  task automatic clock_out(input logic [3:0] value);
    master_oe = 1'b1;
    #($urandom(seed) % 10);
    master_out = value;
    #(SCK_PERIOD * (1.0 - SCK_HIGH) - 10.0);
    sck = 1'b1;
    #(SCK_PERIOD * SCK_HIGH);
    sck = 1'b0;
  endtask

  task automatic clock_in(output logic [3:0] value);
    master_oe = 1'b0;
    #(SCK_PERIOD * (1.0 - SCK_HIGH));
    sck = 1'b1;
    value = io;
    #(SCK_PERIOD * SCK_HIGH);
    sck = 1'b0;
  endtask

  task automatic header(input logic [7:0] command, input logic [15:0] address);
    cs_n = 1'b0;
    #20;
    clock_out(command[7:4]);
    clock_out(command[3:0]);
    for (int i = 3; i >= 0; i--)
      clock_out(address[4*i +: 4]);
  endtask

  task automatic finish_transfer();
    master_oe = 1'b0;
    #20;
    cs_n = 1'b1;
    #80;
  endtask

  task automatic qspi_write(input logic [15:0] address, input logic [31:0] value);
    header(8'h02, address);
    for (int i = 7; i >= 0; i--)
      clock_out(value[4*i +: 4]);
    finish_transfer();
  endtask

  logic [31:0] values [8];

  task automatic qspi_read_burst(input logic [15:0] address, input int count);
    logic [3:0] nibble;
    header(8'h0B, address);
    clock_in(nibble);
    clock_in(nibble);
    for (int w = 0; w < count; w++)
      for (int i = 7; i >= 0; i--) begin
        clock_in(nibble);
        values[w][4*i +: 4] = nibble;
      end
    finish_transfer();
  endtask

  task automatic qspi_read(input logic [15:0] address, output logic [31:0] value);
    qspi_read_burst(address, 1);
    value = values[0];
  endtask

  // register table: address, reset value, writable bits
  localparam int REGISTERS = 33;
  logic [15:0] table_address [REGISTERS];
  logic [31:0] table_reset [REGISTERS];
  logic [31:0] table_writable [REGISTERS];

  task automatic entry(input int i, input logic [15:0] address, input logic [31:0] reset,
                       input logic [31:0] writable);
    table_address[i] = address;
    table_reset[i] = reset;
    table_writable[i] = writable;
  endtask

  localparam logic [31:0] WINDOW = CONNECTIONS_PER_PORT > 32 ? 32'd72 : 32'd144;
  localparam logic [31:0] VARIANT = CONNECTIONS_PER_PORT > 32 ? 32'h1200_0080 : 32'h1400_0020;

  initial begin
    entry(0, 16'h0000, 32'h4e54_4350, 32'h0);
    entry(1, 16'h0004, VARIANT, 32'h0);
    entry(2, 16'h0008, 32'h0, 32'hffff_ffff);
    entry(3, 16'h0010, 32'h0, 32'h0);
    entry(4, 16'h0018, 32'h0, 32'h0);
    entry(5, 16'h001c, 32'h0, 32'hffff_ffff);
    entry(6, 16'h0024, 32'h0, 32'h0);
    entry(7, 16'h0028, 32'h0, 32'h0);
    entry(8, 16'h0040, 32'd4420, 32'h0000_ffff);
    entry(9, 16'h0044, 32'd90000, 32'h00ff_ffff);
    entry(10, 16'h0048, 32'd1000, 32'h0000_ffff);
    entry(11, 16'h004c, 32'd200, 32'h0000_ffff);
    entry(12, 16'h0050, 32'd60000, 32'h0000_ffff);
    entry(13, 16'h0054, 32'd2, 32'h0000_00ff);
    entry(14, 16'h0058, 32'd12, 32'h0000_000f);
    entry(15, 16'h005c, 32'd5, 32'h0000_000f);
    entry(16, 16'h0060, WINDOW, 32'h0000_ffff);
    entry(17, 16'h0064, 32'd32768, 32'h00ff_ffff);
    entry(18, 16'h0068, 32'd8, 32'h0000_007f);
    entry(19, 16'h0084, 32'h0002_0000, 32'h0);
    for (int p = 0; p < 4; p++) begin
      entry(20 + 3 * p, 16'h0100 + 16'(16 * p), 32'h0, 32'hffff_ffff);
      entry(21 + 3 * p, 16'h0104 + 16'(16 * p), 32'h0, 32'h0000_ffff);
      entry(22 + 3 * p, 16'h0108 + 16'(16 * p), 32'h0, 32'hffff_ffff);
    end
    entry(32, 16'h0200, 32'h0, 32'h0);
  end

  // statistics events, each counter at least 60 cycles apart
  longint counted [40];
  longint next_event [40];
  bit events_on = 0;
  bit watch_read = 0;
  integer watched_index;
  longint expect_at [64];
  bit clash_done = 0;
  integer clash_index = 3;

  always @(negedge clk) begin
    events = '0;
    if (dut.stat_read && watch_read) begin
      watched_index = dut.address[10:2];
      if (watched_index < 40)
        expect_at[watched_index] = counted[watched_index];
      // an event on the counter being read, in the same cycle
      if (!clash_done && watched_index == clash_index && events_on) begin
        events[clash_index] = 1'b1;
        counted[clash_index] = counted[clash_index] + 1;
        clash_done = 1;
      end
    end
    if (events_on)
      for (int i = 0; i < 35; i++)
        if ((i % 8) != 7 && $time > next_event[i] && ($urandom(seed) % 16) == 0 && !events[i]) begin
          events[i] = 1'b1;
          counted[i] = counted[i] + 1;
          next_event[i] = $time + 60 * 11.2 + ($urandom(seed) % 2000);
        end
  end

  // irq clear against a hardware event in one cycle
  bit irq_clash = 0;
  always @(negedge clk) begin
    ring_lost = 1'b0;
    if (irq_clash && dut.write && dut.address == 16'h0018) begin
      ring_lost = 1'b1;
      irq_clash = 0;
    end
  end

  // mdio masters, answer 40 cycles after the request
  integer mdio_wait [2];
  initial begin
    mdio_wait[0] = 0;
    mdio_wait[1] = 0;
  end
  always @(posedge clk)
    for (int b = 0; b < 2; b++) begin
      mdio_response_valid[b] <= 1'b0;
      if (mdio_request_valid[b] && mdio_request_ready[b]) begin
        mdio_wait[b] = 40;
        mdio_response_data[b] <= {mdio_request_phy, mdio_request_register, 6'(b)};
      end else if (mdio_wait[b] > 0) begin
        mdio_wait[b] = mdio_wait[b] - 1;
        if (mdio_wait[b] == 0)
          mdio_response_valid[b] <= 1'b1;
      end
    end

  logic [31:0] value;
  logic [31:0] pattern;
  integer pulse_cycles;

  initial begin
    status = '0;
    pll_lock = 3'b111;
    for (int i = 0; i < 40; i++) begin
      counted[i] = 0;
      next_event[i] = 0;
    end
    repeat (5) @(posedge clk);
    reset_in = 1'b0;
    @(negedge rst);
    repeat (600) @(posedge clk);

    // reset values
    for (int i = 0; i < REGISTERS; i++) begin
      qspi_read(table_address[i], value);
      if (value !== table_reset[i])
        fail($sformatf("reset value of %h is %h, expected %h", table_address[i], value, table_reset[i]));
    end
    qspi_read(16'h0020, value);
    if (value !== 32'h0000_e000)
      fail($sformatf("STATUS %h with PLLs locked and nothing up", value));
    for (int i = 0; i < 40; i++) begin
      qspi_read(16'h1000 + 16'(4 * i), value);
      if (value !== 32'd0)
        fail($sformatf("counter %0d not zero after reset", i));
    end

    // write and read back
    for (int i = 0; i < REGISTERS; i++) begin
      pattern = $urandom(seed);
      qspi_write(table_address[i], pattern);
      qspi_read(table_address[i], value);
      if (table_writable[i] != 0 && value !== (pattern & table_writable[i]))
        fail($sformatf("%h read %h after writing %h", table_address[i], value, pattern));
      if (table_writable[i] == 0 && table_address[i] != 16'h0010 && table_address[i] != 16'h0018
          && value !== table_reset[i])
        fail($sformatf("read-only %h changed to %h", table_address[i], value));
    end
    qspi_write(16'h0108, 32'hc0a8_0001);
    qspi_write(16'h010c, 32'h1);
    qspi_write(16'h0100, 32'h3344_5566);
    qspi_write(16'h0104, 32'h0000_1122);
    if (config_out.port_ip[0] !== 32'hc0a8_0001 || config_out.port_enable[0] !== 1'b1
        || config_out.port_mac[0] !== 48'h1122_3344_5566)
      fail("port 0 configuration outputs");
    qspi_write(16'h0040, 32'd4421);
    if (config_out.listen_port !== 16'd4421)
      fail("listen port output");
    qspi_read(16'h0300, value);
    if (value !== 32'd0)
      fail("unmapped address reads nonzero");

    // burst read
    qspi_write(16'h0008, 32'h0bad_cafe);
    qspi_read_burst(16'h0000, 3);
    if (values[0] !== 32'h4e54_4350 || values[1] !== VARIANT || values[2] !== 32'h0bad_cafe)
      fail($sformatf("burst read %h %h %h", values[0], values[1], values[2]));

    // soft reset pulses and retrain
    fork
      begin
        qspi_write(16'h0010, 32'h0000_0104);
      end
      begin
        wait (soft_reset.sdram);
        pulse_cycles = 0;
        @(negedge clk);
        while (soft_reset.sdram) begin
          pulse_cycles = pulse_cycles + 1;
          if (!soft_reset.link_r || soft_reset.core || soft_reset.tx)
            fail("soft reset bits");
          @(negedge clk);
        end
        if (pulse_cycles != 16)
          fail($sformatf("soft reset lasted %0d cycles", pulse_cycles));
      end
    join
    fork
      qspi_write(16'h0014, 32'h1);
      begin
        wait (link_retrain);
        @(posedge clk);
        #1;
        if (link_retrain)
          fail("retrain longer than one cycle");
      end
    join

    // interrupts
    qspi_write(16'h001c, 32'h0000_0401);
    qspi_write(16'h0018, 32'hffff_ffff);
    if (!irq_n)
      fail("irq asserted with nothing pending");
    status.port_link_up[0] = 1'b1;
    repeat (4) @(posedge clk);
    if (irq_n)
      fail("irq not asserted on a port link change");
    qspi_read(16'h0018, value);
    if (value !== 32'h1)
      fail($sformatf("IRQ_STATUS %h after a link change", value));
    qspi_write(16'h0018, 32'h1);
    repeat (2) @(posedge clk);
    if (!irq_n)
      fail("irq still asserted after the clear");
    status.rx_clock_lost[2] = 1'b1;
    repeat (4) @(posedge clk);
    if (!irq_n)
      fail("masked event raised irq");
    qspi_read(16'h0018, value);
    if (value !== 32'h40)
      fail($sformatf("IRQ_STATUS %h after a masked event", value));
    irq_clash = 1;
    qspi_write(16'h0018, 32'hffff_ffff);
    repeat (3) @(posedge clk);
    qspi_read(16'h0018, value);
    if (value !== 32'h400 || irq_n)
      fail($sformatf("ring lost in the cycle of its clear: IRQ_STATUS %h irq_n %b", value, irq_n));
    qspi_write(16'h0018, 32'hffff_ffff);

    // mdio
    qspi_write(16'h0080, {4'd0, 1'b1, 1'b0, 5'd3, 5'd1, 16'h0000});
    qspi_read(16'h0084, value);
    if (value[16] !== 1'b0 || value[15:0] !== {5'd3, 5'd1, 6'd1})
      fail($sformatf("MDIO status %h", value));
    qspi_read(16'h0018, value);
    if (!value[12])
      fail("MDIO done not flagged");

    // counters against events, one read in the cycle of an event on it
    events_on = 1;
    watch_read = 1;
    for (int round = 0; round < 6; round++) begin
      repeat (300) @(posedge clk);
      for (int i = 0; i < 35; i++) begin
        if ((i % 8) == 7)
          continue;
        qspi_read(16'h1000 + 16'(4 * i), value);
        if (value !== 32'(expect_at[i]))
          fail($sformatf("counter %0d read %0d, expected %0d", i, value, expect_at[i]));
      end
    end
    if (!clash_done)
      fail("the same-cycle event was not presented");
    events_on = 0;
    repeat (200) @(posedge clk);
    for (int i = 0; i < 35; i++)
      if ((i % 8) != 7) begin
        qspi_read(16'h1000 + 16'(4 * i), value);
        if (value !== 32'(counted[i]))
          fail($sformatf("counter %0d settled at %0d, expected %0d", i, value, counted[i]));
      end
    watch_read = 0;

    // a core reset in the middle of a read: the master sees the pull-ups
    fork
      qspi_read(16'h0000, value);
      begin
        #(SCK_PERIOD * 5);
        reset_in = 1'b1;
        #(SCK_PERIOD * 4);
        reset_in = 1'b0;
      end
    join
    if (value !== 32'hffff_ffff)
      fail($sformatf("read across a reset returned %h", value));
    qspi_read(16'h0008, value);
    if (value !== 32'h0)
      fail("scratch not reset");

    // a transfer starting in the first cycle after the reset is refused whole
    reset_in = 1'b1;
    repeat (3) @(posedge clk);
    reset_in = 1'b0;
    @(negedge rst);
    qspi_write(16'h0008, 32'h1234_5678);
    qspi_read(16'h0008, value);
    if (value !== 32'h0)
      fail($sformatf("write started with the reset release was taken: %h", value));
    qspi_write(16'h0008, 32'h1234_5678);
    qspi_read(16'h0008, value);
    if (value !== 32'h1234_5678)
      fail("first full transfer after reset");

    if (errors == 0)
      $display("PASS tb_reg_bus");
    else
      $fatal(1, "FAIL tb_reg_bus: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_reg_bus: time-out");
  end

endmodule
