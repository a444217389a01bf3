`timescale 1ns / 1ps

module TRELLIS_FF #(
  parameter GSR = "ENABLED",
  parameter CEMUX = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter LSRMODE = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET"
) (
  input  CLK,
  input  LSR,
  input  CE,
  input  DI,
  input  M,
  output reg Q
);

  // Configuration leaves every flip-flop at its REGSET value, which is the
  // start value here whatever GSR says. ECP5_FF_UNKNOWN starts them unknown
  // instead, to find state that only configuration sets.
  localparam SET_VALUE = REGSET == "SET" ? 1'b1 : 1'b0;

  initial begin
    if (LSRMODE != "LSR")
      $fatal(1, "TRELLIS_FF %m: LSRMODE %0s is not modelled", LSRMODE);
    if (SRMODE != "LSR_OVER_CE" && SRMODE != "ASYNC")
      $fatal(1, "TRELLIS_FF %m: SRMODE %0s is not modelled", SRMODE);
`ifdef ECP5_FF_UNKNOWN
    Q = 1'bx;
`else
    Q = SET_VALUE;
`endif
  end

  wire clock = CLKMUX == "INV" ? ~CLK : CLK;
  wire set_reset = LSRMUX == "INV" ? ~LSR : LSR;
  wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE;

  // with SRMODE "ASYNC" the set or reset also acts between clock edges
  wire asynchronous = SRMODE == "ASYNC" && set_reset;

  always @(posedge clock or posedge asynchronous)
    if (set_reset)
      Q <= SET_VALUE;
    else if (enable)
      Q <= DI;

endmodule
