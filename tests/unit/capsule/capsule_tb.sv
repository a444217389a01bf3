module capsule_tb
  import nvmetcp_pkg::*;
  import capsule_queue_pkg::*;
#(
  parameter int CONNECTIONS_PER_PORT = 32,
  parameter int TAGS_PER_PORT = 64,
  parameter int DESCRIPTORS_PER_PORT = 64
) (
  input  logic clk,
  input  logic rst,

  input  logic [23:0]     forward_budget,
  input  logic [6:0]      command_cap,

  input  logic [4*64-1:0] rx_data,
  input  logic [4*8-1:0]  rx_keep,
  input  logic [3:0]      rx_sof,
  input  logic [3:0]      rx_eof,
  input  logic [4*9-1:0]  rx_conn,
  input  logic [3:0]      rx_life,
  input  logic [3:0]      rx_valid,
  output logic [3:0]      rx_ready,

  input  logic [3:0]      window_valid,
  input  logic [4*7-1:0]  window_conn,
  input  logic [3:0]      window_open,
  output logic [3:0]      window_ready,
  output logic [3:0]      space_valid,
  output logic [4*23-1:0] space_flat,
  input  logic [3:0]      space_ready,
  input  logic [3:0]      closed_valid,
  input  logic [4*7-1:0]  closed_conn,
  input  logic [3:0]      closed_life,
  output logic [3:0]      closed_ready,
  output logic [3:0]      teardown_valid,
  output logic [4*8-1:0]  teardown_flat,
  input  logic [3:0]      teardown_ready,
  output logic [3:0]      reuse_valid,
  output logic [4*7-1:0]  reuse_flat,
  input  logic [3:0]      reuse_ready,
  input  logic [3:0]      fin_valid,
  input  logic [4*7-1:0]  fin_conn,
  input  logic [3:0]      fin_life,
  output logic [3:0]      fin_ready,
  output logic [3:0]      drained_valid,
  output logic [4*7-1:0]  drained_flat,
  input  logic [3:0]      drained_ready,

  output logic [3:0]      response_valid,
  output logic [4*$bits(response_request_t)-1:0] response_flat,
  input  logic [3:0]      response_ready,
  input  logic [3:0]      descriptor_release,

  input  logic [7:0]      link_epoch,
  input  logic            link_up,
  input  logic            link_retrain,
  input  logic            slots_valid,
  input  logic [15:0]     slots_count,
  output logic            command_valid,
  output logic [63:0]     command_data,
  output logic            command_sof,
  output logic            command_eof,
  input  logic            command_ready,
  input  logic            completion_valid,
  input  logic [7:0]      completion_tag,
  input  logic [127:0]    completion_cqe,
  output logic            completion_ready,
  output logic            completion_reject,
  output logic            abort_valid,
  output logic [8:0]      abort_conn,
  input  logic            abort_ready,
  input  logic            abort_done_valid,
  input  logic [8:0]      abort_done_conn,
  output logic            abort_done_ready,
  input  logic            close_valid,
  input  logic [8:0]      close_conn,
  output logic            close_ready,

  input  logic            frame_valid,
  output logic            frame_ready,
  input  logic [7:0]      frame_tag,
  input  logic [7:0]      frame_epoch,
  input  logic [23:0]     frame_offset,
  input  logic [11:0]     frame_length,
  input  logic            frame_last,
  input  logic            payload_valid,
  output logic            payload_ready,
  input  logic [63:0]     payload_data,
  input  logic [7:0]      payload_keep,
  input  logic            payload_eof,
  output logic            frame_reject,
  output logic [3:0]      context_valid,
  output logic [4*$bits(frame_context_t)-1:0] context_flat,
  input  logic [3:0]      context_ready,
  output logic [3:0]      data_valid,
  output logic [4*64-1:0] data_flat,
  output logic [3:0]      data_eof,
  input  logic [3:0]      data_ready,

  output logic            ready,
  output logic [7:0]      connections_per_port,
  output logic            pool_error,
  output logic [3:0]      header_digest_error,
  output logic [3:0]      data_digest_error,
  output logic [10:0]     free_chunks
);

  word_t rx_word [PORTS];
  conn_t rx_conn_array [PORTS];
  window_event_t window [PORTS];
  receive_space_t space [PORTS];
  local_t closed_conn_array [PORTS];
  teardown_t teardown [PORTS];
  local_t reuse_conn [PORTS];
  local_t fin_conn_array [PORTS];
  local_t drained_conn [PORTS];
  response_request_t response [PORTS];
  word_t command_word;
  frame_context_t context_out [PORTS];
  word_t data_word [PORTS];
  word_t payload_word;

  logic lookup_valid, update_valid, delivered_valid, delivered_ready;
  tag_t lookup_tag, update_tag;
  tag_entry_t lookup_entry, update_entry;
  conn_t delivered_conn;
  logic [11:0] delivered_bytes;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign rx_word[p].data = rx_data[64*p +: 64];
    assign rx_word[p].keep = rx_keep[8*p +: 8];
    assign rx_word[p].sof = rx_sof[p];
    assign rx_word[p].eof = rx_eof[p];
    assign rx_conn_array[p] = rx_conn[9*p +: 9];
    assign window[p].conn = window_conn[7*p +: 7];
    assign window[p].open = window_open[p];
    assign space_flat[23*p +: 23] = space[p];
    assign closed_conn_array[p] = closed_conn[7*p +: 7];
    assign teardown_flat[8*p +: 8] = teardown[p];
    assign reuse_flat[7*p +: 7] = reuse_conn[p];
    assign fin_conn_array[p] = fin_conn[7*p +: 7];
    assign drained_flat[7*p +: 7] = drained_conn[p];
    assign response_flat[$bits(response_request_t)*p +: $bits(response_request_t)] = response[p];
    assign context_flat[$bits(frame_context_t)*p +: $bits(frame_context_t)] = context_out[p];
    assign data_flat[64*p +: 64] = data_word[p].data;
    assign data_eof[p] = data_word[p].eof;
  end

  assign connections_per_port = 8'(CONNECTIONS_PER_PORT);

  // chunks on the free list, for the leak checks of the testbench
  assign free_chunks = 11'(queue.rest_count) + 11'(queue.free_valid) + 11'(queue.stream_push_pending) + 11'(queue.walk_push_pending);
  assign command_data = command_word.data;
  assign command_sof = command_word.sof;
  assign command_eof = command_word.eof;
  assign payload_word.data = payload_data;
  assign payload_word.keep = payload_keep;
  assign payload_word.sof = 1'b0;
  assign payload_word.eof = payload_eof;

  capsule_queue #(
    .CONNECTIONS_PER_PORT(CONNECTIONS_PER_PORT),
    .TAGS_PER_PORT(TAGS_PER_PORT),
    .DESCRIPTORS_PER_PORT(DESCRIPTORS_PER_PORT)
  ) queue (
    .clk, .rst,
    .forward_budget, .command_cap,
    .rx_word, .rx_conn(rx_conn_array), .rx_life, .rx_valid, .rx_ready,
    .window_valid, .window, .window_ready,
    .space_valid, .space, .space_ready,
    .closed_valid, .closed_conn(closed_conn_array), .closed_life, .closed_ready,
    .teardown_valid, .teardown, .teardown_ready,
    .reuse_valid, .reuse_conn, .reuse_ready,
    .fin_valid, .fin_conn(fin_conn_array), .fin_life, .fin_ready,
    .drained_valid, .drained_conn, .drained_ready,
    .response_valid, .response, .response_ready, .descriptor_release,
    .link_epoch, .link_up, .link_retrain, .slots_valid, .slots_count,
    .command_valid, .command_word, .command_ready,
    .completion_valid, .completion_tag, .completion_cqe, .completion_ready, .completion_reject,
    .abort_valid, .abort_conn, .abort_ready,
    .abort_done_valid, .abort_done_conn, .abort_done_ready,
    .close_valid, .close_conn, .close_ready,
    .lookup_valid, .lookup_tag, .lookup_entry,
    .update_valid, .update_tag, .update_entry,
    .delivered_valid, .delivered_conn, .delivered_bytes, .delivered_ready,
    .pool_error,
    .header_digest_error, .data_digest_error,
    .ready
  );

  frame_router router (
    .clk, .rst,
    .link_epoch,
    .frame_valid, .frame_ready, .frame_tag, .frame_epoch, .frame_offset, .frame_length, .frame_last,
    .payload_valid, .payload_ready, .payload_word,
    .reject(frame_reject),
    .lookup_valid, .lookup_tag, .lookup_entry,
    .update_valid, .update_tag, .update_entry,
    .delivered_valid, .delivered_conn, .delivered_bytes, .delivered_ready,
    .context_valid, .context_out, .context_ready,
    .data_valid, .data_word, .data_ready
  );

endmodule
