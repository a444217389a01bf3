module pdu_builder_alloc #(
  parameter int RESPONSE_BLOCKS = 5
) (
  input  logic       clk,
  input  logic       rst,

  // next block, taken out of the bitmap ahead of use
  output logic       spare_valid,
  output logic [4:0] spare_block,
  input  logic       take,
  input  logic       take_linked,
  input  logic [4:0] take_after,
  input  logic       take_response,

  // response reserve
  input  logic       response_claim,
  output logic       response_room,

  // chain table write
  output logic       chain_write,
  output logic [4:0] chain_address,
  output logic [4:0] chain_data,

  // block release from tx_scheduler
  input  logic       release_valid,
  input  logic [4:0] release_block,
  output logic       release_error,

  output logic       empty,
  output logic [5:0] free_count
);

  localparam int COUNT_BITS = $clog2(RESPONSE_BLOCKS + 1);

  logic [31:0] free;
  logic [31:0] response_held;
  logic [COUNT_BITS-1:0] responses;

  logic [31:0] lowest;
  logic [4:0] lowest_block;
  logic refill;
  logic release_good;
  logic release_response;

  // the allocator keeps its own copy of spare_valid, so that the engine's stall logic is fed
  // by a short net. the copy is held inverted, so that synthesis cannot merge the two
  logic spare_wanted;

  // response marks, chain writes and the free count follow a take one cycle later
  logic       taken;
  logic       mark;
  logic [4:0] taken_block;

  // a release is registered on the way in, so that the bitmap logic has no net from
  // tx_scheduler and is placed with the engine. a block is never given back within two cycles
  // of its take, so the release still finds the response mark written
  logic       returned_valid;
  logic [4:0] returned_block;

  // lowest free block, isolated with the carry chain and then encoded
  assign lowest = free & ~(free - 32'd1);

  always_comb begin
    lowest_block = '0;
    for (int i = 0; i < 32; i++)
      if (lowest[i])
        lowest_block = lowest_block | 5'(i);
  end

  // the spare is refilled in the cycle after it was taken, so a take in that cycle waits
  assign refill = spare_wanted && free != '0;
  assign empty = spare_wanted && free == '0;

  // a block that is free already, or is the spare, cannot be released
  assign release_good = returned_valid && !free[returned_block] &&
                        !(!spare_wanted && spare_block == returned_block);
  assign release_response = release_good && response_held[returned_block];

  assign response_room = responses < COUNT_BITS'(RESPONSE_BLOCKS);

  assign chain_data = taken_block;

  always_ff @(posedge clk) begin
    taken_block <= spare_block;
    chain_address <= take_after;
    returned_block <= release_block;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
      response_held <= '0;
      responses <= '0;
      spare_valid <= 1'b0;
      spare_wanted <= 1'b1;
      spare_block <= '0;
      release_error <= 1'b0;
      returned_valid <= 1'b0;
      taken <= 1'b0;
      mark <= 1'b0;
      chain_write <= 1'b0;
    end else begin
      returned_valid <= release_valid;
      release_error <= returned_valid && !release_good;
      taken <= take;
      mark <= take && take_response;
      chain_write <= take && take_linked;

      if (refill) begin
        spare_valid <= 1'b1;
        spare_wanted <= 1'b0;
        spare_block <= lowest_block;
      end else if (take) begin
        spare_valid <= 1'b0;
        spare_wanted <= 1'b1;
      end

      free <= (refill ? free & (free - 32'd1) : free) | (release_good ? 32'(1) << returned_block : '0);

      if (mark)
        response_held[taken_block] <= 1'b1;
      if (release_response)
        response_held[returned_block] <= 1'b0;

      responses <= responses + COUNT_BITS'(response_claim) - COUNT_BITS'(release_response);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      free_count <= 6'd32;
    else
      free_count <= free_count + 6'(release_good) - 6'(taken);
  end

`ifndef SYNTHESIS
  logic [31:0] taken_last;

  always @(posedge clk) begin
    taken_last <= !rst && take ? 32'(1) << spare_block : '0;
    if (!rst && release_valid && ((take && spare_block == release_block) || taken_last[release_block]))
      $error("pdu_builder_alloc: block %0d given back within two cycles of its take", release_block);
  end
`endif

endmodule
