module reg_bus
  import nvmetcp_pkg::*;
  import reg_bus_pkg::*;
#(
  parameter int RESET_PULSE = 16
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          qspi_sck,
  input  logic          qspi_cs_n,
  input  logic [3:0]    qspi_io_in,
  output logic [3:0]    qspi_io_out,
  output logic          qspi_io_oe,
  output logic          irq_n,

  // identification and window default of the variant, constant inputs
  input  logic [15:0]   connections_per_port,
  input  logic [7:0]    ring_bits,
  input  logic [15:0]   window_default,

  output config_t       config_out,
  output soft_reset_t   soft_reset,
  output logic          link_retrain,

  input  status_t       status,
  input  logic [2:0]    pll_lock,
  input  logic          ring_lost,
  input  stat_event_t   stat_event,

  // two MDIO masters, 0 for ports 0 and 1, 1 for ports 2 and 3
  output logic [1:0]    mdio_request_valid,
  input  logic [1:0]    mdio_request_ready,
  output logic          mdio_request_write,
  output logic [4:0]    mdio_request_phy,
  output logic [4:0]    mdio_request_register,
  output logic [15:0]   mdio_request_data,
  input  logic [1:0]    mdio_response_valid,
  input  logic [15:0]   mdio_response_data [2]
);

  localparam logic [31:0] IDENTITY = 32'h4e54_4350;

  // bus
  register_request_t request;
  logic [31:0] read_data;

  qspi_slave slave (
    .clk(clk), .rst(rst),
    .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io_in(qspi_io_in),
    .qspi_io_out(qspi_io_out), .qspi_io_oe(qspi_io_oe),
    .request(request), .read_data(read_data)
  );

  logic write;
  logic [15:0] address;
  logic [31:0] data;

  assign write = request.write;
  assign address = request.address;
  assign data = request.write_data;

  function automatic bit at(input logic [15:0] target);
    return write && address == target;
  endfunction

  // pll locks
  logic [2:0] lock;

  for (genvar i = 0; i < 3; i++) begin : lock_chain
    sync_bit sync (.clk(clk), .rst(rst), .d(pll_lock[i]), .q(lock[i]));
  end

  // configuration
  logic [31:0] scratch;
  logic [31:0] irq_enable;
  logic [12:0] irq_status;
  logic [47:0] port_mac [4];
  logic [31:0] port_ip [4];
  logic [3:0] port_enable;
  logic [3:0][47:0] mac_packed;
  logic [3:0][31:0] ip_packed;
  logic [15:0] listen_port;
  logic [23:0] tick_cycles;
  logic [15:0] rto_init;
  logic [15:0] rto_min;
  logic [15:0] rto_max;
  logic [7:0] delack_ticks;
  logic [3:0] retries;
  logic [3:0] syn_retries;
  logic [15:0] receive_window_init;
  logic [15:0] window_written;
  logic window_set;
  logic [23:0] forward_budget;
  logic [6:0] command_cap;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scratch <= '0;
      irq_enable <= '0;
      listen_port <= 16'd4420;
      tick_cycles <= 24'd90000;
      rto_init <= 16'd1000;
      rto_min <= 16'd200;
      rto_max <= 16'd60000;
      delack_ticks <= 8'd2;
      retries <= 4'd12;
      syn_retries <= 4'd5;
      window_written <= '0;
      window_set <= 1'b0;
      forward_budget <= 24'd32768;
      command_cap <= 7'd8;
    end else begin
      if (at(16'h0008)) scratch <= data;
      if (at(16'h001c)) irq_enable <= data;
      if (at(16'h0040)) listen_port <= data[15:0];
      if (at(16'h0044)) tick_cycles <= data[23:0];
      if (at(16'h0048)) rto_init <= data[15:0];
      if (at(16'h004c)) rto_min <= data[15:0];
      if (at(16'h0050)) rto_max <= data[15:0];
      if (at(16'h0054)) delack_ticks <= data[7:0];
      if (at(16'h0058)) retries <= data[3:0];
      if (at(16'h005c)) syn_retries <= data[3:0];
      if (at(16'h0060)) begin
        window_written <= data[15:0];
        window_set <= 1'b1;
      end
      if (at(16'h0064)) forward_budget <= data[23:0];
      if (at(16'h0068)) command_cap <= data[6:0];
    end

  for (genvar p = 0; p < 4; p++) begin : port_registers
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        port_mac[p] <= '0;
        port_ip[p] <= '0;
        port_enable[p] <= 1'b0;
      end else begin
        if (at(16'h0100 + 16'(16 * p))) port_mac[p][31:0] <= data;
        if (at(16'h0104 + 16'(16 * p))) port_mac[p][47:32] <= data[15:0];
        if (at(16'h0108 + 16'(16 * p))) port_ip[p] <= data;
        if (at(16'h010c + 16'(16 * p))) port_enable[p] <= data[0];
      end

    assign mac_packed[p] = port_mac[p];
    assign ip_packed[p] = port_ip[p];
  end

  // the default comes in as data, so it cannot be a reset value of the register
  assign receive_window_init = window_set ? window_written : window_default;

  assign config_out.port_mac = mac_packed;
  assign config_out.port_ip = ip_packed;
  assign config_out.port_enable = port_enable;
  assign config_out.listen_port = listen_port;
  assign config_out.tick_cycles = tick_cycles;
  assign config_out.rto_init = rto_init;
  assign config_out.rto_min = rto_min;
  assign config_out.rto_max = rto_max;
  assign config_out.delack_ticks = delack_ticks;
  assign config_out.retries = retries;
  assign config_out.syn_retries = syn_retries;
  assign config_out.receive_window_init = receive_window_init;
  assign config_out.forward_budget = forward_budget;
  assign config_out.command_cap = command_cap;

  // soft resets and retrain; one timer serves every bit, because two
  // writes over QSPI are always further apart than a pulse
  logic [$clog2(RESET_PULSE):0] reset_timer;
  logic [8:0] reset_active;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reset_timer <= '0;
      reset_active <= '0;
    end else if (at(16'h0010) && data[8:0] != 9'd0) begin
      reset_timer <= ($clog2(RESET_PULSE)+1)'(RESET_PULSE);
      reset_active <= reset_active | data[8:0];
    end else if (reset_timer != '0) begin
      reset_timer <= reset_timer - 1'b1;
      if (reset_timer == 1)
        reset_active <= '0;
    end

  assign soft_reset = soft_reset_t'(reset_active);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      link_retrain <= 1'b0;
    else
      link_retrain <= at(16'h0014) && data[0];

  // interrupts; a hardware event wins over a clear in the same cycle
  logic [3:0] link_up_last;
  logic [3:0] clock_lost_last;
  logic storage_up_last;
  logic [2:0] lock_last;
  logic mdio_done;
  logic [12:0] irq_event;

  logic [3:0] port_link_up;
  logic [3:0] rx_clock_lost;
  logic storage_up;

  assign port_link_up = status.port_link_up;
  assign rx_clock_lost = status.rx_clock_lost;
  assign storage_up = status.link_up;
  assign irq_event = {mdio_done, |(~lock & lock_last), ring_lost, !storage_up && storage_up_last,
                      storage_up && !storage_up_last, rx_clock_lost & ~clock_lost_last,
                      port_link_up ^ link_up_last};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      link_up_last <= '0;
      clock_lost_last <= '0;
      storage_up_last <= 1'b0;
      lock_last <= '0;
      irq_status <= '0;
      irq_n <= 1'b1;
    end else begin
      link_up_last <= port_link_up;
      clock_lost_last <= rx_clock_lost;
      storage_up_last <= storage_up;
      lock_last <= lock;
      irq_status <= (irq_status & ~(at(16'h0018) ? data[12:0] : 13'd0)) | irq_event;
      irq_n <= !(|(irq_status & irq_enable[12:0]));
    end

  // mdio
  logic mdio_busy;
  logic mdio_waiting;
  logic mdio_bus;
  logic [27:0] mdio_command;
  logic [15:0] mdio_result;

  assign mdio_request_write = mdio_command[26];
  assign mdio_request_phy = mdio_command[25:21];
  assign mdio_request_register = mdio_command[20:16];
  assign mdio_request_data = mdio_command[15:0];
  assign mdio_bus = mdio_command[27];
  assign mdio_request_valid = mdio_waiting ? (mdio_bus ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mdio_busy <= 1'b0;
      mdio_waiting <= 1'b0;
      mdio_command <= '0;
      mdio_result <= '0;
      mdio_done <= 1'b0;
    end else begin
      mdio_done <= 1'b0;
      if (at(16'h0080) && !mdio_busy) begin
        mdio_command <= data[27:0];
        mdio_busy <= 1'b1;
        mdio_waiting <= 1'b1;
      end
      if (mdio_waiting && mdio_request_ready[mdio_bus])
        mdio_waiting <= 1'b0;
      if (mdio_busy && !mdio_waiting && mdio_response_valid[mdio_bus]) begin
        mdio_busy <= 1'b0;
        mdio_done <= 1'b1;
        mdio_result <= mdio_bus ? mdio_response_data[1] : mdio_response_data[0];
      end
    end

  // statistics
  logic [39:0] counter_event;
  logic stat_read;
  logic [31:0] stat_value;
  logic stat_ready;

  for (genvar p = 0; p < 4; p++) begin : port_events
    assign counter_event[8 * p +: 8] = {1'b0,
      stat_event.data_digest_error[p], stat_event.header_digest_error[p], stat_event.retransmit[p],
      stat_event.tx_frame[p], stat_event.rx_overflow[p], stat_event.rx_fcs_error[p], stat_event.rx_frame[p]};
  end
  assign counter_event[39:32] = {5'd0, stat_event.router_reject, stat_event.retrain, stat_event.link_crc_error};

  assign stat_read = request.read && address[15:11] == 5'b00010;

  reg_bus_stats #(.COUNTERS(40)) stats (
    .clk(clk), .rst(rst), .event_pulse(counter_event),
    .read(stat_read), .read_index(address[10:2]), .read_value(stat_value), .ready(stat_ready)
  );

  // read mux, one cycle after the request
  logic [31:0] status_word;
  logic [15:0] slots_word;
  logic [31:0] open_word;
  logic [31:0] register_value;

  assign status_word = {8'd0, status.link_epoch, lock[2], lock[1], lock[0], status.sdram_ready,
                        status.link_state, status.link_up, status.rx_clock_lost, status.port_link_up};
  assign slots_word = status.link_slots;
  assign open_word = status.open_connections;

  logic read_stat;

  always_comb begin
    register_value = '0;
    case (address)
      16'h0000: register_value = IDENTITY;
      16'h0004: register_value = {ring_bits, 8'd0, connections_per_port};
      16'h0008: register_value = scratch;
      16'h0010: register_value = {23'd0, reset_active};
      16'h0018: register_value = {19'd0, irq_status};
      16'h001c: register_value = irq_enable;
      16'h0020: register_value = status_word;
      16'h0024: register_value = {16'd0, slots_word};
      16'h0028: register_value = open_word;
      16'h0040: register_value = {16'd0, listen_port};
      16'h0044: register_value = {8'd0, tick_cycles};
      16'h0048: register_value = {16'd0, rto_init};
      16'h004c: register_value = {16'd0, rto_min};
      16'h0050: register_value = {16'd0, rto_max};
      16'h0054: register_value = {24'd0, delack_ticks};
      16'h0058: register_value = {28'd0, retries};
      16'h005c: register_value = {28'd0, syn_retries};
      16'h0060: register_value = {16'd0, receive_window_init};
      16'h0064: register_value = {8'd0, forward_budget};
      16'h0068: register_value = {25'd0, command_cap};
      16'h0080: register_value = {4'd0, mdio_command};
      16'h0084: register_value = {14'd0, stat_ready, mdio_busy, mdio_result};
      16'h0100: register_value = port_mac[0][31:0];
      16'h0104: register_value = {16'd0, port_mac[0][47:32]};
      16'h0108: register_value = port_ip[0];
      16'h010c: register_value = {31'd0, port_enable[0]};
      16'h0110: register_value = port_mac[1][31:0];
      16'h0114: register_value = {16'd0, port_mac[1][47:32]};
      16'h0118: register_value = port_ip[1];
      16'h011c: register_value = {31'd0, port_enable[1]};
      16'h0120: register_value = port_mac[2][31:0];
      16'h0124: register_value = {16'd0, port_mac[2][47:32]};
      16'h0128: register_value = port_ip[2];
      16'h012c: register_value = {31'd0, port_enable[2]};
      16'h0130: register_value = port_mac[3][31:0];
      16'h0134: register_value = {16'd0, port_mac[3][47:32]};
      16'h0138: register_value = port_ip[3];
      16'h013c: register_value = {31'd0, port_enable[3]};
      default: ;
    endcase
  end

  logic [31:0] register_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      register_held <= '0;
      read_stat <= 1'b0;
    end else if (request.read) begin
      register_held <= register_value;
      read_stat <= address[15:12] == 4'h1 && address[11] == 1'b0;
    end

  assign read_data = read_stat ? stat_value : register_held;

endmodule
