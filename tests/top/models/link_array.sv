`timescale 1ns / 1ps

module link_array #(
  parameter int SLOTS = 64,
  parameter int SLOT_WORDS = 260,
  parameter int RETURN_WORDS = 4096
) (
  output logic       link_l_clk,
  output logic [3:0] link_l_data,
  output logic       link_r_clk,
  output logic [3:0] link_r_data,
  input  logic       link_ret
);

  localparam real UI = 1000.0 / 600.0;
  localparam logic [63:0] MARKER = 64'hf8f8_f8f8_f8f8_f8f8;
  localparam logic [63:0] FILL_UNLOCKED = 64'h5555_5555_5555_5555;
  localparam logic [63:0] FILL_LOCKED = 64'h5a5a_5a5a_5a5a_5a5a;
  localparam int MARKER_THRESHOLD = 2048 - 259;

  // sender controls: mode 0 trains, 1 runs items, 2 sends zeros without markers
  int mode /*verilator public_flat_rw*/ = 0;
  bit fill_locked /*verilator public_flat_rw*/ = 1'b0;
  int lane_skew_ps [8] /*verilator public_flat_rw*/;
  int side_skew_ps [2] /*verilator public_flat_rw*/;
  bit clock_enable [2] /*verilator public_flat_rw*/;
  int drop_markers /*verilator public_flat_rw*/ = 0;
  int offset_ppb /*verilator public_flat_rw*/ = 0;

  // items to send, one per slot
  logic [64*SLOT_WORDS-1:0] item_data [SLOTS] /*verilator public_flat_rw*/;
  int item_words [SLOTS] /*verilator public_flat_rw*/;
  int item_idle [SLOTS] /*verilator public_flat_rw*/;
  int items_written /*verilator public_flat_rw*/ = 0;
  int items_sent /*verilator public_flat_rw*/ = 0;
  int items_started /*verilator public_flat_rw*/ = 0;
  longint words_sent /*verilator public_flat_rw*/ = 0;
  int markers_sent /*verilator public_flat_rw*/ = 0;
  int markers_dropped /*verilator public_flat_rw*/ = 0;

  // return pair
  int return_phase_ps /*verilator public_flat_rw*/ = 833;
  logic [63:0] return_ring [RETURN_WORDS] /*verilator public_flat_rw*/;
  int return_written /*verilator public_flat_rw*/ = 0;
  int return_read /*verilator public_flat_rw*/ = 0;
  int return_overflows /*verilator public_flat_rw*/ = 0;
  bit return_locked /*verilator public_flat_rw*/ = 1'b0;
  int return_relocks /*verilator public_flat_rw*/ = 0;
  int return_markers /*verilator public_flat_rw*/ = 0;
  int return_fill_unlocked /*verilator public_flat_rw*/ = 0;
  int return_fill_locked /*verilator public_flat_rw*/ = 0;
  int return_idle /*verilator public_flat_rw*/ = 0;
  int return_marker_gap_max /*verilator public_flat_rw*/ = 0;
  int return_since_marker /*verilator public_flat_rw*/ = 0;
  bit return_hunt /*verilator public_flat_rw*/ = 1'b0;

  initial begin
    for (int i = 0; i < 8; i++)
      lane_skew_ps[i] = 0;
    side_skew_ps[0] = 0;
    side_skew_ps[1] = 0;
    clock_enable[0] = 1'b1;
    clock_enable[1] = 1'b1;
    for (int i = 0; i < SLOTS; i++) begin
      item_data[i] = '0;
      item_words[i] = 0;
      item_idle[i] = 0;
    end
    for (int i = 0; i < RETURN_WORDS; i++)
      return_ring[i] = '0;
  end

  // word source
  int block_position = 0;
  int since_marker = 0;
  int item_position = 0;
  bit in_item = 0;
  int idle_run = 0;

  function automatic logic [63:0] marker_or_drop();
    since_marker = 1;
    if (drop_markers > 0) begin
      drop_markers = drop_markers - 1;
      markers_dropped = markers_dropped + 1;
      return 64'h0;
    end
    markers_sent = markers_sent + 1;
    return MARKER;
  endfunction

  function automatic logic [63:0] next_word();
    logic [63:0] word;
    int slot;
    if (mode == 2) begin
      in_item = 0;
      return 64'h0;
    end
    if (mode == 0) begin
      in_item = 0;
      idle_run = 0;
      word = block_position == 0 ? marker_or_drop() : (fill_locked ? FILL_LOCKED : FILL_UNLOCKED);
      block_position = (block_position + 1) % 16;
      return word;
    end
    block_position = 0;
    if (!in_item) begin
      if (since_marker >= MARKER_THRESHOLD)
        return marker_or_drop();
      if (items_written == items_sent) begin
        since_marker = since_marker + 1;
        idle_run = idle_run + 1;
        return 64'h0;
      end
      in_item = 1;
      item_position = 0;
      // idle words since the last item ended, markers not counted
      item_idle[items_sent % SLOTS] = idle_run;
      idle_run = 0;
      items_started = items_started + 1;
    end
    slot = items_sent % SLOTS;
    word = item_data[slot][64*item_position +: 64];
    item_position = item_position + 1;
    since_marker = since_marker + 1;
    if (item_position >= item_words[slot]) begin
      in_item = 0;
      items_sent = items_sent + 1;
    end
    return word;
  endfunction

  // word clock; the words and their start times go to a ring that each lane
  // and each side clock reads at its own pace, so that no process has to
  // keep more than one edge pending
  localparam int RING = 64;

  logic [63:0] word_ring [RING];
  real time_ring [RING];
  longint published = 0;
  event word_event;
  real word_time = 20.0;

  initial begin
    forever begin
      #(word_time - $realtime);
      word_ring[published % RING] = next_word();
      time_ring[published % RING] = word_time;
      published = published + 1;
      words_sent = words_sent + 1;
      -> word_event;
      word_time = word_time + 8.0 * UI * (1.0 + offset_ppb * 1.0e-9);
    end
  end

  wire [7:0] lane_bits;

  for (genvar lane = 0; lane < 8; lane++) begin : lane_out
    logic pin = 1'b0;
    longint index = 0;
    logic [7:0] data;
    real target;

    assign lane_bits[lane] = pin;

    initial
      forever begin
        while (index >= published)
          @(word_event);
        data = clock_enable[lane / 4] ? word_ring[index % RING][8*lane +: 8] : 8'h00;
        for (int b = 0; b < 8; b++)
          if (data[b] != pin) begin
            target = time_ring[index % RING] + (side_skew_ps[lane / 4] + lane_skew_ps[lane]) * 1.0e-3 + b * UI;
            if (target > $realtime)
              #(target - $realtime);
            pin = data[b];
          end
        index = index + 1;
      end
  end

  // side clocks centred in the bits; the right one also times the return pair
  logic sample_clock = 1'b0;
  logic [1:0] clocks = 2'b00;

  for (genvar side = 0; side < 2; side++) begin : clock_out
    longint index = 0;
    real target;

    initial
      forever begin
        while (index >= published)
          @(word_event);
        if (clock_enable[side])
          for (int b = 0; b < 8; b++) begin
            target = time_ring[index % RING] + side_skew_ps[side] * 1.0e-3 + UI / 2.0 + b * UI;
            if (target > $realtime)
              #(target - $realtime);
            clocks[side] = b % 2 == 0;
            if (side == 1) begin
              target = target + return_phase_ps * 1.0e-3;
              #(target - $realtime);
              sample_clock = !sample_clock;
            end
          end
        index = index + 1;
      end
  end

  assign link_l_data = lane_bits[3:0];
  assign link_r_data = lane_bits[7:4];
  assign link_l_clk = clocks[0];
  assign link_r_clk = clocks[1];

  // return pair, one sample a bit at the chosen phase after each clock edge
  logic [63:0] shift = '0;
  int bit_count = 0;

  // Each word is held for one word time and dropped if the receiver locks
  // again meanwhile, so that the words cut across a new alignment after the
  // image restarts its return pair never reach the queue.
  logic [63:0] held_word = '0;
  bit held_valid = 0;
  int message_left = 0;

  always @(sample_clock) begin
    shift = {link_ret === 1'b1, shift[63:1]};
    bit_count = bit_count + 1;
    if (shift == MARKER && (!return_locked || bit_count != 64 || return_hunt)) begin
      if (return_locked && bit_count != 64)
        return_relocks = return_relocks + 1;
      return_locked = 1'b1;
      return_hunt = 1'b0;
      held_valid = 0;
      message_left = 0;
      bit_count = 64;
    end
    if (return_locked && bit_count == 64) begin
      bit_count = 0;
      if (held_valid)
        take_word(held_word);
      held_word = shift;
      held_valid = 1;
    end else if (bit_count >= 64)
      bit_count = 0;
  end

  // Fill words are told from message words by position, so a message word
  // that happens to equal a fill word is passed on with its message.
  function automatic int message_words(input logic [63:0] header);
    case (header[63:56])
      8'h80: return 10 + (int'(header[10:0]) + 7) / 8;
      8'h90, 8'ha0, 8'hb0: return 2;
      default: return 1;
    endcase
  endfunction

  task automatic push_word(input logic [63:0] word);
    if (return_written - return_read >= RETURN_WORDS)
      return_overflows = return_overflows + 1;
    return_ring[return_written % RETURN_WORDS] = word;
    return_written = return_written + 1;
  endtask

  task automatic take_word(input logic [63:0] word);
    return_since_marker = return_since_marker + 1;
    if (message_left > 0) begin
      push_word(word);
      message_left = message_left - 1;
    end else if (word == MARKER) begin
      return_markers = return_markers + 1;
      if (return_since_marker > return_marker_gap_max && return_markers > 1)
        return_marker_gap_max = return_since_marker;
      return_since_marker = 0;
    end else if (word == FILL_UNLOCKED)
      return_fill_unlocked = return_fill_unlocked + 1;
    else if (word == FILL_LOCKED)
      return_fill_locked = return_fill_locked + 1;
    else if (word == 64'h0)
      return_idle = return_idle + 1;
    else begin
      push_word(word);
      message_left = message_words(word) - 1;
    end
  endtask

endmodule
