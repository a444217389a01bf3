`timescale 1ns / 1ps

module tb_mdio_master;

  integer errors = 0;

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      $display("ERROR %0t ns: %s", $time / 1000, message);
    end
  endtask

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.5556 clk = !clk;

  logic request_valid = 1'b0;
  logic request_ready;
  logic request_write = 1'b0;
  logic [4:0] request_phy = '0;
  logic [4:0] request_register = '0;
  logic [15:0] request_data = '0;
  logic response_valid;
  logic [15:0] response_data;
  logic [1:0] phy_link_down;
  logic mdc;
  logic mdio_out;
  logic mdio_oe;

  // open-drain style line with a pull-up
  logic phy_oe = 1'b0;
  logic phy_out = 1'b1;
  wire mdio = mdio_oe ? mdio_out : phy_oe ? phy_out : 1'b1;

  mdio_master dut (
    .clk(clk), .rst(rst),
    .request_valid(request_valid), .request_ready(request_ready),
    .request_write(request_write), .request_phy(request_phy),
    .request_register(request_register), .request_data(request_data),
    .response_valid(response_valid), .response_data(response_data),
    .phy_link_down(phy_link_down), .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio)
  );

  // clause 22 PHY at address 1, 300 ns worst output delay is modelled as 150
  localparam logic [4:0] PHY_ADDRESS = 5'd1;
  logic [15:0] registers [32];
  integer ones = 0;
  integer position = -1;
  logic [13:0] header;
  logic [15:0] shift_in;
  logic [15:0] shift_out;
  logic phy_fault = 1'b0;
  integer status_reads [2] = '{0, 0};

  initial begin
    for (int i = 0; i < 32; i++)
      registers[i] = 16'h0000;
    registers[1] = 16'h796d;
    registers[2] = 16'h0141;
    registers[3] = 16'h0dd1;
    phy_fault = $test$plusargs("phy_fault");
  end

  always @(posedge mdc) begin
    if (position < 0) begin
      if (mdio)
        ones = ones + 1;
      else if (ones >= 32)
        position = 1;
      else
        ones = 0;
      header = 14'b0;
    end else begin
      if (position < 14)
        header[13 - position] = mdio;
      position = position + 1;
      if (position == 14 && header[11:10] == 2'b10 && header[4:0] == 5'd1)
        status_reads[header[5]] = status_reads[header[5]] + 1;
      if (position == 14 && header[11:10] == 2'b10 && header[9:5] == PHY_ADDRESS) begin
        // read: drive the turnaround zero and the data after this edge
        shift_out = registers[header[4:0]] ^ (phy_fault ? 16'h0100 : 16'h0000);
        #150;
        phy_oe = 1'b0;
      end else if (position == 15 && header[11:10] == 2'b10 && header[9:5] == PHY_ADDRESS) begin
        #150;
        phy_oe = 1'b1;
        phy_out = 1'b0;
      end else if (position >= 16 && position < 32 && header[11:10] == 2'b10
                   && header[9:5] == PHY_ADDRESS) begin
        #150;
        phy_out = shift_out[15];
        shift_out = {shift_out[14:0], 1'b0};
      end else if (position >= 16 && position <= 32 && header[11:10] == 2'b01) begin
        shift_in = {shift_in[14:0], mdio};
        if (position == 32 && header[9:5] == PHY_ADDRESS)
          registers[header[4:0]] = shift_in;
      end
      if (position == 32) begin
        #150;
        phy_oe = 1'b0;
        position = -1;
        ones = 0;
      end
      if (position == 15 && header[13:12] != 2'b01)
        fail("start field is not 01");
    end
  end

  // line timing: 10 ns setup and hold at MDC rising, no contention, 2.5 MHz
  real last_change = 0.0;
  real last_rise = -1000.0;
  real rise_before = -1000.0;

  always @(mdio_out or mdio_oe) begin
    last_change = $realtime;
    if ($realtime - last_rise < 10.0)
      fail("MDIO moved within 10 ns after MDC rose");
  end

  // every phase at least 160 ns, across resets too
  real last_fall = -1000.0;

  always @(posedge mdc) begin
    if (mdio_oe && $realtime - last_change < 10.0)
      fail("MDIO moved within 10 ns before MDC rose");
    if (last_rise > 0.0 && $realtime - last_rise < 399.0 && $realtime - last_rise > 0.0)
      fail($sformatf("MDC period %0.1f ns", $realtime - last_rise));
    if ($realtime - last_fall < 160.0)
      fail($sformatf("MDC low for %0.1f ns", $realtime - last_fall));
    last_rise = $realtime;
  end

  always @(negedge mdc) begin
    if ($realtime - last_rise < 160.0)
      fail($sformatf("MDC high for %0.1f ns", $realtime - last_rise));
    last_fall = $realtime;
  end

  always @(posedge clk)
    if (mdio_oe && phy_oe)
      fail("MDIO driven from both ends");

  // a response only for each request
  integer requests = 0;
  integer responses = 0;

  always @(posedge clk) begin
    if (request_valid && request_ready && !rst)
      requests = requests + 1;
    if (response_valid)
      responses = responses + 1;
  end

  // one MDIO frame is 65 MDC periods of 36 cycles
  localparam int FRAME_CYCLES = 65 * 36;

  task automatic wait_frames(input integer count);
    repeat (count * FRAME_CYCLES + 8) @(posedge clk);
  endtask

  task automatic access(input logic write, input logic [4:0] phy, input logic [4:0] register,
                        input logic [15:0] data, output logic [15:0] result);
    integer waited;
    begin
      request_valid <= 1'b1;
      request_write <= write;
      request_phy <= phy;
      request_register <= register;
      request_data <= data;
      @(posedge clk);
      waited = 0;
      while (!request_ready) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (waited > FRAME_CYCLES)
        fail($sformatf("request waited %0d cycles behind the poll", waited));
      request_valid <= 1'b0;
      @(posedge clk);
      while (!response_valid)
        @(posedge clk);
      result = response_data;
    end
  endtask

  logic [15:0] value;

  initial begin
    // a write offered before the reset ends goes out in the first cycle after
    #50;
    @(posedge clk);
    request_valid <= 1'b1;
    request_write <= 1'b1;
    request_phy <= PHY_ADDRESS;
    request_register <= 5'd4;
    request_data <= 16'h01e1;
    @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    if (!request_ready)
      fail("request not taken in the first cycle after reset");
    request_valid <= 1'b0;
    while (!response_valid)
      @(posedge clk);

    access(1'b1, PHY_ADDRESS, 5'd0, 16'h1140, value);
    access(1'b0, PHY_ADDRESS, 5'd0, 16'h0000, value);
    if (value !== 16'h1140)
      fail($sformatf("register 0 read %h, expected 1140", value));
    access(1'b0, PHY_ADDRESS, 5'd4, 16'h0000, value);
    if (value !== 16'h01e1)
      fail($sformatf("register 4 read %h, expected 01e1", value));
    access(1'b0, PHY_ADDRESS, 5'd2, 16'h0000, value);
    if (value !== 16'h0141)
      fail($sformatf("register 2 read %h, expected 0141", value));
    access(1'b0, PHY_ADDRESS, 5'd3, 16'h0000, value);
    if (value !== 16'h0dd1)
      fail($sformatf("register 3 read %h, expected 0dd1", value));
    access(1'b0, 5'd7, 5'd2, 16'h0000, value);
    if (value !== 16'hffff)
      fail($sformatf("absent PHY read %h, expected ffff", value));
    if (responses != requests)
      fail($sformatf("%0d responses to %0d requests", responses, requests));

    // link poll between requests, an absent PHY reads all ones and counts as up
    wait_frames(3);
    if (phy_link_down !== 2'b00)
      fail($sformatf("link down %b with the link up", phy_link_down));
    if (status_reads[0] == 0 || status_reads[1] == 0)
      fail($sformatf("status reads %0d and %0d, both PHYs must be polled", status_reads[0], status_reads[1]));
    registers[1] = 16'h7949;
    wait_frames(3);
    if (phy_link_down !== 2'b10)
      fail($sformatf("link down %b after PHY 1 lost link", phy_link_down));
    access(1'b0, PHY_ADDRESS, 5'd2, 16'h0000, value);
    if (value !== 16'h0141)
      fail($sformatf("register 2 read %h between polls, expected 0141", value));
    registers[1] = 16'h796d;
    wait_frames(3);
    if (phy_link_down !== 2'b00)
      fail($sformatf("link down %b after PHY 1 regained link", phy_link_down));
    if (responses != requests)
      fail($sformatf("%0d responses to %0d requests with the poll", responses, requests));

    // a reset in the data phase of a read by PHY 1, in an MDC high phase,
    // then a read at once
    wait (position == 20 && header[11:10] == 2'b10 && header[9:5] == PHY_ADDRESS);
    @(posedge mdc);
    repeat (3) @(posedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    access(1'b0, PHY_ADDRESS, 5'd3, 16'h0000, value);
    if (value !== 16'h0dd1)
      fail($sformatf("register 3 read %h after a reset in a read frame, expected 0dd1", value));
    if (responses != requests)
      fail($sformatf("%0d responses to %0d requests across a reset", responses, requests));

    // a write met by a long reset in its data phase still writes what it carries
    request_valid <= 1'b1;
    request_write <= 1'b1;
    request_phy <= PHY_ADDRESS;
    request_register <= 5'd4;
    request_data <= 16'h0de1;
    @(posedge clk);
    while (!request_ready)
      @(posedge clk);
    request_valid <= 1'b0;
    requests = requests - 1;
    wait (position == 20 && header[11:10] == 2'b01);
    @(negedge mdc);
    repeat (5) @(posedge clk);
    rst <= 1'b1;
    repeat (FRAME_CYCLES) @(posedge clk);
    rst <= 1'b0;
    access(1'b0, PHY_ADDRESS, 5'd4, 16'h0000, value);
    if (value !== 16'h0de1)
      fail($sformatf("register 4 read %h after a reset in a write frame, expected 0de1", value));
    if (responses != requests)
      fail($sformatf("%0d responses to %0d requests, a write met by a reset must give none", responses,
                     requests));

    if (errors == 0)
      $display("PASS tb_mdio_master");
    else
      $fatal(1, "FAIL tb_mdio_master: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL tb_mdio_master: time-out");
  end

endmodule
