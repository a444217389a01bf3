module cdc_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter bit COMMIT = 1'b0,
  parameter bit REGISTERED_FULL = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic             wr_commit,
  input  logic             wr_rewind,
  output logic             wr_busy,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic             rd_busy
);

  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  // each bit as its own reduction, because the ripple form maps to a chain of LUTs
  function automatic logic [AW:0] from_gray(input logic [AW:0] value);
    logic [AW:0] result;
    for (int i = 0; i <= AW; i++)
      result[i] = ^(value >> i);
    return result;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // reset handshake, either side's reset empties both
  logic wr_request;
  logic rd_request;

  cdc_fifo_reset wr_reset (
    .clk(wr_clk), .rst(wr_rst),
    .peer_request(rd_request), .peer_busy(rd_busy),
    .request(wr_request), .busy(wr_busy)
  );

  cdc_fifo_reset rd_reset (
    .clk(rd_clk), .rst(rd_rst),
    .peer_request(wr_request), .peer_busy(wr_busy),
    .request(rd_request), .busy(rd_busy)
  );

  // write side
  logic [AW:0] wr_pointer;
  logic [AW:0] wr_committed;
  logic [AW:0] wr_published;
  logic [AW:0] wr_gray;
  logic [AW:0] wr_pointer_next;
  logic [AW:0] wr_target;
  logic [AW:0] wr_published_next;
  logic [AW:0] rd_seen;
  logic wr_enable;
  (* async_reg = "true" *) logic [AW:0] rd_gray_sync [3];
  logic [AW:0] rd_pointer;
  logic [AW:0] rd_pointer_next;
  logic [AW:0] rd_gray;
  logic [AW:0] wr_seen;
  logic rd_enable;
  (* async_reg = "true" *) logic [AW:0] wr_gray_sync [3];

  logic wr_full;
  logic [AW:0] wr_pointer_after;

  assign wr_ready = !wr_busy && !wr_full;
  assign wr_enable = wr_valid && wr_ready;
  // increment ahead of the enable, so the enable only selects
  assign wr_pointer_next = wr_enable ? wr_pointer + 1'b1 : wr_pointer;
  assign wr_pointer_after = COMMIT && wr_rewind ? wr_committed : wr_pointer_next;

  // The registered flag compares the next pointer with the read pointer seen
  // so far, so it stays set one cycle longer than needed after a read. It
  // takes the compare off the write enable, which drives the memory and
  // every pointer flop.
  if (REGISTERED_FULL) begin : g_full
    logic full_registered;

    always_ff @(posedge wr_clk or posedge wr_busy)
      if (wr_busy)
        full_registered <= 1'b0;
      else
        full_registered <= wr_pointer_after[AW] != rd_seen[AW]
                        && wr_pointer_after[AW-1:0] == rd_seen[AW-1:0];

    assign wr_full = full_registered;
  end else begin : g_full
    assign wr_full = wr_pointer[AW] != rd_seen[AW] && wr_pointer[AW-1:0] == rd_seen[AW-1:0];
  end

  always_ff @(posedge wr_clk)
    if (wr_enable)
      memory[wr_pointer[AW-1:0]] <= wr_data;

  // The published pointer walks to its target one step a cycle, so its Gray
  // code changes one bit at a time even when a commit moves the target by a
  // whole frame. Without commits the pointer moves one step at most, and the
  // walk is the pointer of the cycle before, taken without the compare.
  assign wr_target = COMMIT ? wr_committed : wr_pointer;
  assign wr_published_next = COMMIT ? wr_published + (AW+1)'(wr_published != wr_target) : wr_pointer;

  // A commit publishes every word written so far, one written in the same
  // cycle included, and a rewind drops the words since the last commit. In
  // commit mode a frame must fit in DEPTH words, or its writer waits forever.
  always_ff @(posedge wr_clk or posedge wr_busy)
    if (wr_busy) begin
      wr_pointer <= '0;
      wr_committed <= '0;
      wr_published <= '0;
      wr_gray <= '0;
    end else begin
      wr_pointer <= wr_pointer_after;
      if (wr_commit && !wr_rewind)
        wr_committed <= wr_pointer_next;
      wr_published <= wr_published_next;
      wr_gray <= to_gray(wr_published);
    end

  // three stages, one more than the reset request, so that a pointer reset
  // on the far side never reaches the compare before the reset does
  always_ff @(posedge wr_clk or posedge wr_busy)
    if (wr_busy) begin
      rd_gray_sync[0] <= '0;
      rd_gray_sync[1] <= '0;
      rd_gray_sync[2] <= '0;
      rd_seen <= '0;
    end else begin
      rd_gray_sync[0] <= rd_gray;
      rd_gray_sync[1] <= rd_gray_sync[0];
      rd_gray_sync[2] <= rd_gray_sync[1];
      rd_seen <= from_gray(rd_gray_sync[2]);
    end

  // read side, the RAM output is registered once more in the fabric
  logic [WIDTH-1:0] ram_data;
  logic ram_valid;
  logic ram_taken;

  assign ram_taken = ram_valid && (!rd_valid || rd_ready);
  assign rd_enable = !rd_busy && rd_pointer != wr_seen && (!ram_valid || ram_taken);
  assign rd_pointer_next = rd_enable ? rd_pointer + 1'b1 : rd_pointer;

  always_ff @(posedge rd_clk)
    if (rd_enable)
      ram_data <= memory[rd_pointer[AW-1:0]];

  always_ff @(posedge rd_clk)
    if (ram_taken)
      rd_data <= ram_data;

  always_ff @(posedge rd_clk or posedge rd_busy)
    if (rd_busy) begin
      rd_pointer <= '0;
      rd_gray <= '0;
      ram_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      rd_pointer <= rd_pointer_next;
      rd_gray <= to_gray(rd_pointer);
      ram_valid <= rd_enable || ram_valid && !ram_taken;
      rd_valid <= ram_taken || rd_valid && !rd_ready;
    end

  always_ff @(posedge rd_clk or posedge rd_busy)
    if (rd_busy) begin
      wr_gray_sync[0] <= '0;
      wr_gray_sync[1] <= '0;
      wr_gray_sync[2] <= '0;
      wr_seen <= '0;
    end else begin
      wr_gray_sync[0] <= wr_gray;
      wr_gray_sync[1] <= wr_gray_sync[0];
      wr_gray_sync[2] <= wr_gray_sync[1];
      wr_seen <= from_gray(wr_gray_sync[2]);
    end

`ifndef SYNTHESIS
  logic [AW:0] wr_gray_last;
  logic [AW:0] rd_gray_last;

  always @(posedge wr_clk or posedge wr_busy)
    if (wr_busy)
      wr_gray_last <= '0;
    else begin
      if (!$isunknown(wr_gray_last) && $countones(wr_gray ^ wr_gray_last) > 1)
        $error("cdc_fifo %m: write pointer moved by more than one Gray step %b %b", wr_gray_last, wr_gray);
      wr_gray_last <= wr_gray;
    end

  always @(posedge rd_clk or posedge rd_busy)
    if (rd_busy)
      rd_gray_last <= '0;
    else begin
      if (!$isunknown(rd_gray_last) && $countones(rd_gray ^ rd_gray_last) > 1)
        $error("cdc_fifo %m: read pointer moved by more than one Gray step");
      rd_gray_last <= rd_gray;
    end
`endif

endmodule
