module plasencia_core
  import nvmetcp_pkg::*;
  import conn_state_pkg::*;
  import capsule_queue_pkg::*;
  import reg_bus_pkg::*;
#(
  parameter int CONNECTIONS_PER_PORT = 32
) (
  input  logic        clk_core,
  input  logic [CORE_RESET_COPIES-1:0] rst_core,
  input  config_t     settings,
  input  logic [3:0]  rx_clock_lost,
  input  logic [3:0]  port_up,

  output logic [15:0] connections_per_port,
  output logic [7:0]  ring_bits,
  output logic [15:0] window_default,
  output logic        small_rings,

  // connection counts and digest errors for the statistics
  output logic [3:0][7:0] open_connections,
  output logic [3:0]  header_digest_error,
  output logic [3:0]  data_digest_error,

  // ethernet streams
  input  logic [PORTS-1:0][63:0] rx_data,
  input  logic [PORTS-1:0][7:0]  rx_keep,
  input  logic [PORTS-1:0]       rx_sof,
  input  logic [PORTS-1:0]       rx_eof,
  input  logic [PORTS-1:0]       rx_error,
  input  logic [PORTS-1:0]       rx_valid,
  output logic [PORTS-1:0]       rx_ready,
  output logic [PORTS-1:0][63:0] tx_data,
  output logic [PORTS-1:0][7:0]  tx_keep,
  output logic [PORTS-1:0]       tx_sof,
  output logic [PORTS-1:0]       tx_eof,
  output logic [PORTS-1:0]       tx_valid,
  input  logic [PORTS-1:0]       tx_ready,

  // storage link
  input  epoch_t      link_epoch,
  input  logic        link_up,
  input  logic        link_retrain,
  input  logic        slots_valid,
  input  logic [15:0] slots_count,
  output logic        command_valid,
  output word_t       command_word,
  input  logic        command_ready,
  input  logic        completion_valid,
  input  tag_t        completion_tag,
  input  logic [127:0] completion_cqe,
  output logic        completion_ready,
  output logic        completion_reject,
  output logic        abort_valid,
  output conn_t       abort_conn,
  input  logic        abort_ready,
  input  logic        abort_done_valid,
  input  conn_t       abort_done_conn,
  output logic        abort_done_ready,
  input  logic        close_valid,
  input  conn_t       close_conn,
  output logic        close_ready,

  input  logic        frame_valid,
  output logic        frame_ready,
  input  tag_t        frame_tag,
  input  epoch_t      frame_epoch,
  input  logic [23:0] frame_offset,
  input  logic [11:0] frame_length,
  input  logic        frame_last,
  input  logic        payload_valid,
  output logic        payload_ready,
  input  word_t       payload_word,
  output logic        frame_reject,
  output logic        delivered_valid,
  output conn_t       delivered_conn,
  output logic [11:0] delivered_bytes,
  output logic        delivered_ready,

  input  logic [PORTS-1:0]                  grant_valid,
  input  grant_request_t [PORTS-1:0]        grant,
  output logic [PORTS-1:0]                  grant_ready,
  output logic [PORTS-1:0]                  answer_valid,
  output grant_answer_t [PORTS-1:0]         answer,
  input  logic [PORTS-1:0]                  cancel_valid,
  input  grant_request_t [PORTS-1:0]        cancel,
  output logic [PORTS-1:0]                  cancel_ready,
  output logic [PORTS-1:0]                  window_credit_valid,
  output window_event_t [PORTS-1:0]         window_credit,
  input  logic [PORTS-1:0]                  window_credit_ready,
  output logic [PORTS-1:0]                  release_valid,
  output txb_release_t [PORTS-1:0]          release_blocks,
  input  logic [PORTS-1:0]                  release_ready,

  // retention rings
  input  logic                              sdram_ready,
  input  logic                              ring_lost,
  output logic [PORTS-1:0]                  retain_valid,
  input  logic [PORTS-1:0]                  retain_ready,
  output word_t [PORTS-1:0]                 retain_word,
  output conn_t [PORTS-1:0]                 retain_conn,
  output logic [PORTS-1:0][19:0]            retain_address,
  output logic [PORTS-1:0]                  fetch_valid,
  input  logic [PORTS-1:0]                  fetch_ready,
  output conn_t [PORTS-1:0]                 fetch_conn,
  output logic [PORTS-1:0][19:0]            fetch_address,
  output logic [PORTS-1:0][12:0]            fetch_length,
  output logic [PORTS-1:0][7:0]             fetch_id,
  input  logic [PORTS-1:0]                  return_valid,
  output logic [PORTS-1:0]                  return_ready,
  input  word_t                             return_word,
  input  logic                              return_error,
  output logic [PORTS-1:0]                  resent
);

  // constants of the variant for the shell
  assign connections_per_port = 16'(CONNECTIONS_PER_PORT);
  assign small_rings = CONNECTIONS_PER_PORT > 32;
  assign ring_bits = small_rings ? 8'd18 : 8'd20;
  assign window_default = CONNECTIONS_PER_PORT > 32 ? 16'd72 : 16'd144;

  tcp_config_t tcp_settings;

  assign tcp_settings.tick_cycles = settings.tick_cycles[19:0];
  assign tcp_settings.rto_init = settings.rto_init;
  assign tcp_settings.rto_min = settings.rto_min;
  assign tcp_settings.rto_max = settings.rto_max;
  assign tcp_settings.delack_ticks = settings.delack_ticks[3:0];
  assign tcp_settings.retries = settings.retries;
  assign tcp_settings.syn_retries = settings.syn_retries;
  assign tcp_settings.rcv_window_init = settings.receive_window_init;

  logic lookup_valid, update_valid;
  tag_t lookup_tag, update_tag;
  tag_entry_t lookup_entry, update_entry;

  // window events, each taken once by the credit manager and capsule_queue, then a wake
  logic [PORTS-1:0] window_valid, window_ready, window_capsule_valid, window_capsule_ready;
  logic [PORTS-1:0] wake_valid, wake_ready;
  window_event_t window [PORTS];
  window_event_t window_capsule [PORTS];
  local_t wake_conn [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : window_forks
    window_fork events (
      .clk(clk_core),
      .rst(rst_core[CORE_RESET_OTHER]),
      .event_valid(window_valid[port]),
      .event_in(window[port]),
      .event_ready(window_ready[port]),
      .credit_valid(window_credit_valid[port]),
      .credit_event(window_credit[port]),
      .credit_ready(window_credit_ready[port]),
      .capsule_valid(window_capsule_valid[port]),
      .capsule_event(window_capsule[port]),
      .capsule_ready(window_capsule_ready[port]),
      .wake_valid(wake_valid[port]),
      .wake_conn(wake_conn[port]),
      .wake_ready(wake_ready[port])
    );
  end

  logic [PORTS-1:0] context_valid, context_ready, data_valid, data_ready;
  frame_context_t frame_context [PORTS];
  word_t data_word [PORTS];

  frame_router router (
    .clk(clk_core),
    .rst(rst_core[CORE_RESET_OTHER]),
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
  logic [PORTS-1:0] capsule_valid, capsule_ready, capsule_life, closed_life, fin_life;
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
    .rst(rst_core[CORE_RESET_CAPSULES]),
    .forward_budget(settings.forward_budget),
    .command_cap(settings.command_cap),
    .rx_word(capsule_word),
    .rx_conn(capsule_conn),
    .rx_life(capsule_life),
    .rx_valid(capsule_valid),
    .rx_ready(capsule_ready),
    .window_valid(window_capsule_valid),
    .window(window_capsule),
    .window_ready(window_capsule_ready),
    .space_valid(space_valid),
    .space(space),
    .space_ready(space_ready),
    .closed_valid(closed_valid),
    .closed_conn(closed_conn),
    .closed_life(closed_life),
    .closed_ready(closed_ready),
    .teardown_valid(teardown_valid),
    .teardown(teardown),
    .teardown_ready(teardown_ready),
    .reuse_valid(reuse_valid),
    .reuse_conn(reuse_conn),
    .reuse_ready(reuse_ready),
    .fin_valid(fin_valid),
    .fin_conn(fin_conn),
    .fin_life(fin_life),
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
    .pool_error(),
    .header_digest_error(header_digest_error),
    .data_digest_error(data_digest_error),
    .ready(capsule_ready_all)
  );

  // a port that is down or disabled takes no frame, and its connections are ended
  logic [PORTS-1:0] port_down;

  always_ff @(posedge clk_core)
    if (rst_core[CORE_RESET_OTHER])
      port_down <= '1;
    else
      port_down <= rx_clock_lost | ~port_up | ~settings.port_enable;

  // per-port pipelines

  for (genvar port = 0; port < PORTS; port++) begin : ports
    // receive parser
    word_t mac_word;
    logic segment_valid, segment_ready, verdict_valid, remove_valid, remove_ready;
    segment_event_t segment;
    segment_verdict_t verdict;
    lookup_remove_t remove;
    logic arp_valid, arp_ready, reset_valid, reset_ready, drop_pulse;
    arp_request_t arp;
    reset_request_t reset_request;

    assign mac_word = '{data: rx_data[port], keep: rx_keep[port], sof: rx_sof[port], eof: rx_eof[port]};

    // whole frames only, decided at the first word. A dropped word is taken
    // at the parser's ready, which keeps rx_ready on its flip-flop.
    logic frame_taken, take, phy_sweep;

    assign take = rx_sof[port] ? !port_down[port] && !phy_sweep : frame_taken;

    always_ff @(posedge clk_core)
      if (rst_core[CORE_RESET_PORT_RX + port])
        frame_taken <= 1'b0;
      else if (rx_valid[port] && rx_ready[port] && rx_sof[port])
        frame_taken <= !port_down[port] && !phy_sweep;

    rx_parser #(
      .PORT(2'(port))
    ) parser (
      .clk(clk_core),
      .rst(rst_core[CORE_RESET_PORT_RX + port]),
      .port_mac(settings.port_mac[port]),
      .port_ip(settings.port_ip[port]),
      .listen_port(settings.listen_port),
      .in_valid(rx_valid[port] && take),
      .in_word(mac_word),
      .in_error(rx_error[port]),
      .in_ready(rx_ready[port]),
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
      .out_life(capsule_life[port]),
      .out_ready(capsule_ready[port]),
      .fin_valid(fin_valid[port]),
      .fin_conn(fin_conn[port]),
      .fin_life(fin_life[port]),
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
    logic control_valid, control_ready, ring_error_valid, conn_busy;
    tx_event_t tx_event;
    local_t query_conn, ring_error_conn;
    tx_context_t tx_context;
    control_request_t control;

    conn_state #(
      .CONNECTIONS_PER_PORT(CONNECTIONS_PER_PORT)
    ) connections (
      .clk(clk_core),
      .rst(rst_core[CORE_RESET_PORT_RX + port]),
      .config_in(tcp_settings),
      .link_down(port_down[port]),
      .phy_sweep(phy_sweep),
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
      .closed_life(closed_life[port]),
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
      .open_count(open_connections[port]),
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
      .rst(rst_core[CORE_RESET_PORT_TX + port]),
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
      .rst(rst_core[CORE_RESET_PORT_TX + port]),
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
      .wake_valid(wake_valid[port]),
      .wake_conn(wake_conn[port]),
      .wake_ready(wake_ready[port]),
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
      .mac_data(tx_data[port]),
      .mac_keep(tx_keep[port]),
      .mac_sof(tx_sof[port]),
      .mac_eof(tx_eof[port]),
      .mac_valid(tx_valid[port]),
      .mac_ready(tx_ready[port]),
      .resent(resent[port]),
      .busy()
    );
  end

endmodule
