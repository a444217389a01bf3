`timescale 1ns / 1ps

module sdram_device #(
  parameter int CAS_LATENCY = 3,
  parameter int T_RCD = 3,
  parameter int T_RP = 3,
  parameter int T_RAS = 6,
  parameter int T_RC = 9,
  parameter int T_RRD = 2,
  parameter int T_WR = 2,
  parameter int T_RFC = 9,
  parameter int T_MRD = 2,
  parameter int INIT_CYCLES = 26667,
  parameter int INIT_REFRESHES = 2,
  parameter int REFRESH_GAP_MAX = 9 * 1041,
  parameter logic [12:0] MODE = 13'h030,
  parameter real T_AC = 5.4,
  parameter real T_OH = 2.5,
  parameter real T_HZ = 5.4,
  parameter real RETURN_DELAY = 4.2,
  parameter int SLOTS_BITS = 20
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [7:0]  dqm,
  inout  wire  [63:0] dq
);

  localparam int SLOTS = 1 << SLOTS_BITS;
  localparam logic [63:0] SCRAMBLE = 64'h5a5a_a5a5_3c3c_c3c3;

  int errors = 0;
  int refresh_lapses = 0;
  int commands = 0;
  int writes = 0;
  int reads = 0;
  int refreshes = 0;
  int mode_loads = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR %0t sdram_device: %s", $time, message);
  endtask

  // four x16 parts as one 64-bit device; a new generation forgets every word
  logic [63:0] store_data [SLOTS];
  logic [23:0] store_key [SLOTS];
  int store_generation [SLOTS];
  int generation = 1;

  initial
    for (int i = 0; i < SLOTS; i++) begin
      store_generation[i] = 0;
      store_data[i] = '0;
      store_key[i] = '0;
    end

  function automatic int find_slot(input logic [23:0] key, input bit insert);
    int slot;
    slot = int'((key * 24'h9e3779) & 24'(SLOTS - 1));
    for (int probe = 0; probe < SLOTS; probe++) begin
      if (store_generation[slot] != generation) begin
        if (insert) begin
          store_generation[slot] = generation;
          store_key[slot] = key;
          store_data[slot] = ~{8{key[7:0]}} ^ SCRAMBLE;
          return slot;
        end
        return -1;
      end
      if (store_key[slot] == key)
        return slot;
      slot = (slot + 1) % SLOTS;
    end
    $fatal(1, "sdram_device: storage full");
    return -1;
  endfunction

  // device state
  logic [3:0] bank_active = '0;
  logic [12:0] bank_row [4];
  longint act_cycle [4];
  longint pre_cycle [4];
  longint write_cycle [4];
  longint act_any_cycle = -1000;
  longint refresh_cycle = -1000;
  longint mode_cycle = -1000;
  longint cke_cycle = 0;
  bit cke_seen = 0;
  bit first_command = 1;
  bit mode_set = 0;
  bit lapsed = 0;
  int init_refreshes = 0;

  initial
    for (int b = 0; b < 4; b++) begin
      act_cycle[b] = -1000;
      pre_cycle[b] = -1000;
      write_cycle[b] = -1000;
      bank_row[b] = '0;
    end

  // data out
  logic [7:0] drive_enable = '0;
  logic [63:0] drive_value = '0;
  logic [63:0] last_out = '0;
  logic [CAS_LATENCY:0] read_due = '0;
  logic [63:0] read_value [CAS_LATENCY+1];
  logic [7:0] read_mask [CAS_LATENCY+1];

  // Read data leaves T_AC after the edge and holds T_OH into the next cycle,
  // with a scrambled word in between, so a capture outside the window shows
  // as wrong data. The pins are driven from an enable and a value that one
  // process sets in time order, because Verilator resolves no delayed
  // assignment of z and drops a pending intra-assignment delay when the same
  // variable is assigned again.
  localparam int CHANGES = 16;

  real change_time [CHANGES];
  logic [63:0] change_value [CHANGES];
  logic [7:0] change_enable [CHANGES];
  bit change_sets_value [CHANGES];
  bit change_sets_enable [CHANGES];
  int changes_written = 0;
  int changes_read = 0;
  event change_event;

  task automatic later(input real delay, input bit set_value, input logic [63:0] value,
                       input bit set_enable, input logic [7:0] enable);
    int slot;
    slot = changes_written % CHANGES;
    change_time[slot] = $realtime + delay;
    change_value[slot] = value;
    change_enable[slot] = enable;
    change_sets_value[slot] = set_value;
    change_sets_enable[slot] = set_enable;
    changes_written = changes_written + 1;
    -> change_event;
  endtask

  initial
    forever begin
      int slot;
      while (changes_read == changes_written)
        @(change_event);
      slot = changes_read % CHANGES;
      if (change_time[slot] > $realtime)
        #(change_time[slot] - $realtime);
      if (change_sets_value[slot])
        drive_value = change_value[slot];
      if (change_sets_enable[slot])
        drive_enable = change_enable[slot];
      changes_read = changes_read + 1;
    end

  for (genvar i = 0; i < 8; i++) begin : pin
    assign dq[8*i +: 8] = drive_enable[i] ? drive_value[8*i +: 8] : 8'bzzzz_zzzz;
  end

  always @(posedge clk) begin
    logic [3:0] code;
    cycle = cycle + 1;

    // read_due[k] holds a word that is valid k edges from now; DQM masks it
    // when sampled two edges before that
    if (read_due[CAS_LATENCY])
      read_mask[CAS_LATENCY] = dqm;
    if (read_due[2]) begin
      later(RETURN_DELAY + T_OH, 1, ~last_out ^ SCRAMBLE, 0, 8'h00);
      later(RETURN_DELAY + T_AC, 1, read_value[2], 1, ~read_mask[2]);
      last_out = read_value[2];
    end else if (read_due[1]) begin
      later(RETURN_DELAY + T_OH, 1, ~last_out ^ SCRAMBLE, 0, 8'h00);
      later(RETURN_DELAY + T_HZ, 0, 64'h0, 1, 8'h00);
    end
    read_due = read_due >> 1;
    for (int i = 0; i < CAS_LATENCY; i++) begin
      read_value[i] = read_value[i + 1];
      read_mask[i] = read_mask[i + 1];
    end

    if (mode_set && !lapsed && refresh_cycle > 0 && cycle - refresh_cycle > REFRESH_GAP_MAX) begin
      lapsed = 1;
      refresh_lapses = refresh_lapses + 1;
      generation = generation + 1;
      $display("INFO %0t sdram_device: refresh gap of %0d cycles, contents lost", $time, cycle - refresh_cycle);
    end

    if (cke === 1'b1 && !cke_seen) begin
      cke_seen = 1;
      cke_cycle = cycle;
    end

    code = {cs_n, ras_n, cas_n, we_n};
    if (cke === 1'b1 && cs_n === 1'b0) begin
      if ($isunknown(code) || $isunknown(ba))
        fail("command pins unknown");
      else if (code != 4'b0111) begin
        commands = commands + 1;
        if (first_command && cycle - cke_cycle < INIT_CYCLES)
          fail($sformatf("first command %0d cycles after CKE, %0d needed", cycle - cke_cycle, INIT_CYCLES));
        first_command = 0;
        if (!mode_set && code != 4'b0010 && code != 4'b0001 && code != 4'b0000)
          fail($sformatf("command %b before the mode register was set", code));
        if (cycle - mode_cycle < T_MRD)
          fail("tMRD");
      end
      case (code)
        4'b0111: ;
        4'b0011: begin
          if (bank_active[ba])
            fail($sformatf("ACTIVE to open bank %0d", ba));
          if (cycle - pre_cycle[ba] < T_RP)
            fail($sformatf("tRP on bank %0d", ba));
          if (cycle - act_cycle[ba] < T_RC)
            fail($sformatf("tRC on bank %0d", ba));
          if (cycle - act_any_cycle < T_RRD)
            fail("tRRD");
          if (cycle - refresh_cycle < T_RFC)
            fail("tRFC before ACTIVE");
          if (init_refreshes < INIT_REFRESHES)
            fail("ACTIVE before the initial refreshes");
          bank_active[ba] = 1'b1;
          bank_row[ba] = a;
          act_cycle[ba] = cycle;
          act_any_cycle = cycle;
        end
        4'b0101, 4'b0100: begin
          logic [23:0] key;
          int slot;
          if (!bank_active[ba])
            fail($sformatf("column command to idle bank %0d", ba));
          if (cycle - act_cycle[ba] < T_RCD)
            fail($sformatf("tRCD on bank %0d", ba));
          if (a[10])
            fail("auto precharge is not expected");
          if (a[12:11] != 2'b00 || a[9] != 1'b0)
            fail("column address above A8");
          key = {bank_row[ba][12:0], ba, a[8:0]};
          if (!we_n) begin
            writes = writes + 1;
            write_cycle[ba] = cycle;
            slot = find_slot(key, 1);
            if ($isunknown(dqm))
              fail("DQM unknown at a write");
            for (int i = 0; i < 8; i++)
              if (dqm[i] !== 1'b1) begin
                if ($isunknown(dq[8*i +: 8]))
                  fail($sformatf("write data byte %0d unknown", i));
                store_data[slot][8*i +: 8] = dq[8*i +: 8];
              end
          end else begin
            reads = reads + 1;
            slot = find_slot(key, 0);
            read_due[CAS_LATENCY] = 1'b1;
            read_value[CAS_LATENCY] = slot < 0 ? ~{8{key[7:0]}} ^ SCRAMBLE : store_data[slot];
            read_mask[CAS_LATENCY] = 8'h00;
          end
        end
        4'b0010: begin
          for (int b = 0; b < 4; b++)
            if (a[10] || b == int'(ba)) begin
              if (bank_active[b]) begin
                if (cycle - act_cycle[b] < T_RAS)
                  fail($sformatf("tRAS on bank %0d", b));
                if (cycle - write_cycle[b] < T_WR)
                  fail($sformatf("tWR on bank %0d", b));
              end
              bank_active[b] = 1'b0;
              pre_cycle[b] = cycle;
            end
        end
        4'b0001: begin
          refreshes = refreshes + 1;
          if (bank_active != 4'b0000)
            fail("REFRESH with an open bank");
          for (int b = 0; b < 4; b++)
            if (cycle - pre_cycle[b] < T_RP)
              fail("tRP before REFRESH");
          if (cycle - refresh_cycle < T_RFC)
            fail("tRFC between refreshes");
          lapsed = 0;
          if (!mode_set || init_refreshes < INIT_REFRESHES)
            init_refreshes = init_refreshes + 1;
          refresh_cycle = cycle;
        end
        4'b0000: begin
          mode_loads = mode_loads + 1;
          if (bank_active != 4'b0000)
            fail("LOAD MODE with an open bank");
          if (a !== MODE || ba !== 2'b00)
            fail($sformatf("mode %h is not CAS latency 3, burst length 1", a));
          mode_set = 1;
          mode_cycle = cycle;
        end
        default:
          fail($sformatf("unsupported command %b", code));
      endcase
    end else if (cke === 1'b1 && cs_n !== 1'b1)
      fail("CS# unknown");
  end

endmodule
