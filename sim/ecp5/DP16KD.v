`timescale 1ns / 1ps

module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter GSR = "ENABLED",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, CSA2, CSA1, CSA0, RSTA,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, CSB2, CSB1, CSB0, RSTB,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // The array is 1,024 words of 18 bits, each two 9-bit bytes. Port widths
  // of 1, 2 and 4 use the 16 data bits and skip bits 8 and 17. In the 18-bit
  // mode AD[1:0] are the byte write enables. Width 36 is the pseudo dual-port
  // mode that synthesis writes as a DP16KD: port A writes {DIB, DIA} to words
  // 2w+1 and 2w (w is ADA[13:5]) with ADA[3:0] as byte enables, and port B
  // reads them to {DOB, DOA}.
  localparam WIDE = DATA_WIDTH_A == 36;

  reg [17:0] memory [0:1023];

  task load(input [5:0] row, input [319:0] value);
    integer k;
    for (k = 0; k < 16; k = k + 1)
      memory[16 * row + k] = value[20 * k +: 18];
  endtask

  task check_port(input integer width, input [8 * 15 - 1:0] mode);
    begin
      if (width != 1 && width != 2 && width != 4 && width != 9 && width != 18 && width != 36)
        $fatal(1, "DP16KD %m: DATA_WIDTH %0d is not a DP16KD width", width);
      if (mode != "NORMAL" && mode != "WRITETHROUGH" && mode != "READBEFOREWRITE")
        $fatal(1, "DP16KD %m: WRITEMODE %0s is not a DP16KD mode", mode);
    end
  endtask

  initial begin
    check_port(DATA_WIDTH_A, WRITEMODE_A);
    check_port(DATA_WIDTH_B, WRITEMODE_B);
    if ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD %m: width 36 must be set on both ports");
    load(6'h00, INITVAL_00);
    load(6'h01, INITVAL_01);
    load(6'h02, INITVAL_02);
    load(6'h03, INITVAL_03);
    load(6'h04, INITVAL_04);
    load(6'h05, INITVAL_05);
    load(6'h06, INITVAL_06);
    load(6'h07, INITVAL_07);
    load(6'h08, INITVAL_08);
    load(6'h09, INITVAL_09);
    load(6'h0A, INITVAL_0A);
    load(6'h0B, INITVAL_0B);
    load(6'h0C, INITVAL_0C);
    load(6'h0D, INITVAL_0D);
    load(6'h0E, INITVAL_0E);
    load(6'h0F, INITVAL_0F);
    load(6'h10, INITVAL_10);
    load(6'h11, INITVAL_11);
    load(6'h12, INITVAL_12);
    load(6'h13, INITVAL_13);
    load(6'h14, INITVAL_14);
    load(6'h15, INITVAL_15);
    load(6'h16, INITVAL_16);
    load(6'h17, INITVAL_17);
    load(6'h18, INITVAL_18);
    load(6'h19, INITVAL_19);
    load(6'h1A, INITVAL_1A);
    load(6'h1B, INITVAL_1B);
    load(6'h1C, INITVAL_1C);
    load(6'h1D, INITVAL_1D);
    load(6'h1E, INITVAL_1E);
    load(6'h1F, INITVAL_1F);
    load(6'h20, INITVAL_20);
    load(6'h21, INITVAL_21);
    load(6'h22, INITVAL_22);
    load(6'h23, INITVAL_23);
    load(6'h24, INITVAL_24);
    load(6'h25, INITVAL_25);
    load(6'h26, INITVAL_26);
    load(6'h27, INITVAL_27);
    load(6'h28, INITVAL_28);
    load(6'h29, INITVAL_29);
    load(6'h2A, INITVAL_2A);
    load(6'h2B, INITVAL_2B);
    load(6'h2C, INITVAL_2C);
    load(6'h2D, INITVAL_2D);
    load(6'h2E, INITVAL_2E);
    load(6'h2F, INITVAL_2F);
    load(6'h30, INITVAL_30);
    load(6'h31, INITVAL_31);
    load(6'h32, INITVAL_32);
    load(6'h33, INITVAL_33);
    load(6'h34, INITVAL_34);
    load(6'h35, INITVAL_35);
    load(6'h36, INITVAL_36);
    load(6'h37, INITVAL_37);
    load(6'h38, INITVAL_38);
    load(6'h39, INITVAL_39);
    load(6'h3A, INITVAL_3A);
    load(6'h3B, INITVAL_3B);
    load(6'h3C, INITVAL_3C);
    load(6'h3D, INITVAL_3D);
    load(6'h3E, INITVAL_3E);
    load(6'h3F, INITVAL_3F);
  end

  function integer data_bit(input integer position);
    data_bit = position < 8 ? position : position + 1;
  endfunction

  function [35:0] read_word(input integer width, input [13:0] address);
    reg [17:0] word;
    integer i;
    begin
      word = memory[address[13:4]];
      read_word = 36'b0;
      if (width == 36)
        read_word = {memory[{address[13:5], 1'b1}], memory[{address[13:5], 1'b0}]};
      else if (width == 18)
        read_word[17:0] = word;
      else if (width == 9)
        read_word[8:0] = address[3] ? word[17:9] : word[8:0];
      else
        for (i = 0; i < width; i = i + 1)
          read_word[i] = word[data_bit(width * (address[3:0] / width) + i)];
    end
  endfunction

  function [17:0] merge_word(input integer width, input [13:0] address, input [17:0] data);
    reg [17:0] word;
    integer i;
    begin
      word = memory[address[13:4]];
      if (width == 18) begin
        if (address[0])
          word[8:0] = data[8:0];
        if (address[1])
          word[17:9] = data[17:9];
      end else if (width == 9) begin
        if (address[3])
          word[17:9] = data[8:0];
        else
          word[8:0] = data[8:0];
      end else
        for (i = 0; i < width; i = i + 1)
          word[data_bit(width * (address[3:0] / width) + i)] = data[i];
      merge_word = word;
    end
  endfunction

  // the bits that a write changes, as seen on the read data of the same port
  function [35:0] write_mask(input integer width, input [13:0] address);
    if (width == 18)
      write_mask = {18'b0, {9{address[1]}}, {9{address[0]}}};
    else
      write_mask = (36'b1 << width) - 36'b1;
  endfunction

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // CSDECODE is the string "0bXYZ", and each digit's ASCII code ends in its value
  wire enable_a = CEA && {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  wire enable_b = CEB && {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};
  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire clear_a = RESETMODE == "ASYNC" && RSTA;
  wire clear_b = RESETMODE == "ASYNC" && RSTB;

  reg [35:0] latch_a = 36'b0;
  reg [35:0] latch_b = 36'b0;
  reg [35:0] register_a = 36'b0;
  reg [35:0] register_b = 36'b0;

  // writes
  always @(posedge clock_a)
    if (enable_a && WEA && WIDE) begin
      if (address_a[0])
        memory[{address_a[13:5], 1'b0}][8:0] <= data_a[8:0];
      if (address_a[1])
        memory[{address_a[13:5], 1'b0}][17:9] <= data_a[17:9];
      if (address_a[2])
        memory[{address_a[13:5], 1'b1}][8:0] <= data_b[8:0];
      if (address_a[3])
        memory[{address_a[13:5], 1'b1}][17:9] <= data_b[17:9];
    end else if (enable_a && WEA)
      memory[address_a[13:4]] <= merge_word(DATA_WIDTH_A, address_a, data_a);

  always @(posedge clock_b)
    if (enable_b && WEB && !WIDE)
      memory[address_b[13:4]] <= merge_word(DATA_WIDTH_B, address_b, data_b);

  // port A read
  always @(posedge clock_a or posedge clear_a)
    if (clear_a || RSTA) begin
      latch_a <= 36'b0;
      register_a <= 36'b0;
    end else begin
      if (enable_a && !WIDE && (!WEA || WRITEMODE_A == "READBEFOREWRITE"))
        latch_a <= read_word(DATA_WIDTH_A, address_a);
      else if (enable_a && !WIDE && WRITEMODE_A == "WRITETHROUGH")
        latch_a <= read_word(DATA_WIDTH_A, address_a) & ~write_mask(DATA_WIDTH_A, address_a)
                   | {18'b0, data_a} & write_mask(DATA_WIDTH_A, address_a);
      if (OCEA)
        register_a <= latch_a;
    end

  // port B read
  always @(posedge clock_b or posedge clear_b)
    if (clear_b || RSTB) begin
      latch_b <= 36'b0;
      register_b <= 36'b0;
    end else begin
      if (enable_b && (WIDE || !WEB || WRITEMODE_B == "READBEFOREWRITE"))
        latch_b <= read_word(DATA_WIDTH_B, address_b);
      else if (enable_b && WRITEMODE_B == "WRITETHROUGH")
        latch_b <= read_word(DATA_WIDTH_B, address_b) & ~write_mask(DATA_WIDTH_B, address_b)
                   | {18'b0, data_b} & write_mask(DATA_WIDTH_B, address_b);
      if (OCEB)
        register_b <= latch_b;
    end

  wire [35:0] out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  wire [35:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? out_b[17:0] : out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? out_b[35:18] : out_b[17:0];

endmodule
