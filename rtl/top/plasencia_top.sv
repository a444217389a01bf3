module plasencia_top
  import nvmetcp_pkg::*;
  import conn_state_pkg::*;
  import capsule_queue_pkg::*;
  import reg_bus_pkg::*;
  import link_pkg::*;
#(
  parameter int CONNECTIONS_PER_PORT = 32
) (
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
  inout  wire  [3:0]  qspi_io
);

  // clocks and resets
  logic clk_tx, clk_tx90, clk_core, clk_sdram, clk_sdram_fwd;
  logic rst_core, rst_tx, rst_sdram, rst_link_l, rst_link_r;
  logic [3:0] rst_rx;
  logic tx_pll_locked, sdram_pll_locked, link_l_clock_lost, link_r_clock_lost;
  logic [3:0] rx_clock_lost;
  soft_reset_t soft_reset;

  clk_rst #(
    .LINK_KHZ(300000)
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
    .rst_core(rst_core),
    .rst_tx(rst_tx),
    .rst_sdram(rst_sdram),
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
  config_t settings;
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
  logic ring_lost, sdram_ready;

  assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bz;

  reg_bus #(
    .CONNECTIONS_PER_PORT(CONNECTIONS_PER_PORT)
  ) registers (
    .clk(clk_core),
    .rst(rst_core),
    .qspi_sck(qspi_sck),
    .qspi_cs_n(qspi_cs_n),
    .qspi_io_in(qspi_io),
    .qspi_io_out(qspi_io_out),
    .qspi_io_oe(qspi_io_oe),
    .irq_n(irq_n),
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

  tcp_config_t tcp_settings;

  assign tcp_settings.tick_cycles = settings.tick_cycles[19:0];
  assign tcp_settings.rto_init = settings.rto_init;
  assign tcp_settings.rto_min = settings.rto_min;
  assign tcp_settings.rto_max = settings.rto_max;
  assign tcp_settings.delack_ticks = settings.delack_ticks[3:0];
  assign tcp_settings.retries = settings.retries[3:0];
  assign tcp_settings.syn_retries = settings.syn_retries[3:0];
  assign tcp_settings.rcv_window_init = settings.receive_window_init;

  // mdio, one master a side
  for (genvar side = 0; side < 2; side++) begin : management
    logic mdio_out, mdio_oe;

    assign mdio[side] = mdio_oe ? mdio_out : 1'bz;

    mdio_master phy_management (
      .clk(clk_core),
      .rst(rst_core),
      .request_valid(mdio_request_valid[side]),
      .request_ready(mdio_request_ready[side]),
      .request_write(mdio_request_write),
      .request_phy(mdio_request_phy),
      .request_register(mdio_request_register),
      .request_data(mdio_request_data),
      .response_valid(mdio_response_valid[side]),
      .response_data(mdio_response_data[side]),
      .mdc(mdc[side]),
      .mdio_out(mdio_out),
      .mdio_oe(mdio_oe),
      .mdio_in(mdio[side])
    );
  end

  // storage link and frame routing
  epoch_t link_epoch;
  logic link_up, link_retrain;
  logic [LOSS_CAUSES-1:0] loss_cause;

  logic slots_valid;
  logic [15:0] slots_count;
  logic command_valid, command_ready;
  word_t command_word;
  logic completion_valid, completion_ready, completion_reject;
  tag_t completion_tag;
  logic [127:0] completion_cqe;
  logic abort_valid, abort_ready, abort_done_valid, abort_done_ready, close_valid, close_ready;
  conn_t abort_conn, abort_done_conn, close_conn;

  logic frame_valid, frame_ready, frame_last, payload_valid, payload_ready, frame_reject;
  tag_t frame_tag;
  epoch_t frame_epoch;
  logic [23:0] frame_offset;
  logic [11:0] frame_length;
  word_t payload_word;
  logic delivered_valid, delivered_ready;
  conn_t delivered_conn;
  logic [11:0] delivered_bytes;

  logic lookup_valid, update_valid;
  tag_t lookup_tag, update_tag;
  tag_entry_t lookup_entry, update_entry;

  logic [PORTS-1:0] grant_valid, grant_ready, answer_valid, cancel_valid, cancel_ready;
  grant_request_t grant [PORTS];
  grant_request_t cancel [PORTS];
  grant_answer_t answer [PORTS];

  // window events go to the credit manager and to capsule_queue, each taking it once
  logic [PORTS-1:0] window_valid, window_ready, window_credit_ready, window_capsule_ready;
  logic [PORTS-1:0] window_credit_done, window_capsule_done;
  logic [PORTS-1:0] window_credit_valid, window_capsule_valid;
  window_event_t window [PORTS];

  assign window_credit_valid = window_valid & ~window_credit_done;
  assign window_capsule_valid = window_valid & ~window_capsule_done;
  assign window_ready = (window_credit_ready | window_credit_done)
                        & (window_capsule_ready | window_capsule_done);

  always_ff @(posedge clk_core)
    if (rst_core) begin
      window_credit_done <= '0;
      window_capsule_done <= '0;
    end else begin
      window_credit_done <= window_valid & ~window_ready & (window_credit_done | window_credit_ready);
      window_capsule_done <= window_valid & ~window_ready & (window_capsule_done | window_capsule_ready);
    end

  logic [PORTS-1:0] release_valid, release_ready;
  txb_release_t release_blocks [PORTS];

  link_rx link (
    .link_l_clock(link_l_clk),
    .link_l_lane(link_l_data),
    .link_r_clock(link_r_clk),
    .link_r_lane(link_r_data),
    .link_return(link_ret),
    .side_reset({rst_link_r, rst_link_l}),
    .clk(clk_core),
    .rst(rst_core),
    .link_epoch(link_epoch),
    .link_up(link_up),
    .link_retrain(link_retrain),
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
    .grant(grant),
    .grant_ready(grant_ready),
    .answer_valid(answer_valid),
    .answer(answer),
    .cancel_valid(cancel_valid),
    .cancel(cancel),
    .cancel_ready(cancel_ready),
    .window_valid(window_credit_valid),
    .window(window),
    .window_ready(window_credit_ready),
    .release_valid(release_valid),
    .release_blocks(release_blocks),
    .release_ready(release_ready)
  );

  logic [PORTS-1:0] context_valid, context_ready, data_valid, data_ready;
  frame_context_t frame_context [PORTS];
  word_t data_word [PORTS];

  frame_router router (
    .clk(clk_core),
    .rst(rst_core),
    .link_epoch(link_epoch),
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
    .reject(frame_reject),
    .lookup_valid(lookup_valid),
    .lookup_tag(lookup_tag),
    .lookup_entry(lookup_entry),
    .update_valid(update_valid),
    .update_tag(update_tag),
    .update_entry(update_entry),
    .delivered_valid(delivered_valid),
    .delivered_conn(delivered_conn),
    .delivered_bytes(delivered_bytes),
    .delivered_ready(delivered_ready),
    .context_valid(context_valid),
    .context_out(frame_context),
    .context_ready(context_ready),
    .data_valid(data_valid),
    .data_word(data_word),
    .data_ready(data_ready)
  );

  // capsule queue
  word_t capsule_word [PORTS];
  conn_t capsule_conn [PORTS];
  logic [PORTS-1:0] capsule_valid, capsule_ready;
  logic [PORTS-1:0] space_valid, space_ready, closed_valid, closed_ready;
  logic [PORTS-1:0] teardown_valid, teardown_ready, reuse_valid, reuse_ready;
  receive_space_t space [PORTS];
  local_t closed_conn [PORTS];
  local_t reuse_conn [PORTS];
  teardown_t teardown [PORTS];
  logic [PORTS-1:0] fin_valid, fin_ready, drained_valid, drained_ready;
  local_t fin_conn [PORTS];
  local_t drained_conn [PORTS];
  logic [PORTS-1:0] response_valid, response_ready, descriptor_release;
  response_request_t response [PORTS];
  logic capsule_ready_all;

  capsule_queue #(
    .CONNECTIONS_PER_PORT(CONNECTIONS_PER_PORT)
  ) capsules (
    .clk(clk_core),
    .rst(rst_core),
    .forward_budget(settings.forward_budget),
    .command_cap(settings.command_cap),
    .rx_word(capsule_word),
    .rx_conn(capsule_conn),
    .rx_valid(capsule_valid),
    .rx_ready(capsule_ready),
    .window_valid(window_capsule_valid),
    .window(window),
    .window_ready(window_capsule_ready),
    .space_valid(space_valid),
    .space(space),
    .space_ready(space_ready),
    .closed_valid(closed_valid),
    .closed_conn(closed_conn),
    .closed_ready(closed_ready),
    .teardown_valid(teardown_valid),
    .teardown(teardown),
    .teardown_ready(teardown_ready),
    .reuse_valid(reuse_valid),
    .reuse_conn(reuse_conn),
    .reuse_ready(reuse_ready),
    .fin_valid(fin_valid),
    .fin_conn(fin_conn),
    .fin_ready(fin_ready),
    .drained_valid(drained_valid),
    .drained_conn(drained_conn),
    .drained_ready(drained_ready),
    .response_valid(response_valid),
    .response(response),
    .response_ready(response_ready),
    .descriptor_release(descriptor_release),
    .link_epoch(link_epoch),
    .link_up(link_up),
    .link_retrain(link_retrain),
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
    .lookup_valid(lookup_valid),
    .lookup_tag(lookup_tag),
    .lookup_entry(lookup_entry),
    .update_valid(update_valid),
    .update_tag(update_tag),
    .update_entry(update_entry),
    .delivered_valid(delivered_valid),
    .delivered_conn(delivered_conn),
    .delivered_bytes(delivered_bytes),
    .delivered_ready(delivered_ready),
    .ready(capsule_ready_all)
  );

  // retention rings
  logic [3:0] retain_valid, retain_ready, fetch_valid, fetch_ready, return_valid, return_ready;
  word_t retain_word [4];
  conn_t retain_conn [4];
  logic [19:0] retain_address [4];
  conn_t fetch_conn [4];
  logic [19:0] fetch_address [4];
  logic [12:0] fetch_length [4];
  logic [7:0] fetch_id [4];
  word_t return_word;
  logic return_error;
  logic [7:0] return_id;

  sdram_ctrl #(
    .CONNECTIONS_PER_PORT(CONNECTIONS_PER_PORT)
  ) sdram (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .clk_sdram(clk_sdram),
    .clk_sdram_fwd(clk_sdram_fwd),
    .rst_sdram(rst_sdram),
    .write_valid(retain_valid),
    .write_ready(retain_ready),
    .write_word(retain_word),
    .write_conn(retain_conn),
    .write_address(retain_address),
    .request_valid(fetch_valid),
    .request_ready(fetch_ready),
    .request_conn(fetch_conn),
    .request_address(fetch_address),
    .request_length(fetch_length),
    .request_id(fetch_id),
    .return_valid(return_valid),
    .return_ready(return_ready),
    .return_word(return_word),
    .return_error(return_error),
    .return_id(return_id),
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

  // per-port pipelines
  logic [3:0] port_link_up, rx_frame_event, rx_fcs_event, rx_overflow_event, tx_frame_event;
  logic [3:0] retransmit_event;

  for (genvar port = 0; port < PORTS; port++) begin : ports
    logic [63:0] rx_data, tx_data;
    logic [7:0] rx_keep, tx_keep;
    logic rx_sof, rx_eof, rx_error, rx_valid, rx_ready;
    logic tx_sof, tx_eof, tx_valid, tx_ready;
    logic [1:0] link_speed;
    logic link_full_duplex;
    logic [31:0] rx_frames, rx_fcs_errors, rx_errors, rx_overflows, tx_frames, tx_drops;
    logic [31:0] rx_frames_last, rx_fcs_errors_last, rx_overflows_last, tx_frames_last;

    rgmii_mac mac (
      .clk_core(clk_core),
      .rst_core(rst_core),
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
      .rx_data(rx_data),
      .rx_keep(rx_keep),
      .rx_sof(rx_sof),
      .rx_eof(rx_eof),
      .rx_error(rx_error),
      .rx_valid(rx_valid),
      .rx_ready(rx_ready),
      .tx_data(tx_data),
      .tx_keep(tx_keep),
      .tx_sof(tx_sof),
      .tx_eof(tx_eof),
      .tx_valid(tx_valid),
      .tx_ready(tx_ready),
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

    // receive parser
    word_t mac_word;
    logic segment_valid, segment_ready, verdict_valid, remove_valid, remove_ready;
    segment_event_t segment;
    segment_verdict_t verdict;
    lookup_remove_t remove;
    logic arp_valid, arp_ready, reset_valid, reset_ready, drop_pulse;
    arp_request_t arp;
    reset_request_t reset_request;

    assign mac_word = '{data: rx_data, keep: rx_keep, sof: rx_sof, eof: rx_eof};

    rx_parser #(
      .PORT(2'(port))
    ) parser (
      .clk(clk_core),
      .rst(rst_core),
      .port_mac(settings.port_mac[port]),
      .port_ip(settings.port_ip[port]),
      .listen_port(settings.listen_port),
      .in_valid(rx_valid),
      .in_word(mac_word),
      .in_error(rx_error),
      .in_ready(rx_ready),
      .segment_valid(segment_valid),
      .segment(segment),
      .segment_ready(segment_ready),
      .verdict_valid(verdict_valid),
      .verdict(verdict),
      .remove_valid(remove_valid),
      .remove(remove),
      .remove_ready(remove_ready),
      .out_valid(capsule_valid[port]),
      .out_word(capsule_word[port]),
      .out_conn(capsule_conn[port]),
      .out_ready(capsule_ready[port]),
      .fin_valid(fin_valid[port]),
      .fin_conn(fin_conn[port]),
      .fin_ready(fin_ready[port]),
      .arp_valid(arp_valid),
      .arp(arp),
      .arp_ready(arp_ready),
      .reset_valid(reset_valid),
      .reset_out(reset_request),
      .reset_ready(reset_ready),
      .drop_pulse(drop_pulse)
    );

    // connection state
    logic tx_event_valid, tx_event_ready, query_valid, query_ready, context_out_valid;
    logic control_valid, control_ready, wake_valid, wake_ready, ring_error_valid, conn_busy;
    tx_event_t tx_event;
    local_t query_conn, wake_conn, ring_error_conn;
    tx_context_t tx_context;
    control_request_t control;

    assign wake_valid = window_valid[port] && window[port].open && window_ready[port];
    assign wake_conn = window[port].conn;

    conn_state #(
      .CONNECTIONS_PER_PORT(CONNECTIONS_PER_PORT)
    ) connections (
      .clk(clk_core),
      .rst(rst_core),
      .config_in(tcp_settings),
      .link_down(rx_clock_lost[port] || !settings.port_enable[port]),
      .ring_lost(ring_lost || ring_error_valid),
      .segment_valid(segment_valid),
      .segment(segment),
      .segment_ready(segment_ready),
      .verdict_valid(verdict_valid),
      .verdict(verdict),
      .remove_valid(remove_valid),
      .remove(remove),
      .remove_ready(remove_ready),
      .tx_valid(tx_event_valid),
      .tx(tx_event),
      .tx_ready(tx_event_ready),
      .query_valid(query_valid),
      .query_conn(query_conn),
      .query_ready(query_ready),
      .context_valid(context_out_valid),
      .context_out(tx_context),
      .control_valid(control_valid),
      .control(control),
      .control_ready(control_ready),
      .grant_valid(grant_valid[port]),
      .grant(grant[port]),
      .grant_ready(grant_ready[port]),
      .cancel_valid(cancel_valid[port]),
      .cancel(cancel[port]),
      .cancel_ready(cancel_ready[port]),
      .answer_valid(answer_valid[port]),
      .answer(answer[port]),
      .window_valid(window_valid[port]),
      .window(window[port]),
      .window_ready(window_ready[port]),
      .space_valid(space_valid[port]),
      .space(space[port]),
      .space_ready(space_ready[port]),
      .closed_valid(closed_valid[port]),
      .closed_conn(closed_conn[port]),
      .closed_ready(closed_ready[port]),
      .teardown_valid(teardown_valid[port]),
      .teardown_conn(teardown[port].conn),
      .teardown_reset(teardown[port].reset),
      .teardown_ready(teardown_ready[port]),
      .drained_valid(drained_valid[port]),
      .drained_conn(drained_conn[port]),
      .drained_ready(drained_ready[port]),
      .reuse_valid(reuse_valid[port]),
      .reuse_conn(reuse_conn[port]),
      .reuse_ready(reuse_ready[port]),
      .busy(conn_busy)
    );

    // pdu builder and its transmit buffer
    logic handover_valid, handover_ready, txb_read_enable, txb_free_valid;
    pdu_ready_t handover;
    logic [9:0] txb_read_address;
    logic [63:0] txb_read_data;
    logic [4:0] chain_block, chain_next, txb_free_block, free_blocks;
    logic overrun, release_error, length_error;

    pdu_builder builder (
      .clk(clk_core),
      .rst(rst_core),
      .context_valid(context_valid[port]),
      .context_ready(context_ready[port]),
      .context_in(frame_context[port]),
      .data_valid(data_valid[port]),
      .data_ready(data_ready[port]),
      .data_word(data_word[port]),
      .response_valid(response_valid[port]),
      .response_ready(response_ready[port]),
      .response(response[port]),
      .pdu_valid(handover_valid),
      .pdu_ready(handover_ready),
      .pdu(handover),
      .txb_read_enable(txb_read_enable),
      .txb_read_address(txb_read_address),
      .txb_read_data(txb_read_data),
      .txb_chain_block(chain_block),
      .txb_chain_next(chain_next),
      .txb_free_valid(txb_free_valid),
      .txb_free_block(txb_free_block),
      .overrun(overrun),
      .free_error(release_error),
      .length_error(length_error),
      .free_blocks()
    );

    // scheduler and segmenter
    logic fetch_id_bit;

    assign fetch_id[port] = {7'd0, fetch_id_bit};

    tx_scheduler #(
      .CONNECTIONS_PER_PORT(CONNECTIONS_PER_PORT),
      .PORT(2'(port))
    ) scheduler (
      .clk(clk_core),
      .rst(rst_core),
      .port_mac(settings.port_mac[port]),
      .port_ip(settings.port_ip[port]),
      .listen_port(settings.listen_port),
      .pdu_valid(handover_valid),
      .pdu(handover),
      .pdu_ready(handover_ready),
      .txb_read_enable(txb_read_enable),
      .txb_read_address(txb_read_address),
      .txb_read_data(txb_read_data),
      .txb_chain_block(chain_block),
      .txb_chain_next(chain_next),
      .txb_free_valid(txb_free_valid),
      .txb_free_block(txb_free_block),
      .credit_release_valid(release_valid[port]),
      .credit_release(release_blocks[port]),
      .credit_release_ready(release_ready[port]),
      .descriptor_release(descriptor_release[port]),
      .tx_valid(tx_event_valid),
      .tx_event(tx_event),
      .tx_ready(tx_event_ready),
      .query_valid(query_valid),
      .query_conn(query_conn),
      .query_ready(query_ready),
      .context_valid(context_out_valid),
      .context_in(tx_context),
      .control_valid(control_valid),
      .control(control),
      .control_ready(control_ready),
      .wake_valid(wake_valid),
      .wake_conn(wake_conn),
      .wake_ready(wake_ready),
      .ring_error_valid(ring_error_valid),
      .ring_error_conn(ring_error_conn),
      .arp_valid(arp_valid),
      .arp(arp),
      .arp_ready(arp_ready),
      .reset_valid(reset_valid),
      .reset_request(reset_request),
      .reset_ready(reset_ready),
      .retain_valid(retain_valid[port]),
      .retain_word(retain_word[port]),
      .retain_conn(retain_conn[port]),
      .retain_address(retain_address[port]),
      .retain_ready(retain_ready[port]),
      .ring_open(sdram_ready),
      .fetch_valid(fetch_valid[port]),
      .fetch_conn(fetch_conn[port]),
      .fetch_address(fetch_address[port]),
      .fetch_length(fetch_length[port]),
      .fetch_id(fetch_id_bit),
      .fetch_ready(fetch_ready[port]),
      .return_valid(return_valid[port]),
      .return_word(return_word),
      .return_error(return_error),
      .return_ready(return_ready[port]),
      .mac_data(tx_data),
      .mac_keep(tx_keep),
      .mac_sof(tx_sof),
      .mac_eof(tx_eof),
      .mac_valid(tx_valid),
      .mac_ready(tx_ready),
      .busy()
    );

    // each retransmission reads its bytes back from the ring
    assign retransmit_event[port] = fetch_valid[port] && fetch_ready[port];
  end

  // status and statistics
  always_comb begin
    status = '0;
    status.port_link_up = port_link_up;
    status.rx_clock_lost = rx_clock_lost;
    status.link_up = link_up;
    status.link_epoch = link_epoch;
    status.link_slots = slots_count;
    status.sdram_ready = sdram_ready;

    stat_event = '0;
    stat_event.rx_frame = rx_frame_event;
    stat_event.rx_fcs_error = rx_fcs_event;
    stat_event.rx_overflow = rx_overflow_event;
    stat_event.tx_frame = tx_frame_event;
    stat_event.retransmit = retransmit_event;
    stat_event.link_crc_error = link_retrain && loss_cause[LOSS_CRC];
    stat_event.retrain = link_retrain;
    stat_event.router_reject = frame_reject;
  end

endmodule
