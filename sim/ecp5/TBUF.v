`timescale 1ns / 1ps

// the tristate cell that synthesis leaves for nextpnr to fold into the pad
module \$_TBUF_ (
  input  A,
  input  E,
  output Y
);

  assign Y = E ? A : 1'bz;

endmodule
