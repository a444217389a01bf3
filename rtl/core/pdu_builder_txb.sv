module pdu_builder_txb (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [63:0] read_data,

  // next-block table, written from registers and read by tx_scheduler in the same cycle
  input  logic        chain_write,
  input  logic [4:0]  chain_address,
  input  logic [4:0]  chain_data,
  input  logic [4:0]  chain_block,
  output logic [4:0]  chain_next
);

  logic [63:0] memory [1024];
  logic [4:0]  chain [32];

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
  end

  always_ff @(posedge clk) begin
    if (read_enable)
      read_data <= memory[read_address];
  end

  always_ff @(posedge clk) begin
    if (chain_write)
      chain[chain_address] <= chain_data;
  end

  assign chain_next = chain[chain_block];

endmodule
