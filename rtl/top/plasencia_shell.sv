module plasencia_shell
  import nvmetcp_pkg::*;
  import reg_bus_pkg::*;
  import link_pkg::*;
(
  // board pins
  input  logic        clk_ref,
  input  logic        reset_n,
  output logic        irq_n,

  output logic [3:0]  rgmii_txc,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [15:0] rgmii_txd,
  input  logic [3:0]  rgmii_rxc,
  input  logic [3:0]  rgmii_rx_ctl,
  input  logic [15:0] rgmii_rxd,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,

  input  logic        link_l_clk,
  input  logic [3:0]  link_l_data,
  input  logic        link_r_clk,
  input  logic [3:0]  link_r_data,
  output logic        link_ret,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  inout  wire  [63:0] sdram_dq,
  output logic [7:0]  sdram_dqm,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,

  // core clock, reset and settings
  output logic        clk_core,
  output logic [CORE_RESET_COPIES-1:0] rst_core,
  output config_t     settings,
  output logic [3:0]  rx_clock_lost,
  output logic [3:0]  port_up,

  // identification and ring geometry, constants of the core
  input  logic [15:0] connections_per_port,
  input  logic [7:0]  ring_bits,
  input  logic [15:0] window_default,
  input  logic        small_rings,

  // connection counts and digest errors of the core
  input  logic [3:0][7:0] open_connections,
  input  logic [3:0]  header_digest_error,
  input  logic [3:0]  data_digest_error,

  // ethernet streams
  output logic [PORTS-1:0][63:0] rx_data,
  output logic [PORTS-1:0][7:0]  rx_keep,
  output logic [PORTS-1:0]       rx_sof,
  output logic [PORTS-1:0]       rx_eof,
  output logic [PORTS-1:0]       rx_error,
  output logic [PORTS-1:0]       rx_valid,
  input  logic [PORTS-1:0]       rx_ready,
  input  logic [PORTS-1:0][63:0] tx_data,
  input  logic [PORTS-1:0][7:0]  tx_keep,
  input  logic [PORTS-1:0]       tx_sof,
  input  logic [PORTS-1:0]       tx_eof,
  input  logic [PORTS-1:0]       tx_valid,
  output logic [PORTS-1:0]       tx_ready,

  // storage link
  output epoch_t      link_epoch,
  output logic        link_up,
  output logic        link_retrain,
  output logic        slots_valid,
  output logic [15:0] slots_count,
  input  logic        command_valid,
  input  word_t       command_word,
  output logic        command_ready,
  output logic        completion_valid,
  output tag_t        completion_tag,
  output logic [127:0] completion_cqe,
  input  logic        completion_ready,
  input  logic        completion_reject,
  input  logic        abort_valid,
  input  conn_t       abort_conn,
  output logic        abort_ready,
  output logic        abort_done_valid,
  output conn_t       abort_done_conn,
  input  logic        abort_done_ready,
  output logic        close_valid,
  output conn_t       close_conn,
  input  logic        close_ready,

  output logic        frame_valid,
  input  logic        frame_ready,
  output tag_t        frame_tag,
  output epoch_t      frame_epoch,
  output logic [23:0] frame_offset,
  output logic [11:0] frame_length,
  output logic        frame_last,
  output logic        payload_valid,
  input  logic        payload_ready,
  output word_t       payload_word,
  input  logic        frame_reject,
  input  logic        delivered_valid,
  input  conn_t       delivered_conn,
  input  logic [11:0] delivered_bytes,
  input  logic        delivered_ready,

  output logic [PORTS-1:0]                  grant_valid,
  output grant_request_t [PORTS-1:0]        grant,
  input  logic [PORTS-1:0]                  grant_ready,
  input  logic [PORTS-1:0]                  answer_valid,
  input  grant_answer_t [PORTS-1:0]         answer,
  output logic [PORTS-1:0]                  cancel_valid,
  output grant_request_t [PORTS-1:0]        cancel,
  input  logic [PORTS-1:0]                  cancel_ready,
  input  logic [PORTS-1:0]                  window_valid,
  input  window_event_t [PORTS-1:0]         window,
  output logic [PORTS-1:0]                  window_ready,
  input  logic [PORTS-1:0]                  release_valid,
  input  txb_release_t [PORTS-1:0]          release_blocks,
  output logic [PORTS-1:0]                  release_ready,

  // retention rings
  output logic                              sdram_ready,
  output logic                              ring_lost,
  input  logic [PORTS-1:0]                  retain_valid,
  output logic [PORTS-1:0]                  retain_ready,
  input  word_t [PORTS-1:0]                 retain_word,
  input  conn_t [PORTS-1:0]                 retain_conn,
  input  logic [PORTS-1:0][19:0]            retain_address,
  input  logic [PORTS-1:0]                  fetch_valid,
  output logic [PORTS-1:0]                  fetch_ready,
  input  conn_t [PORTS-1:0]                 fetch_conn,
  input  logic [PORTS-1:0][19:0]            fetch_address,
  input  logic [PORTS-1:0][12:0]            fetch_length,
  input  logic [PORTS-1:0][7:0]             fetch_id,
  output logic [PORTS-1:0]                  return_valid,
  input  logic [PORTS-1:0]                  return_ready,
  output word_t                             return_word,
  output logic                              return_error,
  input  logic [PORTS-1:0]                  resent
);

  // clocks and resets
  logic clk_tx, clk_tx90, clk_sdram, clk_sdram_fwd;
  logic rst_tx, rst_sdram, rst_sdram_pins, rst_link_l, rst_link_r;
  logic [3:0] rst_rx;
  logic tx_pll_locked, sdram_pll_locked, link_l_clock_lost, link_r_clock_lost;
  soft_reset_t soft_reset;

  // copies of the core reset: 0 the shell's own flops, 1 the register bus,
  // 2 the MDIO masters, 3 the link, 4 the SDRAM controller, 5 to 8 the MACs;
  // the core takes the rest
  logic [SHELL_RESET_COPIES-1:0] rst_shell;

  clk_rst #(
    .LINK_KHZ(300000),
    .CORE_COPIES(SHELL_RESET_COPIES + CORE_RESET_COPIES)
  ) clocks (
    .clk_ref(clk_ref),
    .reset_n(reset_n),
    .clk_rx(rgmii_rxc),
    .clk_link_l(link_l_clk),
    .clk_link_r(link_r_clk),
    .clk_tx(clk_tx),
    .clk_tx90(clk_tx90),
    .clk_core(clk_core),
    .clk_sdram(clk_sdram),
    .clk_sdram_fwd(clk_sdram_fwd),
    .soft_reset_core(soft_reset.core),
    .soft_reset_tx(soft_reset.tx),
    .soft_reset_sdram(soft_reset.sdram),
    .soft_reset_rx(soft_reset.rx),
    .soft_reset_link_l(soft_reset.link_l),
    .soft_reset_link_r(soft_reset.link_r),
    .rst_core(),
    .rst_core_copy({rst_core, rst_shell}),
    .rst_tx(rst_tx),
    .rst_sdram(rst_sdram),
    .rst_sdram_copy(rst_sdram_pins),
    .rst_rx(rst_rx),
    .rst_link_l(rst_link_l),
    .rst_link_r(rst_link_r),
    .tx_pll_locked(tx_pll_locked),
    .sdram_pll_locked(sdram_pll_locked),
    .rx_clock_lost(rx_clock_lost),
    .link_l_clock_lost(link_l_clock_lost),
    .link_r_clock_lost(link_r_clock_lost)
  );

  // register bus
  status_t status;
  stat_event_t stat_event;
  logic register_retrain;
  logic [3:0] qspi_io_out;
  logic qspi_io_oe;
  logic [1:0] mdio_request_valid, mdio_request_ready, mdio_response_valid;
  logic mdio_request_write;
  logic [4:0] mdio_request_phy, mdio_request_register;
  logic [15:0] mdio_request_data;
  logic [15:0] mdio_response_data [2];

  assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bz;

  reg_bus registers (
    .clk(clk_core),
    .rst(rst_shell[1]),
    .qspi_sck(qspi_sck),
    .qspi_cs_n(qspi_cs_n),
    .qspi_io_in(qspi_io),
    .qspi_io_out(qspi_io_out),
    .qspi_io_oe(qspi_io_oe),
    .irq_n(irq_n),
    .connections_per_port(connections_per_port),
    .ring_bits(ring_bits),
    .window_default(window_default),
    .config_out(settings),
    .soft_reset(soft_reset),
    .link_retrain(register_retrain),
    .status(status),
    .pll_lock({sdram_pll_locked, 1'b1, tx_pll_locked}),
    .ring_lost(ring_lost),
    .stat_event(stat_event),
    .mdio_request_valid(mdio_request_valid),
    .mdio_request_ready(mdio_request_ready),
    .mdio_request_write(mdio_request_write),
    .mdio_request_phy(mdio_request_phy),
    .mdio_request_register(mdio_request_register),
    .mdio_request_data(mdio_request_data),
    .mdio_response_valid(mdio_response_valid),
    .mdio_response_data(mdio_response_data)
  );

  // mdio, one master a side
  logic [3:0] phy_link_down;

  for (genvar side = 0; side < 2; side++) begin : management
    logic mdio_out, mdio_oe;

    assign mdio[side] = mdio_oe ? mdio_out : 1'bz;

    mdio_master phy_management (
      .clk(clk_core),
      .rst(rst_shell[2]),
      .request_valid(mdio_request_valid[side]),
      .request_ready(mdio_request_ready[side]),
      .request_write(mdio_request_write),
      .request_phy(mdio_request_phy),
      .request_register(mdio_request_register),
      .request_data(mdio_request_data),
      .response_valid(mdio_response_valid[side]),
      .response_data(mdio_response_data[side]),
      .phy_link_down(phy_link_down[2*side +: 2]),
      .mdc(mdc[side]),
      .mdio_out(mdio_out),
      .mdio_oe(mdio_oe),
      .mdio_in(mdio[side])
    );
  end

  // storage link
  logic [LOSS_CAUSES-1:0] loss_cause;
  link_state_t link_state;
  grant_request_t grant_out [PORTS];
  grant_request_t cancel_out [PORTS];
  grant_answer_t answer_in [PORTS];
  window_event_t window_in [PORTS];
  txb_release_t release_in [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : link_ports
    assign grant[port] = grant_out[port];
    assign cancel[port] = cancel_out[port];
    assign answer_in[port] = answer[port];
    assign window_in[port] = window[port];
    assign release_in[port] = release_blocks[port];
  end

  link_rx link (
    .link_l_clock(link_l_clk),
    .link_l_lane(link_l_data),
    .link_r_clock(link_r_clk),
    .link_r_lane(link_r_data),
    .link_return(link_ret),
    .side_reset({rst_link_r, rst_link_l}),
    .clk(clk_core),
    .rst(rst_shell[3]),
    .link_epoch(link_epoch),
    .link_up(link_up),
    .link_retrain(link_retrain),
    .link_state(link_state),
    .loss_cause(loss_cause),
    .retrain_request(register_retrain),
    .slots_valid(slots_valid),
    .slots_count(slots_count),
    .command_valid(command_valid),
    .command_word(command_word),
    .command_ready(command_ready),
    .completion_valid(completion_valid),
    .completion_tag(completion_tag),
    .completion_cqe(completion_cqe),
    .completion_ready(completion_ready),
    .completion_reject(completion_reject),
    .abort_valid(abort_valid),
    .abort_conn(abort_conn),
    .abort_ready(abort_ready),
    .abort_done_valid(abort_done_valid),
    .abort_done_conn(abort_done_conn),
    .abort_done_ready(abort_done_ready),
    .close_valid(close_valid),
    .close_conn(close_conn),
    .close_ready(close_ready),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame_tag(frame_tag),
    .frame_epoch(frame_epoch),
    .frame_offset(frame_offset),
    .frame_length(frame_length),
    .frame_last(frame_last),
    .payload_valid(payload_valid),
    .payload_ready(payload_ready),
    .payload_word(payload_word),
    .frame_reject(frame_reject),
    .delivered_valid(delivered_valid),
    .delivered_conn(delivered_conn),
    .delivered_bytes(delivered_bytes),
    .delivered_ready(delivered_ready),
    .grant_valid(grant_valid),
    .grant(grant_out),
    .grant_ready(grant_ready),
    .answer_valid(answer_valid),
    .answer(answer_in),
    .cancel_valid(cancel_valid),
    .cancel(cancel_out),
    .cancel_ready(cancel_ready),
    .window_valid(window_valid),
    .window(window_in),
    .window_ready(window_ready),
    .release_valid(release_valid),
    .release_blocks(release_in),
    .release_ready(release_ready)
  );

  // retention rings
  word_t write_word [PORTS];
  conn_t write_conn [PORTS];
  logic [19:0] write_address [PORTS];
  conn_t request_conn [PORTS];
  logic [19:0] request_address [PORTS];
  logic [12:0] request_length [PORTS];
  logic [7:0] request_id [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : ring_ports
    assign write_word[port] = retain_word[port];
    assign write_conn[port] = retain_conn[port];
    assign write_address[port] = retain_address[port];
    assign request_conn[port] = fetch_conn[port];
    assign request_address[port] = fetch_address[port];
    assign request_length[port] = fetch_length[port];
    assign request_id[port] = fetch_id[port];
  end

  sdram_ctrl sdram (
    .clk_core(clk_core),
    .rst_core(rst_shell[4]),
    .clk_sdram(clk_sdram),
    .clk_sdram_fwd(clk_sdram_fwd),
    .rst_sdram(rst_sdram),
    .rst_sdram_pins(rst_sdram_pins),
    .small_rings(small_rings),
    .write_valid(retain_valid),
    .write_ready(retain_ready),
    .write_word(write_word),
    .write_conn(write_conn),
    .write_address(write_address),
    .request_valid(fetch_valid),
    .request_ready(fetch_ready),
    .request_conn(request_conn),
    .request_address(request_address),
    .request_length(request_length),
    .request_id(request_id),
    .return_valid(return_valid),
    .return_ready(return_ready),
    .return_word(return_word),
    .return_error(return_error),
    .return_id(),
    .sdram_ready(sdram_ready),
    .ring_lost(ring_lost),
    .sdram_clk(sdram_clk),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dq(sdram_dq),
    .sdram_dqm(sdram_dqm)
  );

  // ethernet MACs
  logic [3:0] port_link_up, rx_frame_event, rx_fcs_event, rx_overflow_event, tx_frame_event;

  for (genvar port = 0; port < PORTS; port++) begin : ports
    logic [1:0] link_speed;
    logic link_full_duplex;
    logic [31:0] rx_frames, rx_fcs_errors, rx_errors, rx_overflows, tx_frames, tx_drops;
    logic [31:0] rx_frames_last, rx_fcs_errors_last, rx_overflows_last, tx_frames_last;

    rgmii_mac mac (
      .clk_core(clk_core),
      .rst_core(rst_shell[5 + port]),
      .clk_tx(clk_tx),
      .clk_tx90(clk_tx90),
      .rst_tx(rst_tx),
      .rst_rx(rst_rx[port]),
      .rgmii_rxc(rgmii_rxc[port]),
      .rgmii_rxd(rgmii_rxd[4*port +: 4]),
      .rgmii_rx_ctl(rgmii_rx_ctl[port]),
      .rgmii_txc(rgmii_txc[port]),
      .rgmii_txd(rgmii_txd[4*port +: 4]),
      .rgmii_tx_ctl(rgmii_tx_ctl[port]),
      .rx_data(rx_data[port]),
      .rx_keep(rx_keep[port]),
      .rx_sof(rx_sof[port]),
      .rx_eof(rx_eof[port]),
      .rx_error(rx_error[port]),
      .rx_valid(rx_valid[port]),
      .rx_ready(rx_ready[port]),
      .tx_data(tx_data[port]),
      .tx_keep(tx_keep[port]),
      .tx_sof(tx_sof[port]),
      .tx_eof(tx_eof[port]),
      .tx_valid(tx_valid[port]),
      .tx_ready(tx_ready[port]),
      .link_up(port_link_up[port]),
      .link_speed(link_speed),
      .link_full_duplex(link_full_duplex),
      .rx_frames(rx_frames),
      .rx_fcs_errors(rx_fcs_errors),
      .rx_errors(rx_errors),
      .rx_overflows(rx_overflows),
      .tx_frames(tx_frames),
      .tx_drops(tx_drops)
    );

    // counter steps become statistics events
    always_ff @(posedge clk_core) begin
      rx_frames_last <= rx_frames;
      rx_fcs_errors_last <= rx_fcs_errors;
      rx_overflows_last <= rx_overflows;
      tx_frames_last <= tx_frames;
    end

    assign rx_frame_event[port] = rx_frames != rx_frames_last;
    assign rx_fcs_event[port] = rx_fcs_errors != rx_fcs_errors_last;
    assign rx_overflow_event[port] = rx_overflows != rx_overflows_last;
    assign tx_frame_event[port] = tx_frames != tx_frames_last;
  end

  // a port is up while its in-band status and its last BMSR read both show link
  always_ff @(posedge clk_core)
    if (rst_shell[0])
      port_up <= '0;
    else
      port_up <= port_link_up & ~phy_link_down;

  // status and statistics
  always_comb begin
    status = '0;
    status.port_link_up = port_up;
    status.rx_clock_lost = rx_clock_lost;
    status.link_up = link_up;
    status.link_state = 3'(link_state);
    status.link_epoch = link_epoch;
    status.link_slots = slots_count;
    status.sdram_ready = sdram_ready;
    status.open_connections = open_connections;

    stat_event = '0;
    stat_event.rx_frame = rx_frame_event;
    stat_event.rx_fcs_error = rx_fcs_event;
    stat_event.rx_overflow = rx_overflow_event;
    stat_event.tx_frame = tx_frame_event;
    stat_event.retransmit = resent;
    stat_event.header_digest_error = header_digest_error;
    stat_event.data_digest_error = data_digest_error;
    stat_event.link_crc_error = link_retrain && loss_cause[LOSS_CRC];
    stat_event.retrain = link_retrain;
    stat_event.router_reject = frame_reject;
  end

endmodule
