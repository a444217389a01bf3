`timescale 1ns / 1ps

module cells_bench;

  localparam CYCLES = 10000;

  reg clk = 1'b0;
  reg reset = 1'b1;
  reg [15:0] first = 16'd0;
  reg [15:0] second = 16'd0;
  reg [7:0] control = 8'd0;

  wire [256:0] expected;
  wire [256:0] observed;

  cells_check reference (
    .clk(clk), .reset(reset), .first(first), .second(second), .control(control),
    .sum(expected[15:0]), .difference(expected[31:16]), .below(expected[32]), .counter(expected[48:33]),
    .preset(expected[64:49]), .falling(expected[72:65]), .gated(expected[80:73]), .lut_ram(expected[88:81]),
    .wide_read(expected[106:89]), .through_read(expected[124:107]), .byte_read(expected[133:125]),
    .byte_read_falling(expected[142:134]), .pair_read(expected[178:143]), .nibble_read(expected[182:179]),
    .pair_bits_read(expected[184:183]), .cleared_read(expected[193:185]), .selected(expected[194]),
    .reset_read(expected[203:195]), .held_read(expected[212:204]), .inverted(expected[220:213]),
    .shared_first(expected[229:221]), .shared_second(expected[238:230]),
    .twin_read(expected[256:239])
  );

  cells_check_netlist netlist (
    .clk(clk), .reset(reset), .first(first), .second(second), .control(control),
    .sum(observed[15:0]), .difference(observed[31:16]), .below(observed[32]), .counter(observed[48:33]),
    .preset(observed[64:49]), .falling(observed[72:65]), .gated(observed[80:73]), .lut_ram(observed[88:81]),
    .wide_read(observed[106:89]), .through_read(observed[124:107]), .byte_read(observed[133:125]),
    .byte_read_falling(observed[142:134]), .pair_read(observed[178:143]), .nibble_read(observed[182:179]),
    .pair_bits_read(observed[184:183]), .cleared_read(observed[193:185]), .selected(observed[194]),
    .reset_read(observed[203:195]), .held_read(observed[212:204]), .inverted(observed[220:213]),
    .shared_first(observed[229:221]), .shared_second(observed[238:230]),
    .twin_read(observed[256:239])
  );


  always #5 clk = !clk;

  // Addresses keep their upper bits for a while, so that reads meet recent
  // writes often. An unknown bit fails even where both sides agree on it.
  integer cycle;
  integer mismatches = 0;
  integer compared = 0;
  reg [15:0] region = 16'd0;

  initial begin
    #23 reset = 1'b0;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clk);
      #2;
      if (cycle % 64 == 0)
        region = $random;
      first = {region[15:4], 4'b0} ^ ($random & 16'h001F);
      second = {region[15:4], 4'b0} ^ ($random & 16'h003F);
      if (cycle % 8 == 0)
        second = $random;
      control = $random;
      if (cycle % 1000 == 500)
        reset = 1'b1;
      else
        reset = 1'b0;
      #6;
      if (cycle > 2) begin
        compared = compared + 1;
        if (observed !== expected || ^observed === 1'bx) begin
          mismatches = mismatches + 1;
          if (mismatches <= 5)
            $display("cycle %0d: netlist %h, RTL %h, differing bits %h", cycle, observed, expected,
                     observed ^ expected);
        end
      end
    end
    if (mismatches == 0 && compared > 0)
      $display("cells check: %0d cycles compared, netlist and RTL agree", compared);
    else
      $display("cells check FAILED: %0d of %0d cycles differ", mismatches, compared);
    $finish;
  end

endmodule
