module frame_router
  import nvmetcp_pkg::*;
  import capsule_queue_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  epoch_t      link_epoch,

  // released data frames from link_rx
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
  output logic        reject,

  // outstanding command table in capsule_queue
  output logic        lookup_valid,
  output tag_t        lookup_tag,
  input  tag_entry_t  lookup_entry,
  output logic        update_valid,
  output tag_t        update_tag,
  output tag_entry_t  update_entry,
  output logic        delivered_valid,
  output conn_t       delivered_conn,
  output logic [11:0] delivered_bytes,
  input  logic        delivered_ready,

  // pdu_builder inputs
  output logic [PORTS-1:0] context_valid,
  output frame_context_t context_out [PORTS],
  input  logic [PORTS-1:0] context_ready,
  output logic [PORTS-1:0] data_valid,
  output word_t       data_word [PORTS],
  input  logic [PORTS-1:0] data_ready
);

  typedef enum logic [2:0] {
    ROUTE_IDLE,
    ROUTE_ISSUE,
    ROUTE_LOOKUP,
    ROUTE_CHECK,
    ROUTE_CONTEXT,
    ROUTE_PAYLOAD
  } route_t;

  route_t state;
  logic [1:0] port;
  frame_context_t frame_context;

  // the entry is checked from a register, because block ram data arrives late.
  // the frame end is summed while the entry is read, so that the check
  // holds a single carry chain.
  tag_entry_t entry;
  logic [24:0] frame_end;
  logic accepted;

  assign accepted = entry.valid && frame_epoch == link_epoch &&
                    frame_offset == entry.offset && frame_end <= 25'(entry.length);

  always_comb
    for (int p = 0; p < PORTS; p++)
      context_out[p] = frame_context;

  // payload skid of two words, each with its port, so that payload_ready and every data_valid
  // come from registers
  word_t      head_word;
  logic [1:0] head_port;
  logic       head_valid;
  word_t      spill_word;
  logic [1:0] spill_port;
  logic       spill_valid;
  logic       payload_open;
  logic       push;
  logic       pop;
  logic       head_next;
  logic       spill_next;

  assign push = payload_valid && payload_ready;
  assign pop = head_valid && data_ready[head_port];
  assign payload_ready = payload_open;

  // a push never meets a full spill register, because payload_open is low then
  always_comb begin
    head_next = head_valid;
    spill_next = spill_valid;
    if (pop || !head_valid) begin
      head_next = spill_valid || push;
      spill_next = 1'b0;
    end else if (push) begin
      spill_next = 1'b1;
    end
  end

  always_comb
    for (int p = 0; p < PORTS; p++)
      data_word[p] = head_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spill_valid <= 1'b0;
      data_valid <= '0;
    end else begin
      head_valid <= head_next;
      spill_valid <= spill_next;
      data_valid <= '0;
      if (pop || !head_valid) begin
        if (spill_valid) begin
          head_word <= spill_word;
          head_port <= spill_port;
          data_valid[spill_port] <= 1'b1;
        end else if (push) begin
          head_word <= payload_word;
          head_port <= port;
          data_valid[port] <= 1'b1;
        end
      end else begin
        data_valid[head_port] <= 1'b1;
        if (push) begin
          spill_word <= payload_word;
          spill_port <= port;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ROUTE_IDLE;
      entry <= '0;
      frame_end <= '0;
      port <= '0;
      frame_context <= '0;
      reject <= 1'b0;
      frame_ready <= 1'b0;
      lookup_valid <= 1'b0;
      lookup_tag <= '0;
      payload_open <= 1'b0;
      context_valid <= '0;
      update_valid <= 1'b0;
      update_tag <= '0;
      update_entry <= '0;
      delivered_valid <= 1'b0;
      delivered_conn <= '0;
      delivered_bytes <= '0;
    end else begin
      reject <= 1'b0;
      frame_ready <= 1'b0;
      lookup_valid <= 1'b0;
      update_valid <= 1'b0;
      if (delivered_ready)
        delivered_valid <= 1'b0;

      case (state)
        // a new lookup waits until the previous frame's byte count has been taken
        ROUTE_IDLE: begin
          if (frame_valid && !delivered_valid) begin
            lookup_valid <= 1'b1;
            lookup_tag <= frame_tag;
            state <= ROUTE_ISSUE;
          end
        end
        ROUTE_ISSUE: begin
          state <= ROUTE_LOOKUP;
        end
        ROUTE_LOOKUP: begin
          entry <= lookup_entry;
          frame_end <= 25'(frame_offset) + 25'(frame_length);
          frame_ready <= 1'b1;
          state <= ROUTE_CHECK;
        end
        ROUTE_CHECK: begin
          // the table write leaves from registers in the next cycle
          if (accepted) begin
            update_valid <= 1'b1;
            update_tag <= frame_tag;
            update_entry <= entry;
            update_entry.offset <= frame_end[23:0];
            port <= entry.conn[8:7];
            frame_context.conn <= entry.conn[6:0];
            frame_context.tag <= frame_tag;
            frame_context.cid <= entry.cid;
            frame_context.offset <= 32'(frame_offset);
            frame_context.length <= frame_length;
            frame_context.last <= frame_last;
            frame_context.header_digest <= entry.header_digest;
            frame_context.data_digest <= entry.data_digest;
            context_valid[entry.conn[8:7]] <= 1'b1;
            delivered_valid <= 1'b1;
            delivered_conn <= entry.conn;
            delivered_bytes <= frame_length;
            state <= ROUTE_CONTEXT;
          end else begin
            reject <= 1'b1;
            state <= ROUTE_IDLE;
          end
        end
        ROUTE_CONTEXT: begin
          // the skid can still hold the last words of the previous frame
          if (context_ready[port]) begin
            context_valid <= '0;
            payload_open <= !spill_next;
            state <= ROUTE_PAYLOAD;
          end
        end
        ROUTE_PAYLOAD: begin
          payload_open <= !spill_next && !(push && payload_word.eof);
          if (push && payload_word.eof)
            state <= ROUTE_IDLE;
        end
        default: state <= ROUTE_IDLE;
      endcase
    end
  end

endmodule
