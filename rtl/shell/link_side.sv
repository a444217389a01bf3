module link_side #(
  parameter int DELAY_TAPS [4] = '{0, 0, 0, 0},
  parameter int FIFO_DEPTH = 16
) (
  input  logic        clock_pad,
  input  logic [3:0]  lane_pad,
  input  logic        side_reset,
  output logic        eclk,
  output logic        sclk,
  output logic        sclk_rst,

  input  logic        clk,
  input  logic        rst,
  input  logic        search,
  output logic        locked,
  output logic [31:0] half_data,
  output logic        half_valid,
  input  logic        half_ready
);

  // clocking
  ECLKSYNCB sync (
    .ECLKI(clock_pad),
    .STOP(1'b0),
    .ECLKO(eclk)
  );

  logic sclk_divided;

  CLKDIVF #(
    .DIV("2.0")
  ) divider (
    .CLKI(eclk),
    .RST(side_reset),
    .ALIGNWD(1'b0),
    .CDIVX(sclk_divided)
  );

  // own buffer, so that nextpnr hands the global lines to the clocks that
  // also feed block RAM first
  DCCA sclk_buffer (
    .CLKI(sclk_divided),
    .CE(1'b1),
    .CLKO(sclk)
  );

  // The exported reset is a copy of its own, because the return transmitter
  // on this clock is placed at other pins than the side's receivers. Each
  // lane and the crossing get a copy too, so that no reset net spans the
  // side's pins and the FIFO.
  logic side_rst;
  logic [5:0] side_rst_copy;
  logic [3:0] lane_rst;
  logic crossing_rst;

  reset_sync #(.COPIES(6)) sclk_reset (
    .clk(sclk),
    .rst_in(side_reset),
    .rst_out(side_rst),
    .rst_copy(side_rst_copy)
  );

  assign sclk_rst = side_rst_copy[0];
  assign lane_rst = side_rst_copy[4:1];
  assign crossing_rst = side_rst_copy[5];

  logic search_sclk;

  sync_bit search_sync (
    .clk(sclk),
    .rst(side_rst),
    .d(search),
    .q(search_sclk)
  );

  // lanes
  logic [7:0] lane_byte [4];
  logic [3:0] lane_marker;
  logic [3:0] lane_valid;
  logic [3:0] lane_aligned;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    link_lane #(
      .DELAY_TAPS(DELAY_TAPS[i])
    ) lane (
      .eclk(eclk),
      .sclk(sclk),
      .rst(lane_rst[i]),
      .pad(lane_pad[i]),
      .search(search_sclk),
      .byte_data(lane_byte[i]),
      .byte_marker(lane_marker[i]),
      .byte_valid(lane_valid[i]),
      .aligned(lane_aligned[i])
    );
  end

  // Byte deskew: each lane writes its bytes into a four-byte delay line.
  // Until the side is deskewed a lane counts its newest marker and the bytes
  // after it, and gives the marker up once four bytes are held. The side is
  // deskewed when every lane holds a marker, and each lane is read from then
  // on at the place of its marker. Every lane writes exactly once every
  // second cycle, so a half word is read every second cycle with no decision
  // across the lanes.
  logic [7:0] tap [4];
  logic [2:0] level [4];
  // level != 0, kept as a register of its own for the four-lane decision
  logic [3:0] holding;
  logic deskewed;
  logic read_phase;

  // The delay lines sit in distributed RAM, written in turn and read
  // level places behind the write, which costs less than a four-way select
  // of every byte.
  for (genvar i = 0; i < 4; i++) begin : g_line
    (* ram_style = "distributed" *) logic [7:0] line [4];
    logic [1:0] place;

    always_ff @(posedge sclk)
      if (lane_valid[i])
        line[place] <= lane_byte[i];

    always_ff @(posedge sclk)
      if (side_rst)
        place <= '0;
      else if (lane_valid[i])
        place <= place + 1'b1;

    assign tap[i] = line[2'(place - level[i][1:0])];
  end

  // The restart condition is registered, and so is the four-lane decision,
  // from the holding flags' next values, which keeps both off the level
  // updates. A level never exceeds four, so bit 2 alone tells a full line.
  logic restart;
  logic all_holding;
  logic [3:0] holding_next;

  always_ff @(posedge sclk)
    restart <= search_sclk || lane_aligned != 4'hF;

  always_comb
    for (int i = 0; i < 4; i++)
      holding_next[i] = lane_valid[i] ? lane_marker[i] || (holding[i] && !level[i][2]) : holding[i];

  always_ff @(posedge sclk)
    if (side_rst || restart) begin
      for (int i = 0; i < 4; i++)
        level[i] <= '0;
      holding <= '0;
      all_holding <= 1'b0;
      deskewed <= 1'b0;
      read_phase <= 1'b0;
    end else if (!deskewed) begin
      read_phase <= 1'b0;
      if (all_holding)
        deskewed <= 1'b1;
      else begin
        for (int i = 0; i < 4; i++)
          if (lane_valid[i])
            level[i] <= lane_marker[i] ? 3'd1 : !holding[i] || level[i][2] ? 3'd0 : level[i] + 1'b1;
        holding <= holding_next;
        all_holding <= holding_next == 4'hF;
      end
    end else
      read_phase <= !read_phase;

  // half words into clk_core
  logic [31:0] half_word;
  logic half_word_valid;
  logic [31:0] write_data;
  logic write_valid;
  logic write_ready;

  always_ff @(posedge sclk) begin
    half_word_valid <= deskewed && read_phase;
    for (int i = 0; i < 4; i++)
      half_word[8 * i +: 8] <= tap[i];
  end

  // Each half word is registered once more on its way to the crossing. The
  // lanes sit at the pins and the FIFO is drawn towards the core, so the long
  // net between them starts and ends at a flip-flop.
  always_ff @(posedge sclk) begin
    write_valid <= half_word_valid;
    write_data <= half_word;
  end

  cdc_fifo #(
    .WIDTH(32),
    .DEPTH(FIFO_DEPTH),
    .REGISTERED_FULL(1'b1)
  ) crossing (
    .wr_clk(sclk),
    .wr_rst(crossing_rst),
    .wr_data(write_data),
    .wr_valid(write_valid),
    .wr_ready(write_ready),
    .wr_commit(1'b0),
    .wr_rewind(1'b0),
    .wr_busy(),
    .rd_clk(clk),
    .rd_rst(rst),
    .rd_data(half_data),
    .rd_valid(half_valid),
    .rd_ready(half_ready),
    .rd_busy()
  );

  // lock status into clk_core, dropped for good by a lost half word
  logic locked_sclk;
  logic overflow;

  always_ff @(posedge sclk)
    if (side_rst || search_sclk)
      overflow <= 1'b0;
    else if (write_valid && !write_ready)
      overflow <= 1'b1;

  always_ff @(posedge sclk)
    locked_sclk <= deskewed && !overflow;

  sync_bit locked_sync (
    .clk(clk),
    .rst(rst),
    .d(locked_sclk),
    .q(locked)
  );

endmodule
