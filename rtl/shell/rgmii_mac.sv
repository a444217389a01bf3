module rgmii_mac
  import rgmii_pkg::*;
#(
  parameter bit TXC_CLOCK90 = 1'b0,
  parameter int RX_DELAY_TAPS = 0,
  parameter bit IO_CELLS = 1'b1
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        clk_tx,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        clk_tx90,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        rst_tx,
  input  logic        rst_rx,

  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,

  output logic [63:0] rx_data,
  output logic [7:0]  rx_keep,
  output logic        rx_sof,
  output logic        rx_eof,
  output logic        rx_error,
  output logic        rx_valid,
  input  logic        rx_ready,

  input  logic [63:0] tx_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  tx_keep,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        tx_sof,
  input  logic        tx_eof,
  input  logic        tx_valid,
  output logic        tx_ready,

  output logic        link_up,
  output logic [1:0]  link_speed,
  output logic        link_full_duplex,
  output logic [31:0] rx_frames,
  output logic [31:0] rx_fcs_errors,
  output logic [31:0] rx_errors,
  output logic [31:0] rx_overflows,
  output logic [31:0] tx_frames,
  output logic [31:0] tx_drops
);

  logic clk_rx;
  assign clk_rx = rgmii_rxc;

  // I/O cells
  logic [3:0] rxd_rise;
  logic [3:0] rxd_fall;
  logic ctl_rise;
  logic ctl_fall;
  logic [7:0] tx_byte;
  logic tx_en;
  logic tx_er;

  if (IO_CELLS) begin : io
    logic [4:0] pad_in;
    logic [4:0] delayed;
    logic [4:0] rise;
    logic [4:0] fall;

    assign pad_in = {rgmii_rx_ctl, rgmii_rxd};

    for (genvar i = 0; i < 5; i++) begin : rx_pin
      if (RX_DELAY_TAPS > 0) begin : delay
        DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) delay_cell (
          .A(pad_in[i]), .Z(delayed[i])
        );
      end else begin : direct
        assign delayed[i] = pad_in[i];
      end

      IDDRX1F capture (
        .D(delayed[i]), .SCLK(clk_rx), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i])
      );
    end

    assign rxd_rise = rise[3:0];
    assign rxd_fall = fall[3:0];
    assign ctl_rise = rise[4];
    assign ctl_fall = fall[4];

    for (genvar i = 0; i < 4; i++) begin : tx_pin
      ODDRX1F drive (
        .SCLK(clk_tx), .RST(1'b0), .D0(tx_byte[i]), .D1(tx_byte[i + 4]), .Q(rgmii_txd[i])
      );
    end

    ODDRX1F drive_ctl (
      .SCLK(clk_tx), .RST(1'b0), .D0(tx_en), .D1(tx_en ^ tx_er), .Q(rgmii_tx_ctl)
    );

    // TXC leaves with the data edges for a PHY that adds the TX delay, or
    // from the 90 degree clock so that it is centred in the data eye
    if (TXC_CLOCK90) begin : txc_shifted
      ODDRX1F drive_txc (
        .SCLK(clk_tx90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc)
      );
    end else begin : txc_aligned
      ODDRX1F drive_txc (
        .SCLK(clk_tx), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc)
      );
    end
  end else begin : fabric
    // out-of-context stand-in for the I/O cells, timing the fabric alone
    logic [4:0] rise_early;
    logic [4:0] fall_early;
    logic [4:0] rise;
    logic [4:0] fall;
    logic [4:0] tx_out;

    always_ff @(posedge clk_rx) begin
      rise_early <= {rgmii_rx_ctl, rgmii_rxd};
      rise <= rise_early;
      fall <= fall_early;
    end

    always_ff @(negedge clk_rx)
      fall_early <= {rgmii_rx_ctl, rgmii_rxd};

    always_ff @(posedge clk_tx)
      tx_out <= {tx_en, tx_byte[3:0]} ^ {tx_en ^ tx_er, tx_byte[7:4]};

    assign rxd_rise = rise[3:0];
    assign rxd_fall = fall[3:0];
    assign ctl_rise = rise[4];
    assign ctl_fall = fall[4];
    assign rgmii_txd = tx_out[3:0];
    assign rgmii_tx_ctl = tx_out[4];
    if (TXC_CLOCK90) begin : txc_shifted
      assign rgmii_txc = clk_tx90;
    end else begin : txc_aligned
      assign rgmii_txc = clk_tx;
    end
  end

  // receive, rx domain
  logic [WORD_BITS-1:0] rx_fifo_in;
  logic rx_fifo_in_valid;
  logic rx_fifo_in_ready;
  logic rx_fifo_commit;
  logic rx_fifo_rewind;
  logic rx_toggle_good;
  logic rx_toggle_fcs_error;
  logic rx_toggle_error;
  logic rx_toggle_overflow;
  logic [3:0] inband_status;
  logic inband_seen;

  rgmii_rx receiver (
    .clk(clk_rx),
    .rst(rst_rx),
    .rxd_rise(rxd_rise),
    .rxd_fall(rxd_fall),
    .ctl_rise(ctl_rise),
    .ctl_fall(ctl_fall),
    .fifo_data(rx_fifo_in),
    .fifo_valid(rx_fifo_in_valid),
    .fifo_ready(rx_fifo_in_ready),
    .fifo_commit(rx_fifo_commit),
    .fifo_rewind(rx_fifo_rewind),
    .toggle_good(rx_toggle_good),
    .toggle_fcs_error(rx_toggle_fcs_error),
    .toggle_error(rx_toggle_error),
    .toggle_overflow(rx_toggle_overflow),
    .inband_status(inband_status),
    .inband_seen(inband_seen)
  );

  logic [WORD_BITS-1:0] rx_fifo_out;
  logic rx_fifo_out_valid;
  logic rx_fifo_out_ready;
  // verilator lint_off SYNCASYNCNET
  logic rx_fifo_busy;
  // verilator lint_on SYNCASYNCNET

  cdc_fifo #(.WIDTH(WORD_BITS), .DEPTH(FIFO_WORDS), .COMMIT(1'b1)) rx_fifo (
    .wr_clk(clk_rx),
    .wr_rst(rst_rx),
    .wr_data(rx_fifo_in),
    .wr_valid(rx_fifo_in_valid),
    .wr_ready(rx_fifo_in_ready),
    .wr_commit(rx_fifo_commit),
    .wr_rewind(rx_fifo_rewind),
    .wr_busy(),
    .rd_clk(clk_core),
    .rd_rst(rst_core),
    .rd_data(rx_fifo_out),
    .rd_valid(rx_fifo_out_valid),
    .rd_ready(rx_fifo_out_ready),
    .rd_busy(rx_fifo_busy)
  );

  // receive, widening to 64 bits in the core domain
  logic [31:0] low_word;
  logic low_valid;
  logic low_sof;
  logic rx_in_frame;
  logic out_accept;
  logic emit;
  logic emit_error;
  logic [63:0] emit_data;
  logic [7:0] emit_keep;
  logic emit_sof;
  logic emit_eof;
  logic [31:0] fifo_word;
  logic fifo_sof;
  logic fifo_eof;
  logic [1:0] fifo_last;

  assign fifo_word = rx_fifo_out[31:0];
  assign fifo_sof = rx_fifo_out[SOF_BIT];
  assign fifo_eof = rx_fifo_out[EOF_BIT];
  assign fifo_last = rx_fifo_out[LAST_LSB +: 2];

  // A reset on the rx side empties the FIFO under a frame that is half
  // delivered, so that frame is closed with an error word.
  assign emit_error = rx_fifo_busy && rx_in_frame;

  always_comb begin
    emit = 1'b0;
    rx_fifo_out_ready = 1'b0;
    emit_data = {32'b0, fifo_word};
    emit_keep = {4'b0, keep_bytes(fifo_last)};
    emit_sof = fifo_sof;
    emit_eof = 1'b1;
    if (emit_error) begin
      emit = out_accept;
      emit_data = '0;
      emit_keep = '0;
      emit_sof = 1'b0;
    end else if (rx_fifo_out_valid && !low_valid && !fifo_eof) begin
      rx_fifo_out_ready = 1'b1;
    end else if (rx_fifo_out_valid && !low_valid) begin
      emit = out_accept;
      rx_fifo_out_ready = out_accept;
    end else if (rx_fifo_out_valid) begin
      emit = out_accept;
      rx_fifo_out_ready = out_accept;
      emit_data = {fifo_word, low_word};
      emit_keep = fifo_eof ? {keep_bytes(fifo_last), 4'hf} : 8'hff;
      emit_sof = low_sof;
      emit_eof = fifo_eof;
    end
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      low_word <= '0;
      low_valid <= 1'b0;
      low_sof <= 1'b0;
      rx_in_frame <= 1'b0;
    end else if (rx_fifo_busy) begin
      low_valid <= 1'b0;
      if (emit)
        rx_in_frame <= 1'b0;
    end else if (rx_fifo_out_ready) begin
      if (!low_valid && !fifo_eof) begin
        low_word <= fifo_word;
        low_sof <= fifo_sof;
        low_valid <= 1'b1;
      end else
        low_valid <= 1'b0;
      if (fifo_sof)
        rx_in_frame <= 1'b1;
      if (fifo_eof)
        rx_in_frame <= 1'b0;
    end

  // output register and skid, so rx_ready does not reach the FIFO
  logic [63:0] skid_data;
  logic [7:0] skid_keep;
  logic skid_sof;
  logic skid_eof;
  logic skid_error;
  logic skid_valid;

  assign out_accept = !skid_valid;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      rx_data <= '0;
      rx_keep <= '0;
      rx_sof <= 1'b0;
      rx_eof <= 1'b0;
      rx_error <= 1'b0;
      rx_valid <= 1'b0;
      skid_data <= '0;
      skid_keep <= '0;
      skid_sof <= 1'b0;
      skid_eof <= 1'b0;
      skid_error <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!rx_valid || rx_ready) begin
        if (skid_valid) begin
          {rx_data, rx_keep, rx_sof, rx_eof, rx_error} <=
            {skid_data, skid_keep, skid_sof, skid_eof, skid_error};
          rx_valid <= 1'b1;
          skid_valid <= 1'b0;
        end else begin
          {rx_data, rx_keep, rx_sof, rx_eof, rx_error} <=
            {emit_data, emit_keep, emit_sof, emit_eof, emit_error};
          rx_valid <= emit;
        end
      end else if (emit) begin
        {skid_data, skid_keep, skid_sof, skid_eof, skid_error} <=
          {emit_data, emit_keep, emit_sof, emit_eof, emit_error};
        skid_valid <= 1'b1;
      end
    end

  // transmit, narrowing to 32 bits in the core domain
  logic [63:0] held_data;
  logic [7:1] held_keep;
  logic held_sof;
  logic held_eof;
  logic held_valid;
  logic held_high;
  logic tx_in_frame;
  logic tx_rewind_first;
  logic [8:0] frame_words;
  // the FIFO busy flags are set asynchronously only by rst_core, which also
  // resets the logic here, so they are used as ordinary synchronous inputs
  // verilator lint_off SYNCASYNCNET
  logic tx_fifo_busy;
  // verilator lint_on SYNCASYNCNET
  logic tx_fifo_in_ready;
  logic tx_fifo_in_valid;
  logic tx_fifo_commit;
  logic tx_fifo_rewind;
  logic [WORD_BITS-1:0] tx_fifo_in;
  logic [WORD_BITS-1:0] tx_fifo_out;
  logic tx_fifo_out_valid;
  logic tx_fifo_out_ready;
  logic tx_toggle_frame;
  logic tx_toggle_underrun;
  logic half_eof;
  logic [1:0] half_last;
  logic too_long;
  logic drop_pulse;

  assign tx_ready = !held_valid && !tx_fifo_busy;

  function automatic logic [1:0] last_byte(input logic [2:0] keep_above);
    return keep_above[2] ? 2'd3 : keep_above[1] ? 2'd2 : keep_above[0] ? 2'd1 : 2'd0;
  endfunction

  assign half_eof = held_high ? held_eof : held_eof && !held_keep[4];
  assign half_last = held_high ? last_byte(held_keep[7:5]) : last_byte(held_keep[3:1]);
  assign tx_fifo_in = held_high ? {half_last, half_eof, 1'b0, held_data[63:32]}
                                : {half_last, half_eof, held_sof, held_data[31:0]};

  assign too_long = frame_words == 9'(FRAME_WORDS_MAX);
  assign tx_fifo_in_valid = held_valid && !tx_rewind_first && !too_long && !tx_fifo_busy;
  assign tx_fifo_commit = tx_fifo_in_valid && tx_fifo_in_ready && half_eof;
  assign tx_fifo_rewind = held_valid && !tx_fifo_busy && (tx_rewind_first || too_long);
  assign drop_pulse = tx_fifo_rewind || tx_fifo_busy && (tx_in_frame || held_valid);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      held_data <= '0;
      held_keep <= '0;
      held_sof <= 1'b0;
      held_eof <= 1'b0;
      held_valid <= 1'b0;
      held_high <= 1'b0;
      tx_in_frame <= 1'b0;
      tx_rewind_first <= 1'b0;
      frame_words <= '0;
    end else if (tx_fifo_busy) begin
      // the tx side reset has emptied the FIFO, drop the rest of that frame
      held_valid <= 1'b0;
      tx_rewind_first <= 1'b0;
      frame_words <= '0;
      tx_in_frame <= 1'b0;
    end else if (!held_valid) begin
      if (tx_valid) begin
        if (tx_sof || tx_in_frame) begin
          held_data <= tx_data;
          held_keep <= tx_keep[7:1];
          held_sof <= tx_sof;
          held_eof <= tx_eof;
          held_valid <= 1'b1;
          held_high <= 1'b0;
          tx_rewind_first <= tx_sof && tx_in_frame;
          if (tx_sof)
            tx_in_frame <= !tx_eof;
          else if (tx_eof)
            tx_in_frame <= 1'b0;
        end
      end
    end else if (tx_fifo_rewind) begin
      tx_rewind_first <= 1'b0;
      frame_words <= '0;
      if (too_long) begin
        held_valid <= 1'b0;
        tx_in_frame <= 1'b0;
      end
    end else if (tx_fifo_in_valid && tx_fifo_in_ready) begin
      frame_words <= half_eof ? 9'd0 : frame_words + 9'd1;
      if (held_high || half_eof)
        held_valid <= 1'b0;
      else
        held_high <= 1'b1;
    end

  cdc_fifo #(.WIDTH(WORD_BITS), .DEPTH(FIFO_WORDS), .COMMIT(1'b1)) tx_fifo (
    .wr_clk(clk_core),
    .wr_rst(rst_core),
    .wr_data(tx_fifo_in),
    .wr_valid(tx_fifo_in_valid),
    .wr_ready(tx_fifo_in_ready),
    .wr_commit(tx_fifo_commit),
    .wr_rewind(tx_fifo_rewind),
    .wr_busy(tx_fifo_busy),
    .rd_clk(clk_tx),
    .rd_rst(rst_tx),
    .rd_data(tx_fifo_out),
    .rd_valid(tx_fifo_out_valid),
    .rd_ready(tx_fifo_out_ready),
    .rd_busy()
  );

  // The FIFO's block RAM can be placed far from the transmitter at the pins,
  // so its output goes through one more register, taken only while empty. A
  // word every other cycle is more than the four cycles a word that the
  // transmitter needs.
  logic [WORD_BITS-1:0] tx_slice;
  logic tx_slice_valid;
  logic tx_slice_ready;

  assign tx_fifo_out_ready = !tx_slice_valid;

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx)
      tx_slice_valid <= 1'b0;
    else if (!tx_slice_valid)
      tx_slice_valid <= tx_fifo_out_valid;
    else if (tx_slice_ready)
      tx_slice_valid <= 1'b0;

  always_ff @(posedge clk_tx)
    if (!tx_slice_valid)
      tx_slice <= tx_fifo_out;

  // transmit, tx domain
  rgmii_tx transmitter (
    .clk(clk_tx),
    .rst(rst_tx),
    .fifo_data(tx_slice),
    .fifo_valid(tx_slice_valid),
    .fifo_ready(tx_slice_ready),
    .tx_byte(tx_byte),
    .tx_en(tx_en),
    .tx_er(tx_er),
    .toggle_frame(tx_toggle_frame),
    .toggle_underrun(tx_toggle_underrun)
  );

  // counters in the core domain, fed by event toggles
  logic [5:0] event_toggle;
  logic [5:0] event_sync;
  logic [5:0] event_seen = '0;
  logic [5:0] event_pulse;

  assign event_toggle = {tx_toggle_underrun, tx_toggle_frame, rx_toggle_overflow,
                         rx_toggle_error, rx_toggle_fcs_error, rx_toggle_good};

  for (genvar i = 0; i < 6; i++) begin : event_in
    sync_bit toggle (.clk(clk_core), .rst(1'b0), .d(event_toggle[i]), .q(event_sync[i]));
  end

  always_ff @(posedge clk_core)
    event_seen <= event_sync;

  assign event_pulse = event_sync ^ event_seen;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      rx_frames <= '0;
      rx_fcs_errors <= '0;
      rx_errors <= '0;
      rx_overflows <= '0;
      tx_frames <= '0;
      tx_drops <= '0;
    end else begin
      rx_frames <= rx_frames + 32'(event_pulse[0]);
      rx_fcs_errors <= rx_fcs_errors + 32'(event_pulse[1]);
      rx_errors <= rx_errors + 32'(event_pulse[2]);
      rx_overflows <= rx_overflows + 32'(event_pulse[3]);
      tx_frames <= tx_frames + 32'(event_pulse[4]);
      tx_drops <= tx_drops + 32'(drop_pulse) + 32'(event_pulse[5]);
    end

  // In-band link status, sent across whenever the handshake is free. A
  // receive reset is no report of the PHY, so the core keeps the last status
  // until a status byte has been seen after it.
  logic [3:0] status_core;

  toggle_sync #(.WIDTH(4)) status_sync (
    .src_clk(clk_rx),
    .src_rst(rst_rx),
    .src_data(inband_status),
    .src_valid(inband_seen),
    .src_ready(),
    .dst_clk(clk_core),
    .dst_rst(rst_core),
    .dst_data(status_core),
    .dst_valid()
  );

  assign link_up = status_core[0];
  assign link_speed = status_core[2:1];
  assign link_full_duplex = status_core[3];

endmodule
