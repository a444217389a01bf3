module mdio_master #(
  // core cycles per MDC half period, 90 MHz / 36 = 2.5 MHz
  parameter int HALF_PERIOD = 18
) (
  input  logic        clk,
  // reset of the MDIO sampler at once, of the frame engine between frames
  // verilator lint_off SYNCASYNCNET
  input  logic        rst,
  // verilator lint_on SYNCASYNCNET

  input  logic        request_valid,
  output logic        request_ready,
  input  logic        request_write,
  input  logic [4:0]  request_phy,
  input  logic [4:0]  request_register,
  input  logic [15:0] request_data,

  output logic        response_valid,
  output logic [15:0] response_data,

  // BMSR link status of PHY addresses 0 and 1 from the last poll read
  output logic [1:0]  phy_link_down,

  output logic        mdc = 1'b0,
  output logic        mdio_out = 1'b1,
  output logic        mdio_oe = 1'b0,
  input  logic        mdio_in
);

  // clause 22 frame: 32 preamble bits, ST, OP, PHYAD, REGAD, TA, 16 data
  // bits, then one idle bit with MDIO released
  localparam int FRAME_BITS = 64;
  localparam int TURNAROUND = 46;
  localparam int DATA_FIRST = 48;

  localparam int DIVIDER_BITS = $clog2(HALF_PERIOD);
  localparam logic [4:0] BMSR = 5'd1;

  logic [DIVIDER_BITS-1:0] divider;
  logic [6:0] bit_count;
  logic [63:0] shift;
  logic busy = 1'b0;
  logic reading;
  logic mdio_sampled;
  logic polling;
  logic poll_address;
  logic [6:0] flush_left;
  // frame in progress when a reset came, finished with its result dropped
  logic cut = 1'b0;

  sync_bit mdio_sync (.clk(clk), .rst(rst), .d(mdio_in), .q(mdio_sampled));

  assign request_ready = !busy && !cut && !rst;

  // A reset that meets a frame lets it run to its end and takes effect
  // after it, because cutting it would shorten an MDC phase below 160 ns and
  // complete a write at the PHY with the ones of a released MDIO. The engine
  // is therefore reset synchronously.
  always_ff @(posedge clk)
    if ((rst || cut) && !busy) begin
      divider <= '0;
      bit_count <= '0;
      shift <= '0;
      reading <= 1'b0;
      mdc <= 1'b0;
      mdio_out <= 1'b1;
      mdio_oe <= 1'b0;
      response_valid <= 1'b0;
      response_data <= '0;
      polling <= 1'b0;
      poll_address <= 1'b0;
      phy_link_down <= '0;
      flush_left <= 7'(FRAME_BITS);
      cut <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      if (rst)
        cut <= 1'b1;
      if (!busy) begin
        divider <= '0;
        mdc <= 1'b0;
        if (request_valid) begin
          busy <= 1'b1;
          reading <= !request_write;
          polling <= 1'b0;
          bit_count <= '0;
          shift <= {31'h7fffffff, 2'b01, request_write ? 2'b01 : 2'b10,
                    request_phy, request_register, 2'b10, request_data, 1'b1};
          mdio_out <= 1'b1;
          mdio_oe <= flush_left == '0;
        end else begin
          // the BMSR of PHY 0 and 1 is read whenever no command waits
          busy <= 1'b1;
          reading <= 1'b1;
          polling <= 1'b1;
          bit_count <= '0;
          shift <= {31'h7fffffff, 2'b01, 2'b10, 4'd0, poll_address, BMSR, 2'b10, 16'hffff, 1'b1};
          mdio_out <= 1'b1;
          mdio_oe <= flush_left == '0;
        end
      end else if (divider != DIVIDER_BITS'(HALF_PERIOD - 1)) begin
        divider <= divider + 1'b1;
      end else begin
        divider <= '0;
        mdc <= !mdc;
        if (!mdc) begin
          // rising edge, the PHY takes the bit and read data is sampled
          if (reading && bit_count >= 7'(DATA_FIRST) && bit_count < 7'(FRAME_BITS))
            response_data <= {response_data[14:0], mdio_sampled};
        end else if (flush_left != '0) begin
          // a configuration of the device can cut a frame, so the first
          // frame after a reset starts with 64 clocks with MDIO released, in
          // which a PHY ends the cut frame
          flush_left <= flush_left - 7'd1;
          mdio_oe <= flush_left == 7'd1;
        end else begin
          // falling edge, the next bit is driven
          bit_count <= bit_count + 7'd1;
          mdio_out <= shift[63];
          shift <= {shift[62:0], 1'b1};
          mdio_oe <= bit_count + 7'd1 < 7'(FRAME_BITS)
                  && !(reading && bit_count + 7'd1 >= 7'(TURNAROUND));
          if (bit_count == 7'(FRAME_BITS)) begin
            busy <= 1'b0;
            mdio_oe <= 1'b0;
            response_valid <= !polling && !cut && !rst;
          end

          // link status is latching low, so one low read counts as down
          if (bit_count == 7'(FRAME_BITS) && polling && !cut && !rst) begin
            phy_link_down[poll_address] <= !response_data[2];
            poll_address <= !poll_address;
          end
        end
      end
    end

endmodule
