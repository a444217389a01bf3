module tx_scheduler_a
  import nvmetcp_pkg::*;
  import conn_state_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // port addresses
  input  logic [47:0] port_mac,
  input  logic [31:0] port_ip,
  input  logic [15:0] listen_port,

  // pdu_builder
  input  logic pdu_valid,
  input  pdu_ready_t pdu,
  output logic pdu_ready,
  output logic txb_read_enable,
  output logic [9:0] txb_read_address,
  input  logic [63:0] txb_read_data,
  output logic [4:0] txb_chain_block,
  input  logic [4:0] txb_chain_next,
  output logic txb_free_valid,
  output logic [4:0] txb_free_block,

  // credit manager
  output logic credit_release_valid,
  output txb_release_t credit_release,
  input  logic credit_release_ready,

  // capsule_queue
  output logic descriptor_release,

  // conn_state
  output logic tx_valid,
  output tx_event_t tx_event,
  input  logic tx_ready,
  output logic query_valid,
  output local_t query_conn,
  input  logic query_ready,
  input  logic context_valid,
  input  tx_context_t context_in,
  input  logic control_valid,
  input  control_request_t control,
  output logic control_ready,
  input  logic wake_valid,
  input  local_t wake_conn,
  output logic wake_ready,
  output logic ring_error_valid,
  output local_t ring_error_conn,

  // rx_parser
  input  logic arp_valid,
  input  arp_request_t arp,
  output logic arp_ready,
  input  logic reset_valid,
  input  reset_request_t reset_request,
  output logic reset_ready,

  // sdram_ctrl, retention writes
  output logic retain_valid,
  output word_t retain_word,
  output conn_t retain_conn,
  output logic [19:0] retain_address,
  input  logic retain_ready,
  input  logic ring_open,

  // sdram_ctrl, retransmission reads
  output logic fetch_valid,
  output conn_t fetch_conn,
  output logic [19:0] fetch_address,
  output logic [12:0] fetch_length,
  output logic fetch_id,
  input  logic fetch_ready,
  input  logic return_valid,
  input  word_t return_word,
  input  logic return_error,
  output logic return_ready,

  // rgmii_mac transmit stream
  output logic [63:0] mac_data,
  output logic [7:0] mac_keep,
  output logic mac_sof,
  output logic mac_eof,
  output logic mac_valid,
  input  logic mac_ready,
  output logic resent,

  output logic busy
);

  tx_scheduler #(.CONNECTIONS_PER_PORT(32)) unit (.*);

endmodule

module tx_scheduler_b
  import nvmetcp_pkg::*;
  import conn_state_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // port addresses
  input  logic [47:0] port_mac,
  input  logic [31:0] port_ip,
  input  logic [15:0] listen_port,

  // pdu_builder
  input  logic pdu_valid,
  input  pdu_ready_t pdu,
  output logic pdu_ready,
  output logic txb_read_enable,
  output logic [9:0] txb_read_address,
  input  logic [63:0] txb_read_data,
  output logic [4:0] txb_chain_block,
  input  logic [4:0] txb_chain_next,
  output logic txb_free_valid,
  output logic [4:0] txb_free_block,

  // credit manager
  output logic credit_release_valid,
  output txb_release_t credit_release,
  input  logic credit_release_ready,

  // capsule_queue
  output logic descriptor_release,

  // conn_state
  output logic tx_valid,
  output tx_event_t tx_event,
  input  logic tx_ready,
  output logic query_valid,
  output local_t query_conn,
  input  logic query_ready,
  input  logic context_valid,
  input  tx_context_t context_in,
  input  logic control_valid,
  input  control_request_t control,
  output logic control_ready,
  input  logic wake_valid,
  input  local_t wake_conn,
  output logic wake_ready,
  output logic ring_error_valid,
  output local_t ring_error_conn,

  // rx_parser
  input  logic arp_valid,
  input  arp_request_t arp,
  output logic arp_ready,
  input  logic reset_valid,
  input  reset_request_t reset_request,
  output logic reset_ready,

  // sdram_ctrl, retention writes
  output logic retain_valid,
  output word_t retain_word,
  output conn_t retain_conn,
  output logic [19:0] retain_address,
  input  logic retain_ready,
  input  logic ring_open,

  // sdram_ctrl, retransmission reads
  output logic fetch_valid,
  output conn_t fetch_conn,
  output logic [19:0] fetch_address,
  output logic [12:0] fetch_length,
  output logic fetch_id,
  input  logic fetch_ready,
  input  logic return_valid,
  input  word_t return_word,
  input  logic return_error,
  output logic return_ready,

  // rgmii_mac transmit stream
  output logic [63:0] mac_data,
  output logic [7:0] mac_keep,
  output logic mac_sof,
  output logic mac_eof,
  output logic mac_valid,
  input  logic mac_ready,
  output logic resent,

  output logic busy
);

  tx_scheduler #(.CONNECTIONS_PER_PORT(128)) unit (.*);

endmodule
