module rx_parser
  import nvmetcp_pkg::*;
  import conn_state_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic clk,
  input  logic rst,

  input  logic [47:0] port_mac,
  input  logic [31:0] port_ip,
  input  logic [15:0] listen_port,

  // rgmii_mac receive stream
  input  logic in_valid,
  input  word_t in_word,
  input  logic in_error,
  output logic in_ready,

  // conn_state
  output logic segment_valid,
  output segment_event_t segment,
  input  logic segment_ready,
  input  logic verdict_valid,
  input  segment_verdict_t verdict,
  input  logic remove_valid,
  input  lookup_remove_t remove,
  output logic remove_ready,

  // capsule_queue
  output logic out_valid,
  output word_t out_word,
  output conn_t out_conn,
  output logic out_life,
  input  logic out_ready,
  output logic fin_valid,
  output local_t fin_conn,
  output logic fin_life,
  input  logic fin_ready,

  // tx_scheduler
  output logic arp_valid,
  output arp_request_t arp,
  input  logic arp_ready,
  output logic reset_valid,
  output reset_request_t reset_out,
  input  logic reset_ready,

  // statistics
  output logic drop_pulse
);

  localparam int PROBES = 16;
  localparam logic [7:0] LAST_WORD = 8'd254;

  function automatic logic [15:0] be16(input logic [63:0] data, input int lane);
    return {data[8 * lane +: 8], data[8 * lane + 8 +: 8]};
  endfunction

  function automatic logic [31:0] be32(input logic [63:0] data, input int lane);
    return {be16(data, lane), be16(data, lane + 2)};
  endfunction

  // lanes below a byte count that may be negative or above 8; the tests are
  // written on the bits so that they stay out of carry chains
  function automatic logic [7:0] lanes_below(input logic signed [16:0] count);
    if (count[16])
      return 8'h00;
    if (|count[15:3])
      return 8'hFF;
    return 8'((9'd1 << count[2:0]) - 9'd1);
  endfunction

  // lanes_below(count - 8)
  function automatic logic [7:0] lanes_next(input logic signed [16:0] count);
    if (count[16] || count[15:3] == 13'd0 || (count[15:3] == 13'd1 && count[2:0] == 3'd0))
      return 8'h00;
    if (|count[15:4])
      return 8'hFF;
    return 8'((9'd1 << count[2:0]) - 9'd1);
  endfunction

  function automatic logic positive(input logic signed [16:0] count);
    return !count[16] && |count[15:0];
  endfunction

  function automatic logic [7:0] bucket(input logic [31:0] ip, input logic [15:0] port);
    return ip[31:24] ^ ip[23:16] ^ ip[15:8] ^ ip[7:0] ^ port[15:8] ^ port[7:0];
  endfunction

  // frame buffer in the lower half, lookup table in the upper half. no read
  // needs a word written in the same cycle, so the collision behaviour is left
  // open, which keeps yosys from adding a bypass behind the EBR.
  (* no_rw_check *)
  logic [71:0] memory [512];
  logic [8:0] write_address, read_address;
  logic [71:0] write_data, read_data;
  logic write_enable;

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

  // receive
  typedef enum logic [1:0] {
    RX_RECEIVE,
    RX_SETTLE,
    RX_FINISH
  } rx_state_t;

  rx_state_t rx_state;
  logic accept, write_word;
  logic [7:0] word_count;
  logic too_long, frame_long, mac_error, frame_short, frame_fits;
  logic [8:0] write_pointer, frame_start;
  logic w0, w1, w2, w3, w4, w5, from_w3, from_w4;
  logic t0, t1, t2, header_end;

  assign accept = in_valid && in_ready;
  assign write_word = accept && !too_long;

  assign w0 = word_count == 8'd0;
  assign w1 = word_count == 8'd1;
  assign w2 = word_count == 8'd2;
  assign w3 = word_count == 8'd3;
  assign w4 = word_count == 8'd4;
  assign w5 = word_count == 8'd5;
  assign from_w3 = |word_count[7:2] || &word_count[1:0];
  assign from_w4 = |word_count[7:2];

  // header fields, taken as the words pass
  logic mac_to_us, mac_broadcast, type_ip, type_arp, ip_ok, arp_ok;
  logic [47:0] remote_mac;
  logic [31:0] remote_ip, arp_ip;
  logic [3:0] ihl;
  logic [15:0] ip_total;
  logic signed [16:0] ip_left;
  logic signed [6:0] tcp_left;
  logic [7:0] ip_lanes, header_lanes;
  logic [3:0] tcp_base;
  logic tcp_half;
  logic [31:0] previous_high;
  logic [63:0] tcp_data;
  logic [15:0] remote_port, local_port, window;
  logic [31:0] seq, ack;
  logic [3:0] data_offset;
  logic [4:0] flags;
  logic signed [16:0] payload_length;
  logic [4:0] header_units;
  logic high_ip_match, low_ip_match;

  // the tcp header is 4 bytes off the word grid after an odd number of ip
  // option words
  assign tcp_data = tcp_half ? {in_word.data[31:0], previous_high} : in_word.data;
  assign t0 = word_count == 8'(tcp_base);
  assign high_ip_match = be16(in_word.data, 6) == port_ip[31:16];
  assign low_ip_match = be16(in_word.data, 0) == port_ip[15:0];

  // checksums: the ip one over the ip header, the tcp one over the addresses,
  // the segment and a seed for protocol and tcp length
  logic ip_sum_valid, tcp_sum_valid, ip_sum_ok, tcp_sum_ok, ip_sum_next, tcp_sum_next, tcp_sum_wait;
  logic [15:0] ip_sum, tcp_sum;
  logic [7:0] ip_keep, tcp_keep;
  logic [15:0] seed_low;

  assign header_end = positive(17'(tcp_left)) && (tcp_left[5:3] == 3'd0 || tcp_left == 7'sd8);

  always_comb begin
    ip_keep = header_lanes;
    if (w1)
      ip_keep = 8'hC0;
    else if (w2 || w3)
      ip_keep = 8'hFF;
    tcp_keep = ~header_lanes & ip_lanes;
    if (w3)
      tcp_keep = 8'hFC;
    else if (w4)
      tcp_keep = tcp_keep | 8'h03;
    seed_low = 16'd6 + ~{10'd0, ihl, 2'b00};
  end

  csum16_64 ip_checksum (
    .clk, .rst,
    .in_valid(accept && (w1 || w2 || w3 || (from_w4 && positive(17'(tcp_left))))),
    .in_start(w1),
    .in_last(from_w4 && header_end),
    .in_odd(1'b0),
    .in_data(in_word.data),
    .in_keep(ip_keep),
    .in_seed(32'd0),
    .out_valid(ip_sum_valid),
    .out_sum(ip_sum),
    .out_checksum()
  );

  csum16_64 tcp_checksum (
    .clk, .rst,
    .in_valid(accept && from_w3),
    .in_start(w3),
    .in_last(in_word.eof),
    .in_odd(1'b0),
    .in_data(in_word.data),
    .in_keep(tcp_keep),
    .in_seed({ip_total, seed_low}),
    .out_valid(tcp_sum_valid),
    .out_sum(tcp_sum),
    .out_checksum()
  );

  // frame verdict of the receive side. it is registered from the next values of the
  // checksum flags and from header fields that the last word wrote a cycle or more before
  // RX_FINISH, so it holds in RX_FINISH what the fields give in that cycle. an arp frame is
  // never a tcp one.
  logic frame_good, arp_header, tcp_header;
  logic frame_take, arp_frame, frame_options, frame_payload;
  logic keep_buffer, finish_drop, finish_take;
  logic decide_idle;

  always_comb begin
    ip_sum_next = ip_sum_valid ? ip_sum == 16'hFFFF : ip_sum_ok && !(accept && w0);
    tcp_sum_next = tcp_sum_valid ? tcp_sum == 16'hFFFF : tcp_sum_ok && !(accept && w0);
    frame_good = !mac_error && !frame_long && !frame_short;
    arp_header = frame_good && type_arp && arp_ok && (mac_to_us || mac_broadcast);
    tcp_header = frame_good && type_ip && ip_ok && mac_to_us && frame_fits && data_offset >= 4'd5 &&
                 !payload_length[16];
  end

  always_ff @(posedge clk) begin
    frame_take <= port_ip != 32'd0 && (arp_header || tcp_header && ip_sum_next && tcp_sum_next);
    arp_frame <= arp_header;
    frame_options <= flags[1] && data_offset > 4'd5;
    frame_payload <= payload_length != 17'd0 || (flags[1] && data_offset > 4'd5);
  end

  always_comb begin
    keep_buffer = !arp_frame && frame_payload;
    finish_drop = rx_state == RX_FINISH && !frame_take;
    finish_take = rx_state == RX_FINISH && frame_take && decide_idle && !remove_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_state <= RX_RECEIVE;
      word_count <= '0;
      too_long <= 1'b0;
      write_pointer <= '0;
      frame_start <= '0;
      drop_pulse <= 1'b0;
      ip_sum_ok <= 1'b0;
      tcp_sum_ok <= 1'b0;
    end else begin
      drop_pulse <= 1'b0;

      if (accept) begin
        if (write_word)
          write_pointer <= write_pointer + 9'd1;
        if (word_count != 8'hFF)
          word_count <= word_count + 8'd1;
        if (word_count == LAST_WORD)
          too_long <= 1'b1;
        if (in_word.eof) begin
          word_count <= '0;
          too_long <= 1'b0;
          rx_state <= RX_SETTLE;
        end
      end

      ip_sum_ok <= ip_sum_next;
      tcp_sum_ok <= tcp_sum_next;

      case (rx_state)
        RX_SETTLE:
          if (!tcp_sum_wait || tcp_sum_valid)
            rx_state <= RX_FINISH;
        RX_FINISH:
          if (finish_drop) begin
            drop_pulse <= 1'b1;
            write_pointer <= frame_start;
            rx_state <= RX_RECEIVE;
          end else if (finish_take) begin
            if (keep_buffer)
              frame_start <= write_pointer;
            else
              write_pointer <= frame_start;
            rx_state <= RX_RECEIVE;
          end
        default: ;
      endcase
    end
  end

  // field capture needs no reset: every flag is set on its own word
  always_ff @(posedge clk) begin
    if (accept) begin
      previous_high <= in_word.data[63:32];
      if (w0)
        mac_error <= in_error;
      else if (in_error)
        mac_error <= 1'b1;

      if (w0) begin
        mac_to_us <= {be32(in_word.data, 0), be16(in_word.data, 4)} == port_mac;
        mac_broadcast <= &in_word.data[47:0];
      end
      if (w0 || (w2 && type_arp))
        remote_mac[47:32] <= be16(in_word.data, 6);
      if (w1 || (w3 && type_arp))
        remote_mac[31:0] <= be32(in_word.data, 0);

      // ethernet type, ip version and header length, arp hardware type
      if (w1) begin
        type_ip <= be16(in_word.data, 4) == 16'h0800;
        type_arp <= be16(in_word.data, 4) == 16'h0806;
        ihl <= in_word.data[51:48];
        ip_ok <= in_word.data[55:52] == 4'd4 && in_word.data[51:48] >= 4'd5;
        arp_ok <= be16(in_word.data, 6) == 16'd1;
        tcp_left <= 7'({in_word.data[51:48], 2'b00}) - 7'd2;
        header_lanes <= lanes_below(17'(7'({in_word.data[51:48], 2'b00}) - 7'd2));
        tcp_base <= 4'd4 + ((in_word.data[51:48] - 4'd4) >> 1);
        tcp_half <= !in_word.data[48];
      end else if (positive(17'(tcp_left))) begin
        tcp_left <= tcp_left - 7'sd8;
        header_lanes <= lanes_next(17'(tcp_left));
      end

      // total length, fragment, protocol, arp sizes and operation
      if (w2) begin
        ip_total <= be16(in_word.data, 0);
        ip_left <= 17'(be16(in_word.data, 0)) - 17'sd10;
        ip_lanes <= lanes_below(17'(be16(in_word.data, 0)) - 17'sd10);
        ip_ok <= ip_ok && (be16(in_word.data, 4) & 16'h3FFF) == 16'd0 && in_word.data[63:56] == 8'd6;
        arp_ok <= arp_ok && be16(in_word.data, 0) == 16'h0800 && in_word.data[23:16] == 8'd6 &&
                  in_word.data[31:24] == 8'd4 && be16(in_word.data, 4) == 16'd1;
      end else if (positive(ip_left)) begin
        ip_left <= ip_left - 17'sd8;
        ip_lanes <= lanes_next(ip_left);
      end

      // addresses
      if (w3) begin
        remote_ip <= be32(in_word.data, 2);
        arp_ip <= be32(in_word.data, 4);
        ip_ok <= ip_ok && high_ip_match;
      end
      if (w4) begin
        ip_ok <= ip_ok && low_ip_match;
        arp_ok <= arp_ok && high_ip_match;
      end
      if (w5)
        arp_ok <= arp_ok && low_ip_match;

      // tcp header
      t1 <= t0;
      t2 <= t1;
      if (t0) begin
        remote_port <= be16(tcp_data, 2);
        local_port <= be16(tcp_data, 4);
        seq[31:16] <= be16(tcp_data, 6);
      end
      if (t1) begin
        seq[15:0] <= be16(tcp_data, 0);
        ack <= be32(tcp_data, 2);
        data_offset <= tcp_data[55:52];
        flags <= tcp_data[60:56];
        header_units <= 5'(ihl) + 5'(tcp_data[55:52]);
      end
      if (t2) begin
        window <= be16(tcp_data, 0);
        payload_length <= 17'(ip_total) - 17'({header_units, 2'b00});
      end

      if (in_word.eof) begin
        frame_long <= too_long;
        frame_short <= word_count[7:3] == 5'd0 && word_count[2:0] != 3'd7;
        frame_fits <= from_w3 && (ip_left[16] || ip_left[15:3] == 13'd0 || ip_left == 17'sd8) &&
                      (ip_lanes & ~in_word.keep) == 8'h00;
        tcp_sum_wait <= from_w3;
      end
    end
  end

  // decision, one frame at a time, while the next one is received
  typedef enum logic [3:0] {
    D_CLEAR,
    D_IDLE,
    D_WALK,
    D_LOOKUP,
    D_EVENT,
    D_VERDICT,
    D_INSERT,
    D_RESET,
    D_ARP,
    D_DELIVER,
    D_FIN,
    D_REMOVE,
    D_REMOVE_WRITE
  } decide_state_t;

  decide_state_t decide_state;
  logic [8:0] decide_start;
  logic [47:0] decide_mac;
  logic [31:0] decide_ip, decide_arp_ip, decide_seq, decide_ack;
  logic [15:0] decide_remote_port, decide_local_port, decide_window;
  logic [4:0] decide_flags;
  logic [10:0] decide_length;
  logic [4:0] decide_payload_word;
  logic decide_shift, decide_listen, decide_hit;
  logic [31:0] reset_seq, reset_ack;
  local_t pending_conn;
  logic pending_life;
  logic [7:0] clear_index;

  assign decide_idle = decide_state == D_IDLE;

  // option walk, one byte a cycle from the buffer copy of the header. the
  // bytes come from the probe register, which holds the read word one cycle
  // after the EBR, so each buffer word costs two wait cycles.
  typedef enum logic [1:0] {
    OPTION_KIND,
    OPTION_LENGTH,
    OPTION_BODY,
    OPTION_STOP
  } option_state_t;

  option_state_t option_state;
  logic walk_drain, option_valid, option_mss, option_wscale;
  logic [1:0] walk_wait;
  logic [7:0] walk_word;
  logic [2:0] walk_lane;
  logic [5:0] walk_left;
  logic [7:0] option_byte, option_left, option_data;
  logic mss_present, wscale_present;
  logic [15:0] mss_value;
  logic [3:0] wscale_value;

  // lookup probes: address, read, register, compare in two halves, decide
  logic probe_issue, probe_read, probe_compare, probe_check, probe_found, probe_room, remove_mode;
  logic [7:0] probe_address, probe_read_slot, probe_compare_slot, probe_check_slot, hit_slot, free_slot;
  logic probe_check_used, probe_key_high, probe_key_low, probe_conn_equal;
  local_t probe_check_conn;
  logic [4:0] probe_issued, probe_compared;
  logic [64:0] probe_entry;
  logic probe_match, probe_done;
  local_t hit_conn;

  assign probe_issue = (decide_state == D_LOOKUP || decide_state == D_REMOVE) && probe_issued != 5'(PROBES) &&
                       !probe_found;
  assign probe_done = probe_found || probe_compared == 5'(PROBES);
  assign probe_match = probe_check_used && (remove_mode ? probe_conn_equal : probe_key_high && probe_key_low);

  // delivery
  logic deliver_busy, deliver_primed, deliver_first, deliver_inflight, deliver_shift;
  logic deliver_grant, deliver_take, deliver_emit, deliver_restart, deliver_last;

  // output skid, so that out_ready only moves words between its two registers
  word_t emit_word;
  word_t spill_word;
  conn_t spill_conn;
  logic spill_life;
  logic spill_valid;
  logic out_pop;
  logic [8:0] deliver_fetch, deliver_consume;
  logic [10:0] deliver_left;
  local_t deliver_conn;
  logic deliver_life;
  logic [63:0] deliver_previous;

  // table writes wait for a cycle in which no word can arrive
  logic table_write, table_insert;
  logic [7:0] table_slot;

  always_comb begin
    table_insert = decide_state == D_INSERT;
    table_write = !in_ready && (decide_state == D_CLEAR || table_insert ||
                                (decide_state == D_REMOVE_WRITE && probe_found));
    table_slot = decide_state == D_CLEAR ? clear_index : table_insert ? free_slot : hit_slot;
  end

  // memory ports
  always_comb begin
    write_enable = table_write || write_word;
    if (table_write) begin
      write_address = {1'b1, table_slot};
      write_data = {7'd0, table_insert, decide_ip, decide_remote_port, in_word.data[15:7], pending_conn};
    end else begin
      write_address = {1'b0, write_pointer[7:0]};
      write_data = {8'd0, in_word.data};
    end

    if (probe_issue)
      read_address = {1'b1, probe_address};
    else if (decide_state == D_WALK)
      read_address = {1'b0, decide_start[7:0] + walk_word};
    else
      read_address = {1'b0, deliver_fetch[7:0]};
  end

  // space in the ring: the oldest word still needed belongs to the delivery,
  // then to the frame being decided, then to the frame being received
  logic [8:0] oldest, used;
  logic receive_next, table_next, decide_holds;

  always_comb begin
    decide_holds = !(decide_state == D_IDLE || decide_state == D_CLEAR || decide_state == D_REMOVE ||
                     decide_state == D_REMOVE_WRITE || decide_state == D_FIN);
    if (deliver_busy)
      oldest = deliver_consume;
    else if (decide_holds)
      oldest = decide_start;
    else
      oldest = frame_start;
    used = write_pointer - oldest;
    receive_next = (rx_state == RX_RECEIVE && !(accept && in_word.eof)) || finish_drop || finish_take;
    table_next = decide_state == D_CLEAR || decide_state == D_INSERT || decide_state == D_REMOVE_WRITE;
  end

  always_ff @(posedge clk) begin
    if (rst)
      in_ready <= 1'b0;
    else
      in_ready <= receive_next && !table_next &&
                  ((accept && word_count == LAST_WORD) || too_long || used <= 9'd254);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_state <= D_CLEAR;
      clear_index <= '0;
      segment_valid <= 1'b0;
      arp_valid <= 1'b0;
      reset_valid <= 1'b0;
      remove_ready <= 1'b0;
      probe_read <= 1'b0;
      probe_compare <= 1'b0;
      probe_check <= 1'b0;
      option_valid <= 1'b0;
      deliver_busy <= 1'b0;
      deliver_inflight <= 1'b0;
      out_valid <= 1'b0;
      spill_valid <= 1'b0;
      fin_valid <= 1'b0;
    end else begin
      remove_ready <= 1'b0;
      probe_read <= probe_issue;
      probe_compare <= probe_read;
      probe_check <= probe_compare;
      option_valid <= 1'b0;

      // probe pipeline
      if (probe_issue) begin
        probe_address <= probe_address + 8'd1;
        probe_issued <= probe_issued + 5'd1;
      end
      probe_read_slot <= probe_address;
      probe_compare_slot <= probe_read_slot;
      probe_entry <= read_data[64:0];
      // the 48-bit key is compared in two registered halves, so that the
      // decision below reads three flip-flops
      probe_check_slot <= probe_compare_slot;
      probe_check_used <= probe_entry[64];
      probe_check_conn <= probe_entry[6:0];
      probe_key_high <= probe_entry[63:40] == decide_ip[31:8];
      probe_key_low <= probe_entry[39:16] == {decide_ip[7:0], decide_remote_port};
      probe_conn_equal <= probe_entry[6:0] == remove.conn;
      if (probe_check && !probe_found) begin
        probe_compared <= probe_compared + 5'd1;
        if (probe_match) begin
          probe_found <= 1'b1;
          hit_slot <= probe_check_slot;
          hit_conn <= probe_check_conn;
        end else if (!probe_check_used && !probe_room) begin
          probe_room <= 1'b1;
          free_slot <= probe_check_slot;
        end
      end

      // option bytes
      if (option_valid) begin
        case (option_state)
          OPTION_KIND:
            if (option_byte == 8'd0)
              option_state <= OPTION_STOP;
            else if (option_byte != 8'd1)
              option_state <= OPTION_LENGTH;
          OPTION_LENGTH: begin
            option_mss <= option_data == 8'd2 && option_byte == 8'd4;
            option_wscale <= option_data == 8'd3 && option_byte == 8'd3;
            option_left <= option_byte - 8'd2;
            if (option_byte < 8'd2)
              option_state <= OPTION_STOP;
            else if (option_byte == 8'd2)
              option_state <= OPTION_KIND;
            else
              option_state <= OPTION_BODY;
          end
          OPTION_BODY: begin
            option_left <= option_left - 8'd1;
            if (option_left == 8'd1) begin
              if (option_mss) begin
                mss_present <= 1'b1;
                mss_value <= {option_data, option_byte};
              end
              if (option_wscale) begin
                wscale_present <= 1'b1;
                wscale_value <= option_byte[3:0] | {4{option_byte[7:4] != 4'd0}};
              end
              option_state <= OPTION_KIND;
            end
          end
          default: ;
        endcase
        option_data <= option_byte;
      end

      case (decide_state)
        D_CLEAR: begin
          if (table_write) begin
            clear_index <= clear_index + 8'd1;
            if (clear_index == 8'hFF)
              decide_state <= D_IDLE;
          end
        end

        D_IDLE: begin
          // options from byte 34 + 4 ihl up to the payload. the walk is read only in D_WALK,
          // so it is loaded in every idle cycle, which keeps the frame verdict off its enables
          walk_word <= 8'((7'd34 + 7'({ihl, 2'b00})) >> 3);
          walk_lane <= ihl[0] ? 3'd6 : 3'd2;
          walk_left <= 6'({data_offset - 4'd5, 2'b00});
          walk_wait <= 2'd2;
          walk_drain <= 1'b0;
          option_state <= OPTION_KIND;
          probe_issued <= '0;
          probe_compared <= '0;
          probe_found <= 1'b0;
          probe_room <= 1'b0;
          // the remove taken in this cycle is done, and the fifo shows its next entry only a cycle later
          if (remove_valid && !remove_ready) begin
            remove_mode <= 1'b1;
            probe_address <= bucket(remove.remote_ip, remove.remote_port);
            decide_state <= D_REMOVE;
          end else if (finish_take) begin
            remove_mode <= 1'b0;
            probe_address <= bucket(remote_ip, remote_port);
            decide_start <= frame_start;
            decide_mac <= remote_mac;
            decide_ip <= remote_ip;
            decide_arp_ip <= arp_ip;
            decide_seq <= seq;
            decide_ack <= ack;
            decide_remote_port <= remote_port;
            decide_local_port <= local_port;
            decide_window <= window;
            decide_flags <= flags;
            decide_length <= payload_length[10:0];
            decide_payload_word <= 5'((7'd7 + 7'({header_units, 1'b0})) >> 2);
            decide_shift <= !header_units[0];
            decide_listen <= local_port == listen_port;
            reset_seq <= flags[4] ? ack : 32'd0;
            reset_ack <= flags[4] ? 32'd0 :
                         seq + 32'(payload_length[10:0] + {flags[1] & flags[0], flags[1] ^ flags[0]});
            mss_present <= 1'b0;
            wscale_present <= 1'b0;
            mss_value <= '0;
            wscale_value <= '0;
            if (arp_frame) begin
              arp_valid <= 1'b1;
              decide_state <= D_ARP;
            end else if (frame_options) begin
              decide_state <= D_WALK;
            end else begin
              decide_state <= D_LOOKUP;
            end
          end
        end

        D_WALK: begin
          if (walk_drain) begin
            if (!option_valid)
              decide_state <= D_LOOKUP;
          end else if (walk_wait != 2'd0) begin
            walk_wait <= walk_wait - 2'd1;
          end else begin
            option_byte <= probe_entry[8 * walk_lane +: 8];
            option_valid <= 1'b1;
            walk_lane <= walk_lane + 3'd1;
            walk_left <= walk_left - 6'd1;
            if (walk_left == 6'd1)
              walk_drain <= 1'b1;
            else if (walk_lane == 3'd7) begin
              walk_word <= walk_word + 8'd1;
              walk_wait <= 2'd2;
            end
          end
        end

        D_LOOKUP: begin
          if (probe_done) begin
            decide_hit <= probe_found && decide_listen;
            if (probe_found && decide_listen) begin
              segment_valid <= 1'b1;
              decide_state <= D_EVENT;
            end else if (decide_flags[1] && !decide_flags[4] && !decide_flags[2] && !decide_flags[0] &&
                         decide_listen && probe_room) begin
              segment_valid <= 1'b1;
              decide_state <= D_EVENT;
            end else if (decide_flags[2]) begin
              decide_state <= D_IDLE;
            end else begin
              reset_valid <= 1'b1;
              decide_state <= D_RESET;
            end
          end
        end

        D_EVENT: begin
          if (segment_ready) begin
            segment_valid <= 1'b0;
            decide_state <= D_VERDICT;
          end
        end

        D_VERDICT: begin
          if (verdict_valid) begin
            pending_conn <= verdict.conn;
            pending_life <= verdict.life;
            if (!decide_hit) begin
              if (verdict.deliver)
                decide_state <= D_INSERT;
              else begin
                reset_valid <= 1'b1;
                decide_state <= D_RESET;
              end
            end else if (verdict.deliver && decide_length != 11'd0) begin
              decide_state <= D_DELIVER;
            end else if (verdict.deliver && decide_flags[0]) begin
              decide_state <= D_FIN;
            end else begin
              decide_state <= D_IDLE;
            end
          end
        end

        D_INSERT: begin
          if (table_write)
            decide_state <= D_IDLE;
        end

        D_DELIVER: begin
          if (!deliver_busy)
            decide_state <= decide_flags[0] ? D_FIN : D_IDLE;
        end

        // the fin is reported once every payload word before it has been taken
        D_FIN: begin
          if (!deliver_busy && !out_valid)
            fin_valid <= 1'b1;
          if (fin_valid && fin_ready) begin
            fin_valid <= 1'b0;
            decide_state <= D_IDLE;
          end
        end

        D_ARP: begin
          if (arp_ready) begin
            arp_valid <= 1'b0;
            decide_state <= D_IDLE;
          end
        end

        D_RESET: begin
          if (reset_ready) begin
            reset_valid <= 1'b0;
            decide_state <= D_IDLE;
          end
        end

        D_REMOVE: begin
          if (probe_done)
            decide_state <= D_REMOVE_WRITE;
        end

        D_REMOVE_WRITE: begin
          if (table_write || !probe_found) begin
            remove_ready <= 1'b1;
            decide_state <= D_IDLE;
          end
        end

        default: decide_state <= D_IDLE;
      endcase

      // payload, one word a cycle; a word that finds the output full is
      // fetched again, because the read port cannot hold it
      if (decide_state == D_DELIVER && !deliver_busy) begin
        deliver_busy <= 1'b1;
        deliver_fetch <= decide_start + 9'(decide_payload_word);
        deliver_consume <= decide_start + 9'(decide_payload_word);
        deliver_left <= decide_length;
        deliver_shift <= decide_shift;
        deliver_conn <= pending_conn;
        deliver_life <= pending_life;
        deliver_primed <= 1'b0;
        deliver_first <= 1'b1;
      end else begin
        if (deliver_grant)
          deliver_fetch <= deliver_fetch + 9'd1;
        if (deliver_take) begin
          deliver_consume <= deliver_consume + 9'd1;
          deliver_previous <= read_data[63:0];
          deliver_primed <= 1'b1;
        end
        if (deliver_restart)
          deliver_fetch <= deliver_consume;
        if (deliver_emit) begin
          deliver_first <= 1'b0;
          deliver_left <= deliver_left - 11'd8;
          if (deliver_last)
            deliver_busy <= 1'b0;
        end
      end
      deliver_inflight <= deliver_grant && !deliver_restart && !(deliver_emit && deliver_last);

      if (out_pop || !out_valid) begin
        out_valid <= spill_valid || deliver_emit;
        spill_valid <= 1'b0;
      end else if (deliver_emit) begin
        spill_valid <= 1'b1;
      end
    end
  end

  always_comb begin
    deliver_grant = deliver_busy && !probe_issue && decide_state != D_WALK;
    deliver_last = deliver_left <= 11'd8;
    deliver_take = deliver_inflight && (!deliver_primed || !spill_valid);
    deliver_emit = deliver_take && deliver_primed;
    deliver_restart = deliver_inflight && !deliver_take;
  end

  assign out_pop = out_valid && out_ready;

  always_comb begin
    emit_word.data = deliver_shift ? {read_data[47:0], deliver_previous[63:48]} :
                                     {read_data[15:0], deliver_previous[63:16]};
    emit_word.keep = lanes_below(17'(deliver_left));
    emit_word.sof = deliver_first;
    emit_word.eof = deliver_last;
  end

  // a word is emitted only while the spill register is empty
  always_ff @(posedge clk) begin
    if (out_pop || !out_valid) begin
      if (spill_valid) begin
        out_word <= spill_word;
        out_conn <= spill_conn;
        out_life <= spill_life;
      end else if (deliver_emit) begin
        out_word <= emit_word;
        out_conn <= {PORT, deliver_conn};
        out_life <= deliver_life;
      end
    end else if (deliver_emit) begin
      spill_word <= emit_word;
      spill_conn <= {PORT, deliver_conn};
      spill_life <= deliver_life;
    end
  end

  // interface structs
  always_comb begin
    segment.conn = hit_conn;
    segment.lookup_hit = decide_hit;
    segment.seq = decide_seq;
    segment.ack = decide_ack;
    segment.window = decide_window;
    segment.fin = decide_flags[0];
    segment.syn = decide_flags[1];
    segment.rst = decide_flags[2];
    segment.psh = decide_flags[3];
    segment.ack_flag = decide_flags[4];
    segment.payload_length = 16'(decide_length);
    segment.mss_present = mss_present;
    segment.mss = mss_value;
    segment.wscale_present = wscale_present;
    segment.wscale = wscale_value;
    segment.remote_mac = decide_mac;
    segment.remote_ip = decide_ip;
    segment.remote_port = decide_remote_port;
    segment.local_port = decide_local_port;

    fin_conn = pending_conn;
    fin_life = pending_life;

    arp.mac = decide_mac;
    arp.ip = decide_arp_ip;

    reset_out.remote_mac = decide_mac;
    reset_out.remote_ip = decide_ip;
    reset_out.remote_port = decide_remote_port;
    reset_out.local_port = decide_local_port;
    reset_out.seq = reset_seq;
    reset_out.ack = reset_ack;
    reset_out.ack_flag = !decide_flags[4];
  end

endmodule
