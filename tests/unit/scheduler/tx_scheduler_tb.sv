module tx_scheduler_tb
  import nvmetcp_pkg::*;
  import conn_state_pkg::*;
#(
  parameter int CONNECTIONS_PER_PORT = 32,
  parameter int RETRY_CYCLES = 4096
) (
  input  logic clk,
  input  logic rst,

  input  logic [47:0] port_mac,
  input  logic [31:0] port_ip,
  input  logic [15:0] listen_port,

  // TXB and chain table, written by the testbench in place of pdu_builder
  input  logic txb_write_enable,
  input  logic [9:0] txb_write_address,
  input  logic [63:0] txb_write_data,
  input  logic chain_write_enable,
  input  logic [4:0] chain_write_block,
  input  logic [4:0] chain_write_next,

  input  logic pdu_valid,
  input  pdu_ready_t pdu,
  output logic pdu_ready,
  output logic txb_free_valid,
  output logic [4:0] txb_free_block,
  output logic credit_release_valid,
  output txb_release_t credit_release,
  input  logic credit_release_ready,
  output logic descriptor_release,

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

  input  logic arp_valid,
  input  arp_request_t arp,
  output logic arp_ready,
  input  logic reset_valid,
  input  reset_request_t reset_request,
  output logic reset_ready,

  output logic retain_valid,
  output word_t retain_word,
  output conn_t retain_conn,
  output logic [19:0] retain_address,
  input  logic retain_ready,
  input  logic ring_open,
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

  output logic [63:0] mac_data,
  output logic [7:0] mac_keep,
  output logic mac_sof,
  output logic mac_eof,
  output logic mac_valid,
  input  logic mac_ready,
  output logic resent,

  output logic busy
);

  logic txb_read_enable;
  logic [9:0] txb_read_address;
  logic [63:0] txb_read_data;
  logic [4:0] txb_chain_block;
  logic [4:0] txb_chain_next;

  logic [63:0] txb [1024];
  logic [4:0] chain [32];

  always_ff @(posedge clk) begin
    if (txb_write_enable)
      txb[txb_write_address] <= txb_write_data;
    if (txb_read_enable)
      txb_read_data <= txb[txb_read_address];
    if (chain_write_enable)
      chain[chain_write_block] <= chain_write_next;
  end

  assign txb_chain_next = chain[txb_chain_block];

  tx_scheduler #(
    .CONNECTIONS_PER_PORT(CONNECTIONS_PER_PORT),
    .PORT(2'd1),
    .RETRY_CYCLES(RETRY_CYCLES)
  ) dut (.*);

endmodule
