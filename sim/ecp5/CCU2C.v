`timescale 1ns / 1ps

module CCU2C #(
  parameter [15:0] INIT0 = 16'h0000,
  parameter [15:0] INIT1 = 16'h0000,
  parameter INJECT1_0 = "YES",
  parameter INJECT1_1 = "YES"
) (
  input  CIN,
  input  A0,
  input  B0,
  input  C0,
  input  D0,
  input  A1,
  input  B1,
  input  C1,
  input  D1,
  output S0,
  output S1,
  output COUT
);

  // Each half propagates with its full LUT4 and generates with the LUT2 of
  // INIT[3:0] on A and B. Carry injection is refused rather than guessed,
  // because synthesis never sets it.
  initial
    if (INJECT1_0 != "NO" || INJECT1_1 != "NO")
      $fatal(1, "CCU2C %m: INJECT1 \"YES\" is not modelled");

  wire propagate0;
  wire propagate1;
  wire generate0;
  wire generate1;

  LUT4 #(.INIT(INIT0)) full0 (.A(A0), .B(B0), .C(C0), .D(D0), .Z(propagate0));
  LUT4 #(.INIT(INIT1)) full1 (.A(A1), .B(B1), .C(C1), .D(D1), .Z(propagate1));
  LUT4 #(.INIT({4{INIT0[3:0]}})) low0 (.A(A0), .B(B0), .C(1'b0), .D(1'b0), .Z(generate0));
  LUT4 #(.INIT({4{INIT1[3:0]}})) low1 (.A(A1), .B(B1), .C(1'b0), .D(1'b0), .Z(generate1));

  wire carry_mid = propagate0 ? CIN : generate0;

  assign S0 = propagate0 ^ CIN;
  assign S1 = propagate1 ^ carry_mid;
  assign COUT = propagate1 ? carry_mid : generate1;

endmodule
