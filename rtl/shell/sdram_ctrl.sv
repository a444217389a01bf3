module sdram_ctrl
  import nvmetcp_pkg::*;
#(
  parameter bit IO_CELLS = 1'b1,
  parameter int ID_BITS = 8,
  parameter int INIT_CYCLES = 27000,
  parameter int REFRESH_INTERVAL = 1024,
  parameter int COMMAND_STAGES = 2
) (
  input  logic              clk_core,
  input  logic              rst_core,
  input  logic              clk_sdram,
  input  logic              clk_sdram_fwd,
  input  logic              rst_sdram,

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
  logic ready_last;
  logic open_core;

  sync_bit ready_sync (.clk(clk_core), .rst(rst_core), .d(init_done), .q(ready_seen));

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      ready_last <= 1'b0;
      ring_lost <= 1'b0;
    end else begin
      ready_last <= ready_seen;
      ring_lost <= ready_last && !ready_seen;
    end

  assign open_core = ready_seen && ready_last;
  assign sdram_ready = open_core;

  // retention write FIFOs; a segment becomes visible to the SDRAM side only
  // once its last word is in, so a write job never waits on the core
  logic [3:0] fifo_write_valid;
  logic [3:0] fifo_write_ready;
  logic [3:0] fifo_commit;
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

    assign word = write_word[p];
    assign keep = word.keep;

    always_comb begin
      count = 4'd0;
      for (int i = 0; i < 8; i++)
        count = count + 4'(keep[i]);
    end

    // a header word carries only its flags, connection and address, and the
    // data bits above them are left as they are
    assign fifo_write_data[p][71:64] = in_segment[p] ? {1'b0, word.eof, 2'b00, count} : 8'h80;
    assign fifo_write_data[p][63:29] = word.data[63:29];
    assign fifo_write_data[p][28:0] = in_segment[p] ? word.data[28:0] : {write_conn[p], write_address[p]};
    assign fifo_write_valid[p] = write_valid[p] && open_core && !dropping[p];
    assign fifo_commit[p] = in_segment[p] && word.eof;
    assign write_ready[p] = open_core && (dropping[p] || in_segment[p] && fifo_write_ready[p]);

    always_ff @(posedge clk_core or posedge rst_core)
      if (rst_core) begin
        in_segment[p] <= 1'b0;
        dropping[p] <= 1'b0;
      end else if (!open_core) begin
        dropping[p] <= dropping[p] || in_segment[p];
        in_segment[p] <= 1'b0;
      end else if (write_valid[p] && dropping[p]) begin
        if (word.eof)
          dropping[p] <= 1'b0;
      end else if (fifo_write_valid[p] && fifo_write_ready[p]) begin
        if (!in_segment[p])
          in_segment[p] <= 1'b1;
        else if (word.eof)
          in_segment[p] <= 1'b0;
      end

    cdc_fifo #(.WIDTH(72), .DEPTH(512), .COMMIT(1'b1)) fifo (
      .wr_clk(clk_core), .wr_rst(rst_core),
      .wr_data(fifo_write_data[p]), .wr_valid(fifo_write_valid[p]), .wr_ready(fifo_write_ready[p]),
      .wr_commit(fifo_commit[p] && fifo_write_valid[p] && fifo_write_ready[p]),
      .wr_rewind(1'b0), .wr_busy(),
      .rd_clk(clk_sdram), .rd_rst(rst_sdram),
      .rd_data(head_data[p]), .rd_valid(head_valid[p]), .rd_ready(head_ready[p]), .rd_busy()
    );
  end

  // read requests
  logic [3:0] outstanding;
  logic [3:0] started;
  logic [3:0] error_pending;
  logic [3:0][ID_BITS-1:0] id_held;
  logic [1:0] request_pointer;
  logic request_fifo_ready;
  logic request_fifo_valid;
  logic [43:0] request_fifo_data;
  logic [43:0] request_head;
  logic request_head_valid;
  logic request_head_ready;
  logic request_take;
  logic request_bad;

  always_comb begin
    request_ready = '0;
    if (open_core && request_fifo_ready && !outstanding[request_pointer])
      request_ready[request_pointer] = 1'b1;
  end

  assign request_take = request_valid[request_pointer] && request_ready[request_pointer];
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

  cdc_fifo #(.WIDTH(44), .DEPTH(4)) request_fifo (
    .wr_clk(clk_core), .wr_rst(rst_core),
    .wr_data(request_fifo_data), .wr_valid(request_fifo_valid), .wr_ready(request_fifo_ready),
    .wr_commit(1'b0), .wr_rewind(1'b0), .wr_busy(),
    .rd_clk(clk_sdram), .rd_rst(rst_sdram),
    .rd_data(request_head), .rd_valid(request_head_valid), .rd_ready(request_head_ready), .rd_busy()
  );

  // read return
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
  logic flushing;
  logic deliver_error;
  logic [1:0] deliver_port;
  logic delivered;

  cdc_fifo #(.WIDTH(71), .DEPTH(RETURN_DEPTH)) return_fifo (
    .wr_clk(clk_sdram), .wr_rst(rst_sdram),
    .wr_data(return_fifo_data), .wr_valid(return_fifo_valid), .wr_ready(return_fifo_ready),
    .wr_commit(1'b0), .wr_rewind(1'b0), .wr_busy(),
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
  assign flushing = !open_core;
  assign deliver_error = !(return_head_valid && !flushing) && error_any;
  assign deliver_port = deliver_error ? error_port : return_port;

  always_comb begin
    return_valid = '0;
    if (deliver_error || return_head_valid && !flushing)
      return_valid[deliver_port] = 1'b1;
  end

  assign return_head_ready = flushing || !deliver_error && return_ready[return_port];
  assign delivered = |(return_valid & return_ready);

  always_comb begin
    // an error word carries keep zero, so its data bits are left as they are
    return_word.data = return_head[63:0];
    return_word.keep = deliver_error ? 8'd0 : 8'((9'h1 << return_head[67:64]) - 1'b1);
    return_word.sof = !started[deliver_port];
    return_word.eof = deliver_error || return_head[68];
    return_error = deliver_error;
    return_id = id_held[deliver_port];
  end

  logic [3:0] finished;
  logic [3:0] outstanding_next;
  logic [3:0] error_next;

  always_comb begin
    finished = '0;
    if (delivered && return_word.eof)
      finished[deliver_port] = 1'b1;
    outstanding_next = outstanding & ~finished;
    error_next = error_pending & ~finished;
    if (request_take) begin
      outstanding_next[request_pointer] = 1'b1;
      error_next[request_pointer] = request_bad;
    end
    if (ready_last && !ready_seen)
      error_next = outstanding_next;
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      outstanding <= '0;
      started <= '0;
      error_pending <= '0;
      id_held <= '0;
      request_pointer <= '0;
    end else begin
      outstanding <= outstanding_next;
      error_pending <= error_next;
      if (!request_take)
        request_pointer <= request_pointer + 1'b1;
      if (request_take)
        id_held[request_pointer] <= request_id[request_pointer];
      if (delivered)
        started[deliver_port] <= !return_word.eof;
    end

  // words taken from the return FIFO go back to the SDRAM side as credit
  always_ff @(posedge clk_core or posedge return_busy)
    if (return_busy)
      consumed <= '0;
    else if (return_head_valid && return_head_ready)
      consumed <= consumed + 1'b1;

  toggle_sync #(.WIDTH(7)) credit_sync (
    .src_clk(clk_core), .src_rst(rst_core), .src_data(consumed), .src_valid(1'b1), .src_ready(),
    .dst_clk(clk_sdram), .dst_rst(rst_sdram), .dst_data(consumed_seen), .dst_valid()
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
    .clk(clk_sdram), .rst(rst_sdram), .small_rings(small_rings),
    .write_data(head_data), .write_valid(head_valid), .write_ready(head_ready),
    .request_data(request_head), .request_valid(request_head_valid), .request_ready(request_head_ready),
    .return_data(return_fifo_data), .return_valid(return_fifo_valid), .return_ready(return_fifo_ready),
    .return_consumed(consumed_seen),
    .init_done(init_done),
    .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n), .ba(ba), .a(a),
    .dq_out(dq_out), .dq_oe(dq_oe), .dqm(dqm), .dq_in(dq_in)
  );

  sdram_ctrl_io #(.IO_CELLS(IO_CELLS), .COMMAND_STAGES(COMMAND_STAGES)) io (
    .clk_sdram(clk_sdram), .clk_sdram_fwd(clk_sdram_fwd), .rst_sdram(rst_sdram),
    .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n), .ba(ba), .a(a),
    .dq_out(dq_out), .dq_oe(dq_oe), .dqm(dqm), .dq_in(dq_in),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm)
  );

endmodule
