module link_lane #(
  parameter int DELAY_TAPS = 0
) (
  input  logic       eclk,
  input  logic       sclk,
  input  logic       rst,
  input  logic       pad,
  input  logic       search,
  output logic [7:0] byte_data,
  output logic       byte_marker,
  output logic       byte_valid,
  output logic       aligned
);

  localparam logic [7:0] MARKER = 8'hF8;
  localparam int BLOCK_BYTES = 16;

  // capture
  logic delayed;
  logic q0, q1, q2, q3;

  DELAYF #(
    .DEL_MODE("USER_DEFINED"),
    .DEL_VALUE(DELAY_TAPS)
  ) delay (
    .A(pad),
    .LOADN(1'b1),
    .MOVE(1'b0),
    .DIRECTION(1'b0),
    .Z(delayed),
    .CFLAG()
  );

  IDDRX2F capture (
    .D(delayed),
    .SCLK(sclk),
    .ECLK(eclk),
    .RST(rst),
    .ALIGNWD(1'b0),
    .Q0(q0),
    .Q1(q1),
    .Q2(q2),
    .Q3(q3)
  );

  // three nibbles, the oldest bit in bit 0
  logic [11:0] history;

  always_ff @(posedge sclk)
    history <= {q3, q2, q1, q0, history[11:4]};

  // A byte spans two nibbles, so offsets 0 to 3 together with the choice of
  // cycle cover all eight bit positions.
  logic [3:0] match;

  always_comb
    for (int k = 0; k < 4; k++)
      match[k] = history[k +: 8] == MARKER;

  // The compares and the byte are registered before the lane state sees them,
  // so that no more than two LUT levels follow the history register. An
  // offset found from a match takes effect two cycles late, and the first
  // byte after it is still built with the old offset. That byte falls in the
  // confirmation, where only the marker 16 bytes later is looked at.
  logic [3:0] match_registered;
  logic [7:0] byte_registered;

  // bit slip: the first marker sets the boundary, the next block's marker confirms it
  typedef enum logic [1:0] {
    LANE_SEARCH,
    LANE_CONFIRM,
    LANE_ALIGNED
  } lane_state_t;

  lane_state_t state;
  logic [1:0] offset;
  logic phase;
  logic [3:0] count;
  logic [7:0] current;
  logic confirm_due;
  logic found;
  logic [1:0] found_offset;

  // The byte is built from two nibbles of the stream shifted by the offset.
  // Only the newer nibble is selected here, and the older one is the same
  // selection a cycle earlier, held in a register.
  logic [3:0] nibble_new;
  logic [3:0] nibble_old;

  assign nibble_new = history[{2'b00, offset} + 4'd4 +: 4];
  assign current = {nibble_new, nibble_old};

  always_ff @(posedge sclk) begin
    nibble_old <= nibble_new;
    match_registered <= match;
    byte_registered <= current;
  end
  assign aligned = state == LANE_ALIGNED;

  // The confirmation looks at the registered marker flag a cycle after the
  // 16th byte.
  always_ff @(posedge sclk)
    if (rst) begin
      state <= LANE_SEARCH;
      offset <= '0;
      phase <= 1'b0;
      count <= '0;
      confirm_due <= 1'b0;
      found <= 1'b0;
      found_offset <= '0;
      byte_data <= '0;
      byte_marker <= 1'b0;
      byte_valid <= 1'b0;
    end else begin
      phase <= state != LANE_SEARCH ? !phase : found;
      byte_valid <= 1'b0;
      confirm_due <= 1'b0;
      found <= state == LANE_SEARCH && !found && match_registered != '0;
      found_offset <= match_registered[0] ? 2'd0 : match_registered[1] ? 2'd1
                    : match_registered[2] ? 2'd2 : 2'd3;

      if (state == LANE_SEARCH)
        count <= '0;
      else if (phase) begin
        byte_data <= byte_registered;
        byte_marker <= match_registered[offset];
        byte_valid <= 1'b1;
        count <= count + 1'b1;
        confirm_due <= state == LANE_CONFIRM && count == 4'(BLOCK_BYTES - 1);
      end

      case (state)
        LANE_SEARCH:
          if (found) begin
            offset <= found_offset;
            state <= LANE_CONFIRM;
          end
        LANE_CONFIRM:
          if (confirm_due)
            state <= byte_marker ? LANE_ALIGNED : LANE_SEARCH;
        default:
          if (search)
            state <= LANE_SEARCH;
      endcase
    end

endmodule
