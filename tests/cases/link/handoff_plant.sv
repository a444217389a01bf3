module handoff_plant (
  input  logic       clk,
  input  logic       rst,
  input  logic       event_valid,
  input  logic [7:0] event_data,
  output logic       event_ready,
  output logic       result_valid,
  output logic [7:0] result_data,
  input  logic       result_ready
);

  logic held;

  // planted faults: a ready that depends on the valid beside it, and a valid
  // decoded from the state
  assign event_ready = !held && event_valid;
  assign result_valid = held && !rst;

  always_ff @(posedge clk)
    if (rst)
      held <= 1'b0;
    else if (event_valid && event_ready)
      held <= 1'b1;
    else if (result_ready)
      held <= 1'b0;

  always_ff @(posedge clk)
    if (event_valid && event_ready)
      result_data <= event_data;

endmodule
