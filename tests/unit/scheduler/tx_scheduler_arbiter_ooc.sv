module tx_scheduler_arbiter128 (
  input  logic clk,
  input  logic rst,
  input  logic write_valid,
  input  logic [6:0] write_index,
  input  logic write_bit,
  input  logic take,
  output logic winner_valid,
  output logic [6:0] winner
);

  tx_scheduler_arbiter #(.CONNECTIONS(128)) unit (.*);

endmodule
