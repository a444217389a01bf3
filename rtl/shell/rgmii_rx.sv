module rgmii_rx
  import rgmii_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic [3:0]           rxd_rise,
  input  logic [3:0]           rxd_fall,
  input  logic                 ctl_rise,
  input  logic                 ctl_fall,

  output logic [WORD_BITS-1:0] fifo_data,
  output logic                 fifo_valid,
  input  logic                 fifo_ready,
  output logic                 fifo_commit,
  output logic                 fifo_rewind,

  output logic                 toggle_good,
  output logic                 toggle_fcs_error,
  output logic                 toggle_error,
  output logic                 toggle_overflow,
  output logic [3:0]           inband_status,
  output logic                 inband_seen
);

  typedef enum logic [2:0] {
    WAIT_IDLE, IDLE, PREAMBLE, DATA, DROP, END_FIRST, END_SECOND
  } state_t;

  // capture pipeline, no reset so that it is current when the reset ends
  logic [7:0] rx_byte;
  logic rx_dv;
  logic rx_er;
  logic rx_dv_last;

  always_ff @(posedge clk) begin
    rx_byte <= {rxd_fall, rxd_rise};
    rx_dv <= ctl_rise;
    rx_er <= ctl_rise ^ ctl_fall;
    rx_dv_last <= rx_dv;
  end

  state_t state;
  logic [31:0] crc;
  logic [10:0] length;
  logic bad;
  logic too_long;
  logic overflow;

  // the last four bytes are held back, so the FCS never reaches the FIFO
  logic [31:0] delay;
  logic [2:0] delay_fill;
  logic [31:0] pack;
  logic [1:0] pack_count;
  logic [31:0] pending;
  logic pending_valid;
  logic pending_sof;
  logic first_word;

  logic write;
  logic write_eof;
  logic [31:0] write_word;
  logic write_sof;
  logic [1:0] write_last;
  logic finish;
  logic frame_ok;

  // first byte of a frame, taken after the reset only if the frame starts then
  logic start;
  logic start_error;
  assign start = rx_dv && (state == IDLE || state == PREAMBLE
                           || state == WAIT_IDLE && !rx_dv_last);
  assign start_error = start && (rx_er || rx_byte != 8'h55 && rx_byte != 8'hd5);

  // sorting of a finished frame, from flags registered while it came in
  logic long_enough;
  logic length_ok;
  logic crc_ok;
  assign length_ok = long_enough && !too_long;
  assign frame_ok = !bad && length_ok && crc_ok && !overflow;

  always_ff @(posedge clk)
    crc_ok <= crc == CRC_RESIDUE;

  // FIFO writes
  always_comb begin
    write = 1'b0;
    write_eof = 1'b0;
    write_word = pending;
    write_sof = pending_sof;
    write_last = 2'd3;
    finish = 1'b0;
    case (state)
      DATA:
        write = rx_dv && delay_fill == 3'd4 && pack_count == 2'd3 && pending_valid;
      END_FIRST: begin
        write = pending_valid;
        write_eof = pack_count == 2'd0;
        finish = pack_count == 2'd0 || !pending_valid;
      end
      END_SECOND: begin
        write = 1'b1;
        write_eof = 1'b1;
        write_word = pack >> {~pack_count + 2'd1, 3'b000};
        write_sof = 1'b0;
        write_last = pack_count - 2'd1;
        finish = 1'b1;
      end
      default: ;
    endcase
  end

  assign fifo_valid = write && !overflow && !too_long;
  assign fifo_data = {write_last, write_eof, write_sof, write_word};
  assign fifo_commit = finish && frame_ok && (!write || fifo_ready);
  assign fifo_rewind = finish && !fifo_commit;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= WAIT_IDLE;
      crc <= '1;
      length <= '0;
      bad <= 1'b0;
      too_long <= 1'b0;
      long_enough <= 1'b0;
      overflow <= 1'b0;
      delay <= '0;
      delay_fill <= '0;
      pack <= '0;
      pack_count <= '0;
      pending <= '0;
      pending_valid <= 1'b0;
      pending_sof <= 1'b0;
      first_word <= 1'b0;
      inband_status <= '0;
      inband_seen <= 1'b0;
    end else begin
      if (fifo_valid && !fifo_ready)
        overflow <= 1'b1;

      case (state)
        WAIT_IDLE, IDLE, PREAMBLE: begin
          if (state != PREAMBLE && !rx_dv && !rx_er) begin
            inband_status <= rx_byte[3:0];
            inband_seen <= 1'b1;
          end
          if (!rx_dv)
            state <= IDLE;
          else if (start_error)
            state <= DROP;
          else if (start && rx_byte == 8'hd5)
            state <= DATA;
          else if (start)
            state <= PREAMBLE;
        end

        DATA:
          if (rx_dv) begin
            crc <= crc32_byte(crc, rx_byte);
            if (rx_er)
              bad <= 1'b1;
            if (length == 11'(FRAME_MAX + 4))
              too_long <= 1'b1;
            else
              length <= length + 11'd1;
            if (length == 11'(FRAME_MIN + 3))
              long_enough <= 1'b1;
            delay <= {rx_byte, delay[31:8]};
            if (delay_fill != 3'd4)
              delay_fill <= delay_fill + 3'd1;
            else begin
              pack <= {delay[7:0], pack[31:8]};
              pack_count <= pack_count + 2'd1;
              if (pack_count == 2'd3) begin
                pending <= {delay[7:0], pack[31:8]};
                pending_valid <= 1'b1;
                pending_sof <= first_word;
                first_word <= 1'b0;
              end
            end
          end else
            state <= END_FIRST;

        END_FIRST:
          if (finish)
            state <= IDLE;
          else
            state <= END_SECOND;

        END_SECOND:
          state <= IDLE;

        default:
          if (!rx_dv)
            state <= IDLE;
      endcase

      // state for a new frame, after the SFD
      if (start && rx_byte == 8'hd5) begin
        crc <= '1;
        length <= '0;
        bad <= 1'b0;
        too_long <= 1'b0;
        long_enough <= 1'b0;
        overflow <= 1'b0;
        delay_fill <= '0;
        pack_count <= '0;
        pending_valid <= 1'b0;
        first_word <= 1'b1;
      end
    end

  // events, no reset so that a reset never looks like one
  logic running;
  logic good_q = 1'b0;
  logic fcs_error_q = 1'b0;
  logic error_q = 1'b0;
  logic overflow_q = 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      running <= 1'b0;
    else
      running <= 1'b1;

  always_ff @(posedge clk)
    if (running && finish) begin
      if (fifo_commit)
        good_q <= !good_q;
      else if (bad || !length_ok)
        error_q <= !error_q;
      else if (!crc_ok)
        fcs_error_q <= !fcs_error_q;
      else
        overflow_q <= !overflow_q;
    end else if (running && start_error)
      error_q <= !error_q;

  assign toggle_good = good_q;
  assign toggle_fcs_error = fcs_error_q;
  assign toggle_error = error_q;
  assign toggle_overflow = overflow_q;

endmodule
