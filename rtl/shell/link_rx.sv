module link_rx
  import nvmetcp_pkg::*;
  import link_pkg::*;
#(
  parameter int DELAY_TAPS [8] = '{0, 0, 0, 0, 0, 0, 0, 0},
  parameter int MARKER_WORDS = MARKER_INTERVAL,
  parameter int SLOTS_TIMEOUT = 5760,
  parameter int BUFFER_WORDS = 1024
) (
  // link pins after their input and output buffers
  input  logic        link_l_clock,
  input  logic [3:0]  link_l_lane,
  input  logic        link_r_clock,
  input  logic [3:0]  link_r_lane,
  output logic        link_return,
  input  logic [1:0]  side_reset,

  input  logic        clk,
  input  logic        rst,

  // state
  output epoch_t      link_epoch,
  output logic        link_up,
  output logic        link_retrain,
  output link_state_t link_state,
  output logic [LOSS_CAUSES-1:0] loss_cause,
  input  logic        retrain_request,

  // capsule_queue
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

  // frame router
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

  // conn_state of each port
  output logic [PORTS-1:0] grant_valid,
  output grant_request_t grant [PORTS],
  input  logic [PORTS-1:0] grant_ready,
  input  logic [PORTS-1:0] answer_valid,
  input  grant_answer_t answer [PORTS],
  output logic [PORTS-1:0] cancel_valid,
  output grant_request_t cancel [PORTS],
  input  logic [PORTS-1:0] cancel_ready,
  input  logic [PORTS-1:0] window_valid,
  input  window_event_t window [PORTS],
  output logic [PORTS-1:0] window_ready,

  // tx_scheduler of each port
  input  logic [PORTS-1:0] release_valid,
  input  txb_release_t release_blocks [PORTS],
  output logic [PORTS-1:0] release_ready
);

  // sides
  logic [1:0] side_locked;
  logic [31:0] half_data [2];
  logic [1:0] half_valid;
  logic [1:0] half_ready;
  logic search;
  logic eclk_right, sclk_right, sclk_right_rst;

  link_side #(
    .DELAY_TAPS('{DELAY_TAPS[0], DELAY_TAPS[1], DELAY_TAPS[2], DELAY_TAPS[3]})
  ) left (
    .clock_pad(link_l_clock),
    .lane_pad(link_l_lane),
    .side_reset(side_reset[0]),
    .eclk(),
    .sclk(),
    .sclk_rst(),
    .clk(clk),
    .rst(rst),
    .search(search),
    .locked(side_locked[0]),
    .half_data(half_data[0]),
    .half_valid(half_valid[0]),
    .half_ready(half_ready[0])
  );

  link_side #(
    .DELAY_TAPS('{DELAY_TAPS[4], DELAY_TAPS[5], DELAY_TAPS[6], DELAY_TAPS[7]})
  ) right (
    .clock_pad(link_r_clock),
    .lane_pad(link_r_lane),
    .side_reset(side_reset[1]),
    .eclk(eclk_right),
    .sclk(sclk_right),
    .sclk_rst(sclk_right_rst),
    .clk(clk),
    .rst(rst),
    .search(search),
    .locked(side_locked[1]),
    .half_data(half_data[1]),
    .half_valid(half_valid[1]),
    .half_ready(half_ready[1])
  );

  // training, lock and epoch
  logic [63:0] word_data;
  logic word_valid;
  logic marker_seen, fill_seen, fill_locked, slots_seen;
  logic [LOSS_CAUSES-1:0] framer_loss, credit_loss, loss;
  logic flush, framer_flushed, credit_flushed;
  logic training, receiver_locked, retrain_send, retrain_sent;
  link_state_t state;
  logic state_up;
  logic resend_pending;

  always_comb begin
    loss = framer_loss | credit_loss;
    loss[LOSS_REQUEST] = retrain_request;
  end

  link_train #(
    .MARKER_WORDS(MARKER_WORDS),
    .SLOTS_TIMEOUT(SLOTS_TIMEOUT)
  ) train (
    .clk(clk),
    .rst(rst),
    .side_locked(side_locked),
    .half_data(half_data),
    .half_valid(half_valid),
    .half_ready(half_ready),
    .search(search),
    .word_data(word_data),
    .word_valid(word_valid),
    .marker_seen(marker_seen),
    .fill_seen(fill_seen),
    .fill_locked(fill_locked),
    .slots_seen(slots_seen),
    .loss(loss),
    .flush(flush),
    .flush_done(framer_flushed && credit_flushed),
    .training(training),
    .receiver_locked(receiver_locked),
    .retrain_send(retrain_send),
    .retrain_sent(retrain_sent),
    .state(state),
    .state_up(state_up),
    .epoch(link_epoch),
    .link_retrain(link_retrain),
    .cause(loss_cause)
  );

  // Kept Aborts go out before any command, so capsule_queue sees the link up
  // only once they have been sent. link_up is one LUT on the state_up and
  // resend_pending flip-flops rather than a register of its own, so that it
  // falls in the cycle in which link_retrain rises, before capsule_queue can
  // decide another forward on it.
  logic commands_open;

  assign commands_open = state_up && !resend_pending;
  assign link_up = commands_open;
  assign link_state = state;
  assign slots_valid = slots_seen;

  // items and the frame buffer
  logic ready_event;
  conn_t ready_conn;
  logic [11:0] ready_length;
  logic delivered_room, done_room;

  link_framer #(
    .BUFFER_WORDS(BUFFER_WORDS)
  ) framer (
    .clk(clk),
    .rst(rst),
    .state(state),
    .epoch(link_epoch),
    .flush(flush),
    .flush_done(framer_flushed),
    .word_data(word_data),
    .word_valid(word_valid),
    .marker_seen(marker_seen),
    .fill_seen(fill_seen),
    .fill_locked(fill_locked),
    .slots_seen(slots_seen),
    .slots_count(slots_count),
    .loss(framer_loss),
    .ready_valid(ready_event),
    .ready_conn(ready_conn),
    .ready_length(ready_length),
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
    .completion_reject(completion_reject),
    .delivered_room(delivered_room),
    .done_room(done_room),
    .completion_valid(completion_valid),
    .completion_tag(completion_tag),
    .completion_cqe(completion_cqe),
    .completion_ready(completion_ready),
    .abort_done_valid(abort_done_valid),
    .abort_done_conn(abort_done_conn),
    .abort_done_ready(abort_done_ready),
    .close_valid(close_valid),
    .close_conn(close_conn),
    .close_ready(close_ready)
  );

  // credits
  logic request_valid, request_ready;
  return_request_t request;
  logic abort_accept;

  // The router's delivered report of the last frame can wait on capsule_queue
  // after the frame buffer is empty. The credit flush waits for it, or the
  // walk would give the frame's blocks back and the late report would then
  // find no granted frame.
  link_credit credit (
    .clk(clk),
    .rst(rst),
    .link_up(state == LINK_UP),
    .flush(flush && framer_flushed && !delivered_valid),
    .flush_done(credit_flushed),
    .resend_pending(resend_pending),
    .loss(credit_loss),
    .ready_valid(ready_event),
    .ready_conn(ready_conn),
    .ready_length(ready_length),
    .delivered_valid(delivered_valid && delivered_ready),
    .delivered_conn(delivered_conn),
    .delivered_length(delivered_bytes),
    .delivered_room(delivered_room),
    .abort_valid(abort_valid),
    .abort_conn(abort_conn),
    .abort_ready(abort_accept),
    .abort_done_valid(abort_done_valid && abort_done_ready),
    .abort_done_conn(abort_done_conn),
    .done_room(done_room),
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
    .request_valid(request_valid),
    .request(request),
    .request_ready(request_ready)
  );

  assign abort_ready = abort_accept;

  // return pair
  link_return_tx #(
    .MARKER_WORDS(MARKER_WORDS)
  ) return_tx (
    .clk(clk),
    .rst(rst),
    .training(training),
    .receiver_locked(receiver_locked),
    .state(state),
    .epoch(link_epoch),
    .retrain_send(retrain_send),
    .retrain_sent(retrain_sent),
    .request_valid(request_valid),
    .request(request),
    .request_ready(request_ready),
    .command_open(commands_open),
    .command_valid(command_valid && link_up),
    .command_word(command_word),
    .command_ready(command_ready),
    .eclk(eclk_right),
    .sclk(sclk_right),
    .sclk_rst(sclk_right_rst),
    .return_pad(link_return)
  );

endmodule
