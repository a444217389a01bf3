module crossing_ram (
  input  logic        clk_core,
  input  logic        clk_sdram,
  input  logic        rst_core,
  input  logic        rst_sdram,
  input  logic [35:0] write_data,
  input  logic        write_valid,
  output logic        write_ready,
  output logic [35:0] read_data,
  output logic        read_valid,
  input  logic        read_ready,
  input  logic [8:0]  table_address,
  input  logic [35:0] table_data,
  input  logic        table_write,
  output logic [35:0] table_out
);

  // requests through a FIFO in block RAM
  logic [35:0] data_core, data_sdram;
  logic valid_core, valid_sdram;

  always_ff @(posedge clk_core) begin
    data_core <= write_data;
    valid_core <= write_valid;
  end

  cdc_fifo #(.WIDTH(36), .DEPTH(512)) fifo (
    .wr_clk(clk_core),
    .wr_rst(rst_core),
    .wr_data(data_core),
    .wr_valid(valid_core),
    .wr_ready(write_ready),
    .wr_commit(1'b0),
    .wr_rewind(1'b0),
    .wr_busy(),
    .rd_clk(clk_sdram),
    .rd_rst(rst_sdram),
    .rd_data(data_sdram),
    .rd_valid(valid_sdram),
    .rd_ready(read_ready),
    .rd_busy()
  );

  always_ff @(posedge clk_sdram) begin
    read_data <= data_sdram;
    read_valid <= valid_sdram;
  end

  // Table in block RAM on clk_sdram. no_rw_check keeps Yosys from adding
  // registers for a read of the address being written, so the write pins are
  // driven by the registers below.
  (* no_rw_check *) logic [35:0] table_memory [512];
  logic [8:0] address_registered;
  logic [35:0] data_registered;
  logic write_registered;

  // planted fault: the write port is driven from flops of the other clock
`ifdef INTO_RAM
  always_ff @(posedge clk_core) begin
`else
  always_ff @(posedge clk_sdram) begin
`endif
    address_registered <= table_address;
    data_registered <= table_data;
    write_registered <= table_write;
  end

  always_ff @(posedge clk_sdram)
    if (write_registered)
      table_memory[address_registered] <= data_registered;

  always_ff @(posedge clk_sdram)
    table_out <= table_memory[table_address];

endmodule
