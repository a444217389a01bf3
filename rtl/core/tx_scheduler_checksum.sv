module tx_scheduler_checksum (
  input  logic        clk,
  input  logic        rst,

  // bytes past the end of a run are zero
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [63:0] in_data,

  // one's complement sum of the run, not inverted
  output logic        out_valid,
  output logic [15:0] out_sum
);

  // 16-bit words with byte 0 in the high half
  logic [15:0] lane [4];

  always_comb begin
    for (int i = 0; i < 4; i++)
      lane[i] = {in_data[16 * i +: 8], in_data[16 * i + 8 +: 8]};
  end

  // lane pairs
  logic        pair_valid;
  logic        pair_last;
  logic [16:0] pair_low;
  logic [16:0] pair_high;

  always_ff @(posedge clk) begin
    if (rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= in_valid;
    pair_last <= in_last;
    pair_low <= lane[0] + lane[1];
    pair_high <= lane[2] + lane[3];
  end

  // word sum
  logic        word_valid;
  logic        word_last;
  logic [17:0] word_sum;

  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= pair_valid;
    word_last <= pair_last;
    word_sum <= pair_low + pair_high;
  end

  // 26 bits hold a run of 1,514 bytes, 190 words of at most 4 x 0xffff.
  // the last word of a run clears the running sum, so no run needs a start
  logic [25:0] running;
  logic [25:0] running_next;
  logic [25:0] total;
  logic        total_done;

  assign running_next = running + 26'(word_sum);

  always_ff @(posedge clk) begin
    if (rst)
      total_done <= 1'b0;
    else
      total_done <= word_valid & word_last;
    if (rst || word_valid && word_last)
      running <= 26'd0;
    else if (word_valid)
      running <= running_next;
    if (word_valid && word_last)
      total <= running_next;
  end

  // end-around carry in two steps
  logic [16:0] folded;
  logic        folded_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      folded_done <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      folded_done <= total_done;
      out_valid <= folded_done;
    end
    if (total_done)
      folded <= 17'(total[25:16]) + 17'(total[15:0]);
    if (folded_done)
      out_sum <= folded[15:0] + 16'(folded[16]);
  end

endmodule
