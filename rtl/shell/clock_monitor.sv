module clock_monitor #(
  parameter int CLOCK_KHZ = 125000,
  parameter int CORE_KHZ = 90000,
  parameter int WINDOW = 256,
  parameter int GOOD_WINDOWS = 2
) (
  input  logic clk_monitored,
  input  logic clk,
  input  logic rst,
  output logic lost,
  output logic lost_next
);

  // Bit 3 of a free-running counter changes every eight monitored cycles.
  // Its changes are counted in the core domain over WINDOW cycles and must
  // land within a quarter of the expected count.
  localparam int EXPECTED = WINDOW * (CLOCK_KHZ / 8) / CORE_KHZ;
  localparam int LOW = EXPECTED * 3 / 4;
  localparam int HIGH = EXPECTED * 5 / 4 + 1;
  localparam int COUNT_BITS = $clog2(HIGH + 2);

  // no reset, it must run while its domain is held in reset
  logic [3:0] divider = '0;

  always_ff @(posedge clk_monitored)
    divider <= divider + 4'd1;

  logic divided;
  logic divided_last = 1'b0;

  sync_bit divided_sync (.clk(clk), .rst(1'b0), .d(divider[3]), .q(divided));

  always_ff @(posedge clk)
    divided_last <= divided;

  logic [$clog2(WINDOW)-1:0] window;
  logic [COUNT_BITS-1:0] changes;
  localparam int GOOD_BITS = $clog2(GOOD_WINDOWS + 1);
  logic [GOOD_BITS-1:0] good;
  logic in_range;

  assign in_range = changes >= COUNT_BITS'(LOW) && changes <= COUNT_BITS'(HIGH);

  // the next value of lost, from which the domain's reset request is set
  always_comb begin
    lost_next = lost;
    if (window == '1) begin
      if (!in_range)
        lost_next = 1'b1;
      else if (good == GOOD_BITS'(GOOD_WINDOWS - 1))
        lost_next = 1'b0;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window <= '0;
      changes <= '0;
      good <= '0;
      lost <= 1'b1;
    end else begin
      window <= window + 1'b1;
      if (window == '1) begin
        changes <= COUNT_BITS'(divided != divided_last);
        if (!in_range) begin
          good <= '0;
          lost <= 1'b1;
        end else if (good == GOOD_BITS'(GOOD_WINDOWS - 1)) begin
          lost <= 1'b0;
        end else begin
          good <= good + 1'b1;
        end
      end else if (divided != divided_last && changes != '1) begin
        changes <= changes + 1'b1;
      end
    end

endmodule
