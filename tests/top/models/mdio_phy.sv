`timescale 1ns / 1ps

// clause 22, answering its own address only
module mdio_phy #(
  parameter logic [4:0] ADDRESS = 5'd0,
  parameter real OUTPUT_DELAY = 10.0
) (
  input  logic mdc,
  inout  wire  mdio,
  input  logic link_up
);

  logic [4:0] address /*verilator public_flat_rw*/ = ADDRESS;
  int reads /*verilator public_flat_rw*/ = 0;
  int writes /*verilator public_flat_rw*/ = 0;
  int short_preambles /*verilator public_flat_rw*/ = 0;

  // a status register that shows link down while the in-band status stays up
  bit status_link_down /*verilator public_flat_rw*/ = 1'b0;

  // registers: control, status, identifier, advertisement, partner ability,
  // 1000BASE-T control and status
  logic [15:0] control = 16'h1140;
  logic [15:0] advertise = 16'h01e1;
  logic [15:0] gigabit_control = 16'h0300;
  logic [15:0] vendor = 16'h0000;

  function automatic logic [15:0] read_register(input logic [4:0] number);
    case (number)
      5'd0: return control;
      5'd1: return 16'h7949 | (link_up ? 16'h0020 : 16'h0000) | (link_up && !status_link_down ? 16'h0004 : 16'h0000);
      5'd2: return 16'h7a1f;
      5'd3: return 16'h0c10;
      5'd4: return advertise;
      5'd5: return link_up ? 16'hc1e1 : 16'h0000;
      5'd9: return gigabit_control;
      5'd10: return link_up ? 16'h3c00 : 16'h0000;
      5'd31: return vendor;
      default: return 16'h0000;
    endcase
  endfunction

  task automatic write_register(input logic [4:0] number, input logic [15:0] value);
    case (number)
      5'd0: control = value & 16'h7fff;
      5'd4: advertise = value;
      5'd9: gigabit_control = value;
      5'd31: vendor = value;
      default: ;
    endcase
  endtask

  logic drive = 1'b0;
  logic value = 1'b1;
  assign mdio = drive ? value : 1'bz;

  task automatic later(input logic new_drive, input logic new_value);
    fork
      begin
        #(OUTPUT_DELAY);
        drive = new_drive;
        value = new_value;
      end
    join_none
  endtask

  typedef enum int {PREAMBLE, START, OPCODE, PHY, REGISTER, TURN, READ, WRITE} state_t;
  state_t state = PREAMBLE;
  int ones = 0;
  int count = 0;
  logic [1:0] opcode;
  logic [4:0] phy;
  logic [4:0] number;
  logic [15:0] data;
  bit mine;

  always @(posedge mdc) begin
    logic sample;
    sample = (mdio === 1'b0) ? 1'b0 : 1'b1;
    case (state)
      PREAMBLE:
        if (sample)
          ones = ones + 1;
        else begin
          if (ones > 0 && ones < 32)
            short_preambles = short_preambles + 1;
          state = START;
        end
      START: begin
        if (sample)
          state = OPCODE;
        else
          state = PREAMBLE;
        count = 0;
        ones = 0;
      end
      OPCODE: begin
        opcode = {opcode[0], sample};
        count = count + 1;
        if (count == 2) begin
          state = PHY;
          count = 0;
        end
      end
      PHY: begin
        phy = {phy[3:0], sample};
        count = count + 1;
        if (count == 5) begin
          state = REGISTER;
          count = 0;
        end
      end
      REGISTER: begin
        number = {number[3:0], sample};
        count = count + 1;
        if (count == 5) begin
          mine = phy == address;
          state = TURN;
          count = 0;
        end
      end
      TURN: begin
        count = count + 1;
        if (opcode == 2'b10 && mine) begin
          if (count == 1) begin
            data = read_register(number);
            later(1'b1, 1'b0);
          end else begin
            later(1'b1, data[15]);
            state = READ;
            count = 15;
            reads = reads + 1;
          end
        end else if (count == 2) begin
          if (opcode == 2'b01)
            state = WRITE;
          else
            state = READ;
          count = opcode == 2'b01 ? 0 : 15;
        end
      end
      READ: begin
        count = count - 1;
        if (count >= 0 && mine && opcode == 2'b10)
          later(1'b1, data[count]);
        if (count < 0) begin
          later(1'b0, 1'b1);
          state = PREAMBLE;
          ones = 0;
        end
      end
      WRITE: begin
        data = {data[14:0], sample};
        count = count + 1;
        if (count == 16) begin
          if (mine) begin
            write_register(number, data);
            writes = writes + 1;
          end
          state = PREAMBLE;
          ones = 0;
        end
      end
      default: state = PREAMBLE;
    endcase
  end

endmodule
