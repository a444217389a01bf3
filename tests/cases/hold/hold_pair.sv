module hold_pair (
  input  logic clk,
  input  logic enable,
  input  logic d,
  output logic q
);
  logic clk_global;
  logic clk_capture;
  logic launch;

  DCCA clock_buffer (.CLKI(clk), .CE(1'b1), .CLKO(clk_global));

  // the gated copy leaves the global line, so the capture edge comes after
  // the launch edge by the gate and its fabric route
`ifdef GATED_CAPTURE
  assign clk_capture = clk_global & enable;
`else
  assign clk_capture = clk_global;
`endif

  always_ff @(posedge clk_global) launch <= d;
  always_ff @(posedge clk_capture) q <= launch;
endmodule
