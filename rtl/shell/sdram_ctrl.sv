module sdram_ctrl
  import nvmetcp_pkg::*;
#(
  parameter bit IO_CELLS = 1'b1,
  parameter int ID_BITS = 8,
  parameter int INIT_CYCLES = 27000,
  parameter int REFRESH_INTERVAL = 1024,
  parameter int COMMAND_STAGES = 3
) (
  input  logic              clk_core,
  input  logic              rst_core,
  input  logic              clk_sdram,
  input  logic              clk_sdram_fwd,
  input  logic              rst_sdram,
  // a copy of rst_sdram for the pin registers, which are placed at the SDRAM
  // pins far from the rest of the controller
  input  logic              rst_sdram_pins,

  // 256 KiB rings instead of 1 MiB, a constant of the variant
  input  logic              small_rings,

  // retention writes, one segment from the word after eof to the next eof
  input  logic [3:0]        write_valid,
  output logic [3:0]        write_ready,
  input  word_t             write_word [4],
  input  conn_t             write_conn [4],
  input  logic [19:0]       write_address [4],

  // retransmission reads, one outstanding per port
  input  logic [3:0]        request_valid,
  output logic [3:0]        request_ready,
  input  conn_t             request_conn [4],
  input  logic [19:0]       request_address [4],
  input  logic [12:0]       request_length [4],
  input  logic [ID_BITS-1:0] request_id [4],

  output logic [3:0]        return_valid,
  input  logic [3:0]        return_ready,
  output word_t             return_word,
  output logic              return_error,
  output logic [ID_BITS-1:0] return_id,

  output logic              sdram_ready,
  output logic              ring_lost,

  output logic              sdram_clk,
  output logic              sdram_cke,
  output logic              sdram_cs_n,
  output logic              sdram_ras_n,
  output logic              sdram_cas_n,
  output logic              sdram_we_n,
  output logic [1:0]        sdram_ba,
  output logic [12:0]       sdram_a,
  inout  wire  [63:0]       sdram_dq,
  output logic [7:0]        sdram_dqm
);

  localparam int RETURN_DEPTH = 16;

  // sdram ready, seen in the core
  logic init_done;
  logic ready_seen;
  logic open_core;
  logic loss;

  sync_bit ready_sync (.clk(clk_core), .rst(rst_core), .d(init_done), .q(ready_seen));

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      open_core <= 1'b0;
      ring_lost <= 1'b0;
    end else begin
      open_core <= ready_seen;
      ring_lost <= loss;
    end

  assign loss = open_core && !ready_seen;
  assign sdram_ready = open_core;

  // retention write FIFOs; a segment becomes visible to the SDRAM side only
  // once its last word is in, so a write job never waits on the core
  logic [3:0] fifo_write_valid;
  logic [3:0] fifo_write_ready;
  logic [3:0] fifo_write_taken;
  logic [3:0][71:0] fifo_write_data;
  logic [3:0][71:0] head_data;
  logic [3:0] head_valid;
  logic [3:0] head_ready;
  logic [3:0] in_segment;
  logic [3:0] dropping;

  for (genvar p = 0; p < 4; p++) begin : retention
    // verilator lint_off UNUSEDSIGNAL
    word_t word;
    // verilator lint_on UNUSEDSIGNAL
    logic [7:0] keep;
    logic [3:0] count;
    logic accept;
    logic header_offer;
    logic [71:0] skid;
    logic skid_full;
    logic skid_next;
    logic in_segment_next;
    logic dropping_next;

    assign word = write_word[p];
    assign keep = word.keep;

    always_comb begin
      count = 4'd0;
      for (int i = 0; i < 8; i++)
        count = count + 4'(keep[i]);
    end

    assign accept = write_valid[p] && write_ready[p];
    assign header_offer = open_core && write_valid[p] && !in_segment[p] && !dropping[p] && !skid_full;

    // a header word carries only its flags, connection and address, and the
    // data bits above them are left as they are
    always_comb begin
      if (skid_full)
        fifo_write_data[p] = skid;
      else begin
        fifo_write_data[p][71:64] = in_segment[p] ? {1'b0, word.eof, 2'b00, count} : 8'h80;
        fifo_write_data[p][63:29] = word.data[63:29];
        fifo_write_data[p][28:0] = in_segment[p] ? word.data[28:0] : {write_conn[p], write_address[p]};
      end
    end

    assign fifo_write_valid[p] = open_core && (skid_full || header_offer || accept && in_segment[p]);
    assign fifo_write_taken[p] = fifo_write_valid[p] && fifo_write_ready[p];

    // A word taken while the FIFO refuses it waits in the skid register, so
    // write_ready can be a flop set from the state of the next cycle.
    always_comb begin
      skid_next = skid_full ? !fifo_write_taken[p] : accept && in_segment[p] && !fifo_write_ready[p];
      in_segment_next = in_segment[p];
      dropping_next = dropping[p];
      if (!open_core) begin
        skid_next = 1'b0;
        dropping_next = dropping[p] || in_segment[p];
        in_segment_next = 1'b0;
      end else if (accept && dropping[p]) begin
        if (word.eof)
          dropping_next = 1'b0;
      end else if (header_offer && fifo_write_ready[p]) begin
        in_segment_next = 1'b1;
      end else if (accept && word.eof) begin
        in_segment_next = 1'b0;
      end
    end

    always_ff @(posedge clk_core or posedge rst_core)
      if (rst_core) begin
        in_segment[p] <= 1'b0;
        dropping[p] <= 1'b0;
        skid_full <= 1'b0;
        write_ready[p] <= 1'b0;
      end else begin
        in_segment[p] <= in_segment_next;
        dropping[p] <= dropping_next;
        skid_full <= skid_next;
        write_ready[p] <= ready_seen && (dropping_next || in_segment_next && !skid_next);
      end

    always_ff @(posedge clk_core)
      skid <= fifo_write_data[p];

    cdc_fifo #(.WIDTH(72), .DEPTH(512), .COMMIT(1'b1)) fifo (
      .wr_clk(clk_core), .wr_rst(rst_core),
      .wr_data(fifo_write_data[p]), .wr_valid(fifo_write_valid[p]), .wr_ready(fifo_write_ready[p]),
      .wr_commit(fifo_write_taken[p] && fifo_write_data[p][70]),
      .wr_rewind(1'b0), .wr_busy(),
      .rd_clk(clk_sdram), .rd_rst(rst_sdram),
      .rd_data(head_data[p]), .rd_valid(head_valid[p]), .rd_ready(head_ready[p]), .rd_busy()
    );
  end

  // read requests
  logic [3:0] outstanding;
  logic [3:0] awaiting;
  logic [3:0] started;
  logic [3:0] error_pending;
  logic [3:0][ID_BITS-1:0] id_held;
  logic [1:0] request_pointer;
  logic [1:0] pointer_next;
  logic request_fifo_ready;
  logic request_fifo_valid;
  logic request_busy;
  logic [43:0] request_fifo_data;
  logic [43:0] request_head;
  logic request_head_valid;
  logic request_head_ready;
  logic request_take;
  logic request_bad;

  assign request_take = |(request_valid & request_ready);
  assign request_bad = request_length[request_pointer] == 13'd0
                    || request_length[request_pointer] > 13'd4096;
  assign request_fifo_valid = request_take && !request_bad;
  // the SDRAM side gets the span in words, so its read generator loads
  // without an adder
  logic [9:0] request_words;

  assign request_words = 10'((13'(request_address[request_pointer][2:0]) + request_length[request_pointer]
                              + 13'd7) >> 3);
  assign request_fifo_data = {request_pointer, request_conn[request_pointer], request_address[request_pointer],
                              request_words, request_length[request_pointer][2:0]};

  // Each port has one request at most in the FIFO, so eight entries never
  // fill and request_ready leaves out the FIFO's ready. A request taken
  // while the FIFO is busy in an SDRAM reset is answered by the loss error.
  cdc_fifo #(.WIDTH(44), .DEPTH(8)) request_fifo (
    .wr_clk(clk_core), .wr_rst(rst_core),
    .wr_data(request_fifo_data), .wr_valid(request_fifo_valid), .wr_ready(request_fifo_ready),
    .wr_commit(1'b0), .wr_rewind(1'b0), .wr_busy(request_busy),
    .rd_clk(clk_sdram), .rd_rst(rst_sdram),
    .rd_data(request_head), .rd_valid(request_head_valid), .rd_ready(request_head_ready), .rd_busy()
  );

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  always @(posedge clk_core)
    if (request_fifo_valid && !request_fifo_ready && !request_busy)
      $error("sdram_ctrl: request FIFO full when a request was taken");
  // verilator lint_on SYNCASYNCNET
`endif

  // read return, one output register
  logic [70:0] return_fifo_data;
  logic return_fifo_valid;
  logic return_fifo_ready;
  logic [70:0] return_head;
  logic return_head_valid;
  logic return_head_ready;
  logic return_busy;
  logic [1:0] return_port;
  logic [1:0] error_port;
  logic error_any;
  logic [6:0] consumed;
  logic [6:0] consumed_seen;
  logic head_usable;
  logic stage_taken;
  logic stage_free;
  logic load_data;
  logic load_error;
  logic load;
  logic [1:0] load_port;
  logic load_eof;

  // The return FIFO's write side is busy from the start of either reset
  // until both sides have emptied, and that flag resets the engine. A core
  // reset alone then also ends the open write job and the read credits, which
  // would otherwise run on against the core's cleared count.
  logic engine_reset;

  cdc_fifo #(.WIDTH(71), .DEPTH(RETURN_DEPTH)) return_fifo (
    .wr_clk(clk_sdram), .wr_rst(rst_sdram),
    .wr_data(return_fifo_data), .wr_valid(return_fifo_valid), .wr_ready(return_fifo_ready),
    .wr_commit(1'b0), .wr_rewind(1'b0), .wr_busy(engine_reset),
    .rd_clk(clk_core), .rd_rst(rst_core),
    .rd_data(return_head), .rd_valid(return_head_valid), .rd_ready(return_head_ready),
    .rd_busy(return_busy)
  );

  assign return_port = return_head[70:69];

  always_comb begin
    error_port = 2'd0;
    error_any = 1'b0;
    for (int p = 3; p >= 0; p--)
      if (error_pending[p]) begin
        error_port = 2'(p);
        error_any = 1'b1;
      end
  end

  // words still in the FIFO after the SDRAM side was lost are dropped
  assign head_usable = return_head_valid && open_core;
  assign stage_taken = |(return_valid & return_ready);
  assign stage_free = !(|return_valid) || stage_taken;
  assign load_data = head_usable && stage_free;
  assign load_error = !head_usable && error_any && stage_free;
  assign load = load_data || load_error;
  assign load_port = load_data ? return_port : error_port;
  assign load_eof = load_error || return_head[68];
  assign return_head_ready = !open_core || load_data;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      return_valid <= '0;
    else if (load)
      return_valid <= 4'(1) << load_port;
    else if (stage_taken)
      return_valid <= '0;

  // an error word carries keep zero, so its data bits are left as they are
  logic [63:0] return_data;
  logic [7:0] return_keep;
  logic return_sof;
  logic return_eof;

  always_ff @(posedge clk_core)
    if (load)
      return_data <= return_head[63:0];

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      return_keep <= '0;
      return_sof <= 1'b0;
      return_eof <= 1'b0;
      return_error <= 1'b0;
      return_id <= '0;
    end else if (load) begin
      return_keep <= load_error ? 8'd0 : 8'((9'h1 << return_head[67:64]) - 1'b1);
      return_sof <= !started[load_port];
      return_eof <= load_eof;
      return_error <= load_error;
      return_id <= id_held[load_port];
    end

  assign return_word.data = return_data;
  assign return_word.keep = return_keep;
  assign return_word.sof = return_sof;
  assign return_word.eof = return_eof;

  // A request is outstanding until its last word is taken and awaiting
  // until that word is loaded, so a loss answers only what has no end yet.
  logic [3:0] finished;
  logic [3:0] ended;
  logic [3:0] outstanding_next;
  logic [3:0] awaiting_next;
  logic [3:0] error_next;

  always_comb begin
    finished = return_eof ? return_valid & return_ready : 4'd0;
    ended = '0;
    if (load && load_eof)
      ended[load_port] = 1'b1;
    outstanding_next = outstanding & ~finished;
    awaiting_next = awaiting & ~ended;
    error_next = error_pending & ~ended;
    if (request_take) begin
      outstanding_next[request_pointer] = 1'b1;
      awaiting_next[request_pointer] = 1'b1;
      error_next[request_pointer] = request_bad;
    end
    if (loss)
      error_next = awaiting_next;
    pointer_next = request_take ? request_pointer : request_pointer + 1'b1;
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      outstanding <= '0;
      awaiting <= '0;
      started <= '0;
      error_pending <= '0;
      id_held <= '0;
      request_pointer <= '0;
      request_ready <= '0;
    end else begin
      outstanding <= outstanding_next;
      awaiting <= awaiting_next;
      error_pending <= error_next;
      request_pointer <= pointer_next;
      request_ready <= '0;
      if (ready_seen && !outstanding_next[pointer_next])
        request_ready[pointer_next] <= 1'b1;
      if (request_take)
        id_held[request_pointer] <= request_id[request_pointer];
      if (load)
        started[load_port] <= !load_eof;
    end

  // words taken from the return FIFO go back to the SDRAM side as credit
  always_ff @(posedge clk_core or posedge return_busy)
    if (return_busy)
      consumed <= '0;
    else if (return_head_valid && return_head_ready)
      consumed <= consumed + 1'b1;

  toggle_sync #(.WIDTH(7)) credit_sync (
    .src_clk(clk_core), .src_rst(rst_core), .src_data(consumed), .src_valid(1'b1), .src_ready(),
    .dst_clk(clk_sdram), .dst_rst(engine_reset), .dst_data(consumed_seen), .dst_valid()
  );

  // command engine and pins
  logic cke, cs_n, ras_n, cas_n, we_n;
  logic [1:0] ba;
  logic [12:0] a;
  logic [63:0] dq_out;
  logic dq_oe;
  logic [7:0] dqm;
  logic [63:0] dq_in;

  sdram_ctrl_engine #(
    .INIT_CYCLES(INIT_CYCLES),
    .REFRESH_INTERVAL(REFRESH_INTERVAL),
    .READ_DELAY((IO_CELLS ? 7 : 5) + COMMAND_STAGES),
    .RETURN_DEPTH(RETURN_DEPTH)
  ) engine (
    .clk(clk_sdram), .rst(engine_reset), .small_rings(small_rings),
    .write_data(head_data), .write_valid(head_valid), .write_ready(head_ready),
    .request_data(request_head), .request_valid(request_head_valid), .request_ready(request_head_ready),
    .return_data(return_fifo_data), .return_valid(return_fifo_valid), .return_ready(return_fifo_ready),
    .return_consumed(consumed_seen),
    .init_done(init_done),
    .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n), .ba(ba), .a(a),
    .dq_out(dq_out), .dq_oe(dq_oe), .dqm(dqm), .dq_in(dq_in)
  );

  sdram_ctrl_io #(.IO_CELLS(IO_CELLS), .COMMAND_STAGES(COMMAND_STAGES)) io (
    .clk_sdram(clk_sdram), .clk_sdram_fwd(clk_sdram_fwd), .rst_sdram(rst_sdram_pins),
    .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n), .ba(ba), .a(a),
    .dq_out(dq_out), .dq_oe(dq_oe), .dqm(dqm), .dq_in(dq_in),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm)
  );

endmodule
