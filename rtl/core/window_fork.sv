module window_fork
  import nvmetcp_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // conn_state
  input  logic          event_valid,
  input  window_event_t event_in,
  output logic          event_ready,

  // link credit manager
  output logic          credit_valid,
  output window_event_t credit_event,
  input  logic          credit_ready,

  // capsule_queue
  output logic          capsule_valid,
  output window_event_t capsule_event,
  input  logic          capsule_ready,

  // tx_scheduler
  output logic          wake_valid,
  output local_t        wake_conn,
  input  logic          wake_ready
);

  // input queue of two
  window_event_t queue [2];
  logic [1:0]    queue_count;
  logic          queue_take;
  logic          queue_push;
  logic          queue_open;

  // the ready is gated with the reset, so that no event is taken in its first cycle
  assign event_ready = queue_open && !rst;
  assign queue_push = event_valid && event_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_open <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_take);
      queue_open <= queue_count + 2'(queue_push) - 2'(queue_take) != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_take)
      queue[0] <= queue_count == 2'd1 && queue_push ? event_in : queue[1];
    else if (queue_push && queue_count == 2'd0)
      queue[0] <= event_in;

    if (queue_push && queue_count == 2'd1 && !queue_take)
      queue[1] <= event_in;
  end

  // output stage, one valid flag a consumer
  window_event_t current;
  logic          wake_due;
  logic          credit_done;
  logic          capsule_done;

  assign credit_done = !credit_valid || credit_ready;
  assign capsule_done = !capsule_valid || capsule_ready;
  assign queue_take = credit_done && capsule_done && queue_count != 2'd0;

  // the wake is raised only after both other consumers have taken the event, so that the
  // scheduler never retries a connection before the credit manager has unparked it. a wake
  // that the scheduler has not taken is replaced by the next one instead of holding the
  // window events, and the scheduler's retry sweep covers the connection it named
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_valid <= 1'b0;
      capsule_valid <= 1'b0;
      wake_valid <= 1'b0;
      wake_due <= 1'b0;
    end else begin
      if (credit_ready)
        credit_valid <= 1'b0;
      if (capsule_ready)
        capsule_valid <= 1'b0;
      if (wake_ready)
        wake_valid <= 1'b0;
      if (wake_due && credit_done && capsule_done) begin
        wake_valid <= 1'b1;
        wake_due <= 1'b0;
      end
      if (queue_take) begin
        credit_valid <= 1'b1;
        capsule_valid <= 1'b1;
        wake_due <= queue[0].open;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_take)
      current <= queue[0];
    if (wake_due && credit_done && capsule_done)
      wake_conn <= current.conn;
  end

  assign credit_event = current;
  assign capsule_event = current;

endmodule
