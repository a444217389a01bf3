module plasencia_top
  import nvmetcp_pkg::*;
  import reg_bus_pkg::*;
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

  // core clock, reset and settings
  logic clk_core;
  logic [CORE_RESET_COPIES-1:0] rst_core;
  config_t settings;
  logic [3:0] rx_clock_lost;
  logic [3:0] port_up;
  logic [3:0][7:0] open_connections;
  logic [3:0] header_digest_error;
  logic [3:0] data_digest_error;
  logic [15:0] connections_per_port;
  logic [7:0] ring_bits;
  logic [15:0] window_default;
  logic small_rings;

  // ethernet streams
  logic [PORTS-1:0][63:0] rx_data;
  logic [PORTS-1:0][7:0] rx_keep;
  logic [PORTS-1:0] rx_sof;
  logic [PORTS-1:0] rx_eof;
  logic [PORTS-1:0] rx_error;
  logic [PORTS-1:0] rx_valid;
  logic [PORTS-1:0] rx_ready;
  logic [PORTS-1:0][63:0] tx_data;
  logic [PORTS-1:0][7:0] tx_keep;
  logic [PORTS-1:0] tx_sof;
  logic [PORTS-1:0] tx_eof;
  logic [PORTS-1:0] tx_valid;
  logic [PORTS-1:0] tx_ready;

  // storage link
  epoch_t link_epoch;
  logic link_up;
  logic link_retrain;
  logic slots_valid;
  logic [15:0] slots_count;
  logic command_valid;
  word_t command_word;
  logic command_ready;
  logic completion_valid;
  tag_t completion_tag;
  logic [127:0] completion_cqe;
  logic completion_ready;
  logic completion_reject;
  logic abort_valid;
  conn_t abort_conn;
  logic abort_ready;
  logic abort_done_valid;
  conn_t abort_done_conn;
  logic abort_done_ready;
  logic close_valid;
  conn_t close_conn;
  logic close_ready;
  logic frame_valid;
  logic frame_ready;
  tag_t frame_tag;
  epoch_t frame_epoch;
  logic [23:0] frame_offset;
  logic [11:0] frame_length;
  logic frame_last;
  logic payload_valid;
  logic payload_ready;
  word_t payload_word;
  logic frame_reject;
  logic delivered_valid;
  conn_t delivered_conn;
  logic [11:0] delivered_bytes;
  logic delivered_ready;
  logic [PORTS-1:0] grant_valid;
  grant_request_t [PORTS-1:0] grant;
  logic [PORTS-1:0] grant_ready;
  logic [PORTS-1:0] answer_valid;
  grant_answer_t [PORTS-1:0] answer;
  logic [PORTS-1:0] cancel_valid;
  grant_request_t [PORTS-1:0] cancel;
  logic [PORTS-1:0] cancel_ready;
  logic [PORTS-1:0] window_valid;
  window_event_t [PORTS-1:0] window;
  logic [PORTS-1:0] window_ready;
  logic [PORTS-1:0] release_valid;
  txb_release_t [PORTS-1:0] release_blocks;
  logic [PORTS-1:0] release_ready;

  // retention rings
  logic sdram_ready;
  logic ring_lost;
  logic [PORTS-1:0] retain_valid;
  logic [PORTS-1:0] retain_ready;
  word_t [PORTS-1:0] retain_word;
  conn_t [PORTS-1:0] retain_conn;
  logic [PORTS-1:0][19:0] retain_address;
  logic [PORTS-1:0] fetch_valid;
  logic [PORTS-1:0] fetch_ready;
  conn_t [PORTS-1:0] fetch_conn;
  logic [PORTS-1:0][19:0] fetch_address;
  logic [PORTS-1:0][12:0] fetch_length;
  logic [PORTS-1:0][7:0] fetch_id;
  logic [PORTS-1:0] return_valid;
  logic [PORTS-1:0] return_ready;
  word_t return_word;
  logic return_error;
  logic [PORTS-1:0] resent;

  plasencia_shell shell (
    .clk_ref(clk_ref),
    .reset_n(reset_n),
    .irq_n(irq_n),
    .rgmii_txc(rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd(rgmii_rxd),
    .mdc(mdc),
    .mdio(mdio),
    .link_l_clk(link_l_clk),
    .link_l_data(link_l_data),
    .link_r_clk(link_r_clk),
    .link_r_data(link_r_data),
    .link_ret(link_ret),
    .sdram_clk(sdram_clk),
    .sdram_cke(sdram_cke),
    .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n),
    .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba),
    .sdram_a(sdram_a),
    .sdram_dq(sdram_dq),
    .sdram_dqm(sdram_dqm),
    .qspi_sck(qspi_sck),
    .qspi_cs_n(qspi_cs_n),
    .qspi_io(qspi_io),
    .clk_core(clk_core),
    .rst_core(rst_core),
    .settings(settings),
    .rx_clock_lost(rx_clock_lost),
    .port_up(port_up),
    .connections_per_port(connections_per_port),
    .ring_bits(ring_bits),
    .window_default(window_default),
    .small_rings(small_rings),
    .open_connections(open_connections),
    .header_digest_error(header_digest_error),
    .data_digest_error(data_digest_error),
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
    .window_valid(window_valid),
    .window(window),
    .window_ready(window_ready),
    .release_valid(release_valid),
    .release_blocks(release_blocks),
    .release_ready(release_ready),
    .sdram_ready(sdram_ready),
    .ring_lost(ring_lost),
    .retain_valid(retain_valid),
    .retain_ready(retain_ready),
    .retain_word(retain_word),
    .retain_conn(retain_conn),
    .retain_address(retain_address),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_conn(fetch_conn),
    .fetch_address(fetch_address),
    .fetch_length(fetch_length),
    .fetch_id(fetch_id),
    .return_valid(return_valid),
    .return_ready(return_ready),
    .return_word(return_word),
    .return_error(return_error),
    .resent(resent)
  );

  plasencia_core #(
    .CONNECTIONS_PER_PORT(CONNECTIONS_PER_PORT)
  ) core (
    .clk_core(clk_core),
    .rst_core(rst_core),
    .settings(settings),
    .rx_clock_lost(rx_clock_lost),
    .port_up(port_up),
    .connections_per_port(connections_per_port),
    .ring_bits(ring_bits),
    .window_default(window_default),
    .small_rings(small_rings),
    .open_connections(open_connections),
    .header_digest_error(header_digest_error),
    .data_digest_error(data_digest_error),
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
    .window_credit_valid(window_valid),
    .window_credit(window),
    .window_credit_ready(window_ready),
    .release_valid(release_valid),
    .release_blocks(release_blocks),
    .release_ready(release_ready),
    .sdram_ready(sdram_ready),
    .ring_lost(ring_lost),
    .retain_valid(retain_valid),
    .retain_ready(retain_ready),
    .retain_word(retain_word),
    .retain_conn(retain_conn),
    .retain_address(retain_address),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_conn(fetch_conn),
    .fetch_address(fetch_address),
    .fetch_length(fetch_length),
    .fetch_id(fetch_id),
    .return_valid(return_valid),
    .return_ready(return_ready),
    .return_word(return_word),
    .return_error(return_error),
    .resent(resent)
  );

endmodule
