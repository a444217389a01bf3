module tx_scheduler_gearbox (
  input  logic        clk,
  input  logic        rst,

  // in_last marks the last word of a frame or checksum run
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [2:0]  in_lane,
  input  logic [3:0]  in_count,
  input  logic        in_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_first,
  output logic        out_last,

  // out_valid of the words emitted while send is high, its own flip-flop
  input  logic        send,
  output logic        send_valid
);

  // working word, an empty word has a zero count
  logic [63:0] word_data;
  logic [2:0]  word_lane;
  logic [3:0]  word_count;
  logic        word_last;

  // bytes not yet sent, from lane 0
  logic [63:0] residue;
  logic [2:0]  residue_count;
  logic        first;

  // the last word overflowed its output word, and the residue ends the run
  logic        flush;

  logic        advance;
  logic [3:0]  take;
  logic        last;
  logic [3:0]  total;
  logic        emit;
  logic        emit_last;
  logic        pop;
  logic [2:0]  rotation;
  logic [63:0] rotated;
  logic [63:0] merged;
  logic [7:0]  keep_next;

  // a word is taken whole, since a run never ends inside an input word
  assign advance = ~out_valid | out_ready;
  assign take = flush ? 4'd0 : word_count;
  assign last = flush | word_last;
  assign total = 4'(residue_count) + take;
  assign emit = total[3] | (last & |total);
  assign emit_last = last & |total & ~(total[3] & |total[2:0]);
  assign pop = advance & ~flush;

  // place the next word byte at the lane after the residue
  assign rotation = residue_count - word_lane;

  // byte rotation in three steps of one, two and four lanes
  logic [63:0] rotate_one, rotate_two;
  logic [7:0] residue_lanes;

  assign rotate_one = rotation[0] ? {word_data[55:0], word_data[63:56]} : word_data;
  assign rotate_two = rotation[1] ? {rotate_one[47:0], rotate_one[63:48]} : rotate_one;
  assign rotated = rotation[2] ? {rotate_two[31:0], rotate_two[63:32]} : rotate_two;

  always_comb begin
    for (int unsigned j = 0; j < 8; j++) begin
      residue_lanes[j] = 3'(j) < residue_count;
      merged[8 * j +: 8] = residue_lanes[j] ? residue[8 * j +: 8] : rotated[8 * j +: 8];
      keep_next[j] = total[3] | (4'(j) < total);
    end
  end

  // the working word is loaded straight from the input as it empties, so
  // in_ready follows out_ready in the same cycle
  assign in_ready = pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= 4'd0;
      word_last <= 1'b0;
    end else if (pop) begin
      word_lane <= in_lane;
      word_count <= in_valid ? in_count : 4'd0;
      word_last <= in_valid & in_last;
    end
    if (pop)
      word_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 1'b1;
      flush <= 1'b0;
      residue_count <= 3'd0;
    end else if (advance) begin
      residue_count <= emit_last ? 3'd0 : total[2:0];
      flush <= last & total[3] & |total[2:0];
      if (emit)
        first <= emit_last;
    end
    // a residue lane that stays is held by its enable instead of a mux
    for (int unsigned j = 0; j < 8; j++)
      if (advance && (total[3] || !residue_lanes[j]))
        residue[8 * j +: 8] <= rotated[8 * j +: 8];
  end

  // output register, lanes past the last byte are zero so that a checksum
  // can take the words without a mask
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      send_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= emit;
      send_valid <= emit && send;
    end
    if (advance) begin
      for (int unsigned j = 0; j < 8; j++)
        out_data[8 * j +: 8] <= keep_next[j] ? merged[8 * j +: 8] : 8'h00;
      out_keep <= keep_next;
      out_first <= first;
      out_last <= emit_last;
    end
  end

endmodule
