module pipeline_stage (
  input  logic       clk,
  input  logic       reset,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       in_ready,
  output logic       out_valid,
  output logic [7:0] out_data,
  input  logic       out_ready
);
  logic full;

  // a planted stage passes its ready through, so the readies of a chain of
  // stages form one combinational path back to the first
`ifdef READY_THROUGH
  assign in_ready = out_ready || !full;
`else
  logic ready;

  always_ff @(posedge clk) ready <= reset || !full || out_ready;
  assign in_ready = ready;
`endif

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 1'b0;
    end else if (in_valid && in_ready) begin
      full <= 1'b1;
      out_data <= in_data ^ {out_data[6:0], out_data[7]};
    end else if (out_ready) begin
      full <= 1'b0;
    end
  end

  assign out_valid = full;
endmodule

module pipeline (
  input  logic       clk,
  input  logic       reset,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       in_ready,
  output logic       out_valid,
  output logic [7:0] out_data,
  input  logic       out_ready
);
  logic [4:0] valid;
  logic [4:0] ready;
  logic [7:0] data [5];

  assign valid[0] = in_valid;
  assign data[0] = in_data;
  assign in_ready = ready[0];

  for (genvar i = 0; i < 4; i++) begin : stages
    pipeline_stage stage (
      .clk, .reset,
      .in_valid(valid[i]), .in_data(data[i]), .in_ready(ready[i]),
      .out_valid(valid[i + 1]), .out_data(data[i + 1]), .out_ready(ready[i + 1])
    );
  end

  assign ready[4] = out_ready;
  assign out_valid = valid[4];
  assign out_data = data[4];
endmodule
