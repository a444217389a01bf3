module cells_check (
  input             clk,
  input             reset,
  input      [15:0] first,
  input      [15:0] second,
  input      [7:0]  control,
  output     [15:0] sum,
  output     [15:0] difference,
  output            below,
  output reg [15:0] counter,
  output reg [15:0] preset,
  output reg [7:0]  falling,
  output reg [7:0]  gated,
  output     [7:0]  lut_ram,
  output reg [17:0] wide_read,
  output     [17:0] through_read,
  output reg [8:0]  byte_read,
  output reg [8:0]  byte_read_falling,
  output reg [35:0] pair_read,
  output reg [3:0]  nibble_read,
  output reg [1:0]  pair_bits_read,
  output reg [8:0]  cleared_read,
  output reg [8:0]  reset_read,
  output reg [8:0]  held_read,
  output reg [7:0]  inverted,
  output reg [8:0]  shared_first,
  output reg [8:0]  shared_second,
  output reg [17:0] twin_read,
  output            selected
);

  // arithmetic
  assign sum = first + second;
  assign difference = first - second;
  assign below = first < second;

  // flip-flops
  always @(posedge clk)
    if (control[1])
      counter <= 16'd0;
    else if (control[0])
      counter <= counter + 16'd3;

  always @(posedge clk or posedge reset)
    if (reset)
      preset <= 16'hA5C3;
    else if (control[2])
      preset <= first ^ second;

  always @(negedge clk)
    falling <= sum[7:0];

  always @(posedge clk)
    if (control[3])
      gated <= control[1] ? 8'hFF : second[15:8];

  always @(posedge clk)
    if (!control[6])
      inverted <= first[15:8] ^ second[7:0];

  // distributed memory
  reg [7:0] scratch [0:15];

  integer i;
  initial
    for (i = 0; i < 16; i = i + 1)
      scratch[i] = 8'h11 * i;

  always @(posedge clk)
    if (control[4])
      scratch[first[3:0]] <= second[7:0];

  assign lut_ram = scratch[second[3:0]];

  // 18-bit block memory with byte enables and a registered read
  reg [17:0] wide [0:1023];

  initial
    for (i = 0; i < 1024; i = i + 1)
      wide[i] = 18'h2B6D1 ^ (i * 18'h123);

  always @(posedge clk) begin
    if (control[5] && control[6])
      wide[first[9:0]][8:0] <= {second[0], second[15:8]};
    if (control[5] && control[7])
      wide[first[9:0]][17:9] <= {second[1], second[7:0]};
    wide_read <= wide[second[9:0]];
  end

  // transparent read
  reg [17:0] through [0:1023];
  reg [9:0] through_address;

  initial
    for (i = 0; i < 1024; i = i + 1)
      through[i] = i * 18'h2F3;

  always @(posedge clk) begin
    if (control[6])
      through[first[9:0]] <= {second[1:0], second};
    through_address <= first[9:0];
  end

  assign through_read = through[through_address];

  // 9-bit true dual port, the second port on the falling edge
  reg [8:0] bytes [0:2047];

  initial
    for (i = 0; i < 2048; i = i + 1)
      bytes[i] = i * 9'h5B;

  always @(posedge clk) begin
    if (control[7])
      bytes[first[10:0]] <= second[8:0];
    byte_read <= bytes[first[10:0]];
  end

  always @(negedge clk)
    byte_read_falling <= bytes[second[10:0]];

  // 36-bit simple dual port
  reg [35:0] pairs [0:511];

  initial
    for (i = 0; i < 512; i = i + 1)
      pairs[i] = {i[8:0] * 9'h1F, i[8:0] * 9'h3B, i[8:0] ^ 9'h155, i[8:0] * 9'h7};

  always @(posedge clk) begin
    if (control[0] && control[4])
      pairs[first[8:0]][8:0] <= second[8:0];
    if (control[1] && control[4])
      pairs[first[8:0]][17:9] <= second[15:7];
    if (control[2] && control[4])
      pairs[first[8:0]][26:18] <= first[15:7];
    if (control[3] && control[4])
      pairs[first[8:0]][35:27] <= ~second[8:0];
    if (control[5])
      pair_read <= pairs[second[8:0]];
  end

  // narrow widths
  reg [3:0] nibbles [0:4095];
  reg [1:0] pair_bits [0:8191];

  initial begin
    for (i = 0; i < 4096; i = i + 1)
      nibbles[i] = i[3:0] ^ i[7:4] ^ i[11:8];
    for (i = 0; i < 8192; i = i + 1)
      pair_bits[i] = i[1:0] ^ i[5:4] ^ i[9:8] ^ i[12:11];
  end

  always @(posedge clk) begin
    if (control[2])
      nibbles[first[11:0]] <= second[3:0];
    nibble_read <= nibbles[second[11:0]];
    if (control[3])
      pair_bits[first[12:0]] <= second[1:0];
    pair_bits_read <= pair_bits[second[12:0]];
  end

  // read register with a synchronous reset
  reg [8:0] cleared [0:1023];

  initial
    for (i = 0; i < 1024; i = i + 1)
      cleared[i] = i[8:0] ^ 9'h0A5;

  always @(posedge clk) begin
    if (control[6])
      cleared[first[9:0]] <= second[8:0];
    if (control[1])
      cleared_read <= 9'd0;
    else if (control[0])
      cleared_read <= cleared[second[9:0]];
  end

  // read register with an asynchronous reset
  reg [8:0] held [0:1023];

  initial
    for (i = 0; i < 1024; i = i + 1)
      held[i] = i[8:0] ^ 9'h1C6;

  always @(posedge clk)
    if (control[3])
      held[first[9:0]] <= second[8:0];

  always @(posedge clk or posedge reset)
    if (reset)
      reset_read <= 9'd0;
    else
      reset_read <= held[second[9:0]];

  // read held while its port writes
  reg [8:0] quiet [0:1023];

  initial
    for (i = 0; i < 1024; i = i + 1)
      quiet[i] = i[8:0] * 9'h0B3;

  always @(posedge clk)
    if (control[2])
      quiet[first[9:0]] <= second[8:0];
    else
      held_read <= quiet[first[9:0]];

  // two write ports, the second reading only while it does not write
  (* no_rw_check *) reg [8:0] shared [0:1023];

  initial
    for (i = 0; i < 1024; i = i + 1)
      shared[i] = i[8:0] ^ 9'h13C;

  always @(posedge clk) begin
    if (control[0] && control[7])
      shared[first[9:0]] <= second[8:0];
    if (control[1] && !control[7])
      shared[second[9:0]] <= first[8:0];
    else
      shared_second <= shared[second[9:0]];
  end

  always @(posedge clk)
    shared_first <= {first[8:1], control[0]};

  // a write-only port beside a port that writes or reads, from blocks of
  // their own, which synthesis maps with WRITEMODE_B="NORMAL" (the chain
  // table of capsule_queue is built so). Both may write in one cycle, or
  // synthesis merges them into one port, but never one entry: the first
  // writes even entries only, the second odd ones
  (* no_rw_check *) reg [17:0] twin [0:1023];
  wire [9:0] twin_other = control[6] ? second[9:0] : {first[3:0], second[5:0]};

  initial
    for (i = 0; i < 1024; i = i + 1)
      twin[i] = i * 18'h1D5;

  always @(posedge clk)
    if (control[4] && !control[5])
      twin[{first[9:1], 1'b0}] <= {second[1:0], second};

  always @(posedge clk)
    if ((control[5] || control[7]) && twin_other[0])
      twin[twin_other] <= control[5] ? {first[1:0], first} : {second, first[15:14]};
    else
      twin_read <= twin[twin_other];

  // wide select
  wire [31:0] table_bits = {first, second};

  assign selected = table_bits[{control[7:3]}];

endmodule
