module link_train
  import nvmetcp_pkg::*;
  import link_pkg::*;
#(
  parameter int MARKER_WORDS = MARKER_INTERVAL,
  parameter int SLOTS_TIMEOUT = 5760,
  parameter int CLOCK_TIMEOUT = 64,
  parameter int SEARCH_CYCLES = 16,
  parameter int LOCK_TIMEOUT = 5760
) (
  input  logic        clk,
  input  logic        rst,

  // side crossings
  input  logic [1:0]  side_locked,
  input  logic [31:0] half_data [2],
  input  logic [1:0]  half_valid,
  output logic [1:0]  half_ready,
  output logic        search,

  // aligned words to the framer
  output logic [63:0] word_data,
  output logic        word_valid,

  // word classes and items from the framer
  input  logic        marker_seen,
  input  logic        fill_seen,
  input  logic        fill_locked,
  input  logic        slots_seen,
  input  logic [LOSS_CAUSES-1:0] loss,

  // flush of the frame buffer and the credit manager
  output logic        flush,
  input  logic        flush_done,

  // return-pair transmitter
  output logic        training,
  output logic        receiver_locked,
  output logic        retrain_send,
  input  logic        retrain_sent,

  // state
  output link_state_t state,
  output logic        state_up,
  output epoch_t      epoch,
  output logic        link_retrain,
  output logic [LOSS_CAUSES-1:0] cause
);

  localparam logic [31:0] MARKER_HALF = 32'hF8F8F8F8;

  // side alignment on a common marker
  logic aligned;
  logic [1:0] head_marker;
  logic both;

  assign head_marker[0] = half_valid[0] && half_data[0] == MARKER_HALF;
  assign head_marker[1] = half_valid[1] && half_data[1] == MARKER_HALF;
  assign both = half_valid == 2'b11;

  always_comb begin
    half_ready = '0;
    if (aligned)
      half_ready = both ? 2'b11 : 2'b00;
    else if (head_marker == 2'b11)
      half_ready = 2'b11;
    else begin
      half_ready[0] = half_valid[0] && !(head_marker[0] && half_valid[1]);
      half_ready[1] = half_valid[1] && !(head_marker[1] && half_valid[0]);
    end
  end

  always_ff @(posedge clk)
    if (rst || side_locked != 2'b11 || search)
      aligned <= 1'b0;
    else if (head_marker == 2'b11)
      aligned <= 1'b1;

  always_ff @(posedge clk) begin
    word_valid <= (aligned || head_marker == 2'b11) && both && !search;
    word_data <= {half_data[1], half_data[0]};
  end

  // marker and clock watch
  localparam int MARKER_LIMIT = 2 * MARKER_WORDS;
  logic [$clog2(MARKER_LIMIT + 1)-1:0] since_marker;
  logic [$clog2(CLOCK_TIMEOUT + 1)-1:0] quiet [2];
  logic marker_lost;
  logic clock_lost;

  always_ff @(posedge clk)
    if (rst || marker_seen || !aligned)
      since_marker <= '0;
    else if (word_valid && since_marker != MARKER_LIMIT[$bits(since_marker)-1:0])
      since_marker <= since_marker + 1'b1;

  assign marker_lost = since_marker == MARKER_LIMIT[$bits(since_marker)-1:0];

  for (genvar s = 0; s < 2; s++) begin : g_watch
    always_ff @(posedge clk)
      if (rst || half_valid[s] || !aligned)
        quiet[s] <= '0;
      else if (quiet[s] != CLOCK_TIMEOUT[$bits(quiet[s])-1:0])
        quiet[s] <= quiet[s] + 1'b1;
  end

  assign clock_lost = quiet[0] == CLOCK_TIMEOUT[$bits(quiet[0])-1:0]
                   || quiet[1] == CLOCK_TIMEOUT[$bits(quiet[1])-1:0];

  assign receiver_locked = aligned && side_locked == 2'b11;

  // loss of lock
  logic [LOSS_CAUSES-1:0] lost;

  always_comb begin
    lost = loss;
    lost[LOSS_MARKER] = loss[LOSS_MARKER] || marker_lost;
    lost[LOSS_CLOCK] = loss[LOSS_CLOCK] || clock_lost || side_locked != 2'b11;
  end

  // epoch and training
  logic [$clog2(SLOTS_TIMEOUT + 1)-1:0] timer;
  logic array_locked;

  // A lane can take a byte boundary from item data that was still arriving
  // when it searched, and it keeps that boundary until asked again. Training
  // therefore starts a new search whenever the receiver has not locked for
  // LOCK_TIMEOUT cycles.
  logic [$clog2(LOCK_TIMEOUT + 1)-1:0] lock_wait;

  always_ff @(posedge clk)
    if (rst || state != LINK_TRAIN || receiver_locked || search)
      lock_wait <= LOCK_TIMEOUT[$bits(lock_wait)-1:0];
    else if (lock_wait != '0)
      lock_wait <= lock_wait - 1'b1;

  assign training = state == LINK_TRAIN || state == LINK_FLUSH;

  always_ff @(posedge clk)
    if (rst) begin
      state <= LINK_FLUSH;
      state_up <= 1'b0;
      epoch <= '0;
      link_retrain <= 1'b0;
      cause <= '0;
      search <= 1'b1;
      timer <= '0;
      flush <= 1'b1;
      array_locked <= 1'b0;
      retrain_send <= 1'b0;
    end else begin
      link_retrain <= 1'b0;
      if (timer != '0)
        timer <= timer - 1'b1;
      if (retrain_sent)
        retrain_send <= 1'b0;

      case (state)
        LINK_FLUSH: begin
          if (timer == '0)
            search <= 1'b0;
          if (flush_done) begin
            flush <= 1'b0;
            array_locked <= 1'b0;
            state <= LINK_TRAIN;
          end
        end

        LINK_TRAIN: begin
          if (timer == '0)
            search <= 1'b0;
          if (lock_wait == '0) begin
            search <= 1'b1;
            timer <= SEARCH_CYCLES[$bits(timer)-1:0];
          end
          if (fill_seen)
            array_locked <= fill_locked;
          if (receiver_locked && fill_seen && fill_locked && array_locked) begin
            epoch <= epoch + 1'b1;
            retrain_send <= 1'b1;
            timer <= SLOTS_TIMEOUT[$bits(timer)-1:0];
            state <= LINK_WAIT_SLOTS;
          end
        end

        LINK_WAIT_SLOTS: begin
          if (slots_seen) begin
            state <= LINK_UP;
            state_up <= 1'b1;
          end else if (lost != '0 || (timer == '0 && !retrain_send)) begin
            cause <= lost | (lost == '0 ? LOSS_CAUSES'(1) << LOSS_SLOTS : '0);
            link_retrain <= 1'b1;
            flush <= 1'b1;
            state <= LINK_FLUSH;
          end
        end

        default: begin
          if (lost != '0) begin
            cause <= lost;
            link_retrain <= 1'b1;
            flush <= 1'b1;
            search <= lost[LOSS_MARKER] || lost[LOSS_CLOCK];
            timer <= SEARCH_CYCLES[$bits(timer)-1:0];
            state <= LINK_FLUSH;
            state_up <= 1'b0;
          end
        end
      endcase
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && state_up != (state == LINK_UP))
      $error("link_train: state_up out of step with state");
`endif

endmodule
