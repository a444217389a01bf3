module feedthrough (
  input  logic       clk,
  input  logic       rst,
  input  logic       in_valid,
  output logic       in_ready,
  input  logic [7:0] in_data,
  output logic       out_valid,
  input  logic       out_ready,
  output logic [7:0] out_data
);

  logic       held;
  logic [7:0] word;

  // ready passed back through logic, and a valid from two registers
  assign in_ready = !held || out_ready;
  assign out_valid = held && word != 8'd0;
  assign out_data = word;

  always_ff @(posedge clk) begin
    if (rst)
      held <= 1'b0;
    else if (in_ready)
      held <= in_valid;
    if (in_valid && in_ready)
      word <= in_data;
  end

endmodule
