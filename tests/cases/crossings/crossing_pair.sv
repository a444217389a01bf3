module crossing_pair (
  input  logic        clk_core,
  input  logic        clk_sdram,
  input  logic        rst_core,
  input  logic        rst_sdram,
  input  logic [31:0] write_data,
  input  logic        write_valid,
  output logic        write_ready,
  output logic [31:0] read_data,
  output logic        read_valid,
  input  logic        read_ready,
  input  logic        flag,
  output logic        flag_seen,
  output logic [7:0]  stray
);

  logic [31:0] data_core, data_sdram;
  logic valid_core, valid_sdram, ready_sdram;

  always_ff @(posedge clk_core) begin
    data_core <= write_data;
    valid_core <= write_valid;
  end

  cdc_fifo #(.WIDTH(32), .DEPTH(16)) fifo (
    .wr_clk(clk_core),
    .wr_rst(rst_core),
    .wr_data(data_core),
    .wr_valid(valid_core),
    .wr_ready(write_ready),
    .wr_commit(1'b1),
    .wr_rewind(1'b0),
    .wr_busy(),
    .rd_clk(clk_sdram),
    .rd_rst(rst_sdram),
    .rd_data(data_sdram),
    .rd_valid(valid_sdram),
    .rd_ready(ready_sdram),
    .rd_busy()
  );

  assign ready_sdram = read_ready;

  always_ff @(posedge clk_sdram) begin
    read_data <= data_sdram;
    read_valid <= valid_sdram;
  end

  logic flag_sdram;

  always_ff @(posedge clk_sdram)
    flag_sdram <= flag;

  // planted fault: logic between the launching flops and the synchronizer
`ifdef THROUGH_LOGIC
  sync_bit flag_sync (.clk(clk_core), .rst(rst_core), .d(flag_sdram ^ read_valid), .q(flag_seen));
`else
  sync_bit flag_sync (.clk(clk_core), .rst(rst_core), .d(flag_sdram), .q(flag_seen));
`endif

  // planted fault: a byte taken straight into the other clock
`ifdef UNSYNCHRONIZED
  always_ff @(posedge clk_sdram)
    stray <= data_core[7:0];
`else
  always_ff @(posedge clk_core)
    stray <= data_core[7:0];
`endif

endmodule
