module pdu_builder_alloc (
  input  logic       clk,
  input  logic       rst,

  // blocks sent ahead to the engine's two spare slots
  output logic       fill_valid,
  output logic [4:0] fill_block,

  // take, registered in the engine
  input  logic       taken,
  input  logic [4:0] taken_block,
  input  logic       taken_response,

  // response block given back
  output logic       response_freed,

  // block release from tx_scheduler
  input  logic       release_valid,
  input  logic [4:0] release_block,
  output logic       release_error,

  output logic       empty,
  output logic [5:0] free_count
);

  logic [31:0] free;
  logic [31:0] used;
  logic [31:0] response_held;
  logic [1:0]  held;

  logic [31:0] lowest;
  logic [4:0]  lowest_block;
  logic        refill;
  logic        mark;

  // the engine's take is registered again on arrival, so the long net from the engine ends at
  // a flip-flop. the allocator therefore sees a take two cycles after it was made
  logic       recorded;
  logic [4:0] recorded_block;
  logic       recorded_response;
  logic        release_good;
  logic        release_response;

  // a release is registered on the way in, so that the bitmap logic has no net from
  // tx_scheduler. a block is never given back within two cycles of its take, so the release
  // still finds the block marked used and its response mark written.
  // the block number is also registered as two one-hot halves of one LUT each, so that
  // every bitmap bit decides its own release and only the counters wait for the or
  logic       returned_valid;
  logic [4:0] returned_block;
  logic [3:0] returned_low;
  logic [7:0] returned_high;
  logic [31:0] returning;

  // lowest free block, isolated with the carry chain and then encoded
  assign lowest = free & ~(free - 32'd1);

  always_comb begin
    lowest_block = '0;
    for (int i = 0; i < 32; i++)
      if (lowest[i])
        lowest_block = lowest_block | 5'(i);
  end

  // held counts the blocks sent to the engine and not yet recorded as taken, fills in flight
  // included, so the two spare slots never overflow
  assign refill = (held != 2'd2 || recorded) && free != '0;
  assign mark = recorded && recorded_response;

  // only a block in a PDU can be released
  always_comb
    for (int i = 0; i < 32; i++)
      returning[i] = returned_low[i % 4] && returned_high[i / 4] && used[i];

  assign release_good = |returning;
  assign release_response = |(returning & response_held);

  always_ff @(posedge clk) begin
    returned_block <= release_block;
    returned_high <= 8'(1) << release_block[4:2];
    recorded_block <= taken_block;
    recorded_response <= taken_response;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
      used <= '0;
      response_held <= '0;
      held <= '0;
      fill_valid <= 1'b0;
      response_freed <= 1'b0;
      release_error <= 1'b0;
      returned_valid <= 1'b0;
      returned_low <= '0;
      recorded <= 1'b0;
      empty <= 1'b0;
    end else begin
      returned_valid <= release_valid;
      returned_low <= release_valid ? 4'(1) << release_block[1:0] : '0;
      recorded <= taken;
      release_error <= returned_valid && !release_good;
      response_freed <= release_response;

      fill_valid <= refill;
      held <= held + 2'(refill) - 2'(recorded);

      free <= (refill ? free & (free - 32'd1) : free) | returning;
      used <= (used | (recorded ? 32'(1) << recorded_block : '0)) & ~returning;
      response_held <= (response_held | (mark ? 32'(1) << recorded_block : '0)) & ~(returning & response_held);

      // nothing in the bitmap, in flight or in the engine's slots
      empty <= free == '0 && !release_good && (held == 2'd0 || (held == 2'd1 && recorded));
    end
  end

  always_ff @(posedge clk)
    fill_block <= lowest_block;

  always_ff @(posedge clk) begin
    if (rst)
      free_count <= 6'd32;
    else
      free_count <= free_count + 6'(release_good) - 6'(recorded);
  end

`ifndef SYNTHESIS
  logic [31:0] taken_last;

  always @(posedge clk) begin
    taken_last <= !rst && taken ? 32'(1) << taken_block : '0;
    if (!rst && returned_valid && ((taken && taken_block == returned_block) || taken_last[returned_block]))
      $error("pdu_builder_alloc: block %0d given back within two cycles of its take", returned_block);
  end
`endif

endmodule
