module tx_scheduler_headers
  import tx_scheduler_pkg::*;
(
  input  job_t        job,
  input  logic [47:0] port_mac,
  input  logic [31:0] port_ip,
  input  logic        psh,
  // uncomplemented sums, written inverted as the checksum fields
  input  logic [15:0] ip_sum,
  input  logic [15:0] tcp_sum,
  input  logic [15:0] tcp_length,
  input  logic [15:0] ip_length,

  input  piece_t      piece,
  input  logic        checking,
  output logic [63:0] word,
  output logic [2:0]  lane,
  output logic [3:0]  count
);

  logic [5:0] tcp_header;
  logic arp;

  assign arp = job.kind == JOB_ARP;

  always_comb begin
    case (job.options)
      OPTIONS_MSS: tcp_header = 6'd24;
      OPTIONS_SCALE: tcp_header = 6'd28;
      default: tcp_header = 6'd20;
    endcase
  end

  // piece bytes in wire order from lane 0, as an OR of gated pieces
  logic [63:0] piece_word [11];
  logic [10:0] hit;

  always_comb begin
    for (int k = 0; k < 11; k++) begin
      piece_word[k] = '0;
      hit[k] = piece == piece_t'(k);
    end
    for (int i = 0; i < 6; i++) begin
      piece_word[PIECE_REMOTE_MAC][8 * i +: 8] = job.mac[47 - 8 * i -: 8];
      piece_word[PIECE_PORT_MAC][8 * i +: 8] = port_mac[47 - 8 * i -: 8];
    end
    piece_word[PIECE_TYPE][7:0] = 8'h08;
    if (arp) begin
      piece_word[PIECE_TYPE][15:8] = 8'h06;
      piece_word[PIECE_TYPE][31:24] = 8'h01;
      piece_word[PIECE_TYPE][39:32] = 8'h08;
      piece_word[PIECE_TYPE][55:48] = 8'h06;
      piece_word[PIECE_TYPE][63:56] = 8'h04;
      piece_word[PIECE_FRAGMENT][15:8] = 8'h02;
    end else begin
      piece_word[PIECE_TYPE][23:16] = 8'h45;
      piece_word[PIECE_TYPE][39:32] = ip_length[15:8];
      piece_word[PIECE_TYPE][47:40] = ip_length[7:0];
      piece_word[PIECE_FRAGMENT][7:0] = 8'h40;
      piece_word[PIECE_FRAGMENT][23:16] = 8'd64;
      piece_word[PIECE_FRAGMENT][31:24] = 8'd6;
      piece_word[PIECE_FRAGMENT][39:32] = ~ip_sum[15:8];
      piece_word[PIECE_FRAGMENT][47:40] = ~ip_sum[7:0];
    end
    for (int i = 0; i < 4; i++) begin
      piece_word[PIECE_PORT_IP][8 * i +: 8] = port_ip[31 - 8 * i -: 8];
      piece_word[PIECE_REMOTE_IP][8 * i +: 8] = job.ip[31 - 8 * i -: 8];
      piece_word[PIECE_PORTS][32 + 8 * i +: 8] = job.seq[31 - 8 * i -: 8];
      piece_word[PIECE_ACK][8 * i +: 8] = job.ack[31 - 8 * i -: 8];
    end
    piece_word[PIECE_PORTS][15:0] = {job.local_port[7:0], job.local_port[15:8]};
    piece_word[PIECE_PORTS][31:16] = {job.remote_port[7:0], job.remote_port[15:8]};
    piece_word[PIECE_ACK][39:32] = {tcp_header[5:2], 4'h0};
    piece_word[PIECE_ACK][47:40] = job.flags | (psh ? FLAG_PSH : 8'h00);
    piece_word[PIECE_ACK][63:48] = {job.window[7:0], job.window[15:8]};
    piece_word[PIECE_CHECKSUM][15:0] = {~tcp_sum[7:0], ~tcp_sum[15:8]};
    piece_word[PIECE_CHECKSUM][63:32] = 32'hb4050402;
    piece_word[PIECE_SCALE][23:0] = 24'h030301;
    piece_word[PIECE_PSEUDO][31:8] = {tcp_length[7:0], tcp_length[15:8], 8'd6};

    word = '0;
    for (int k = 0; k < 11; k++)
      word = word | (piece_word[k] & {64{hit[k]}});

    // bytes of the piece from its first lane; the checksum pass starts at
    // the IPv4 header, past the EtherType
    lane = 3'd0;
    case (piece)
      PIECE_REMOTE_MAC, PIECE_PORT_MAC: count = 4'd6;
      PIECE_TYPE: begin
        lane = checking ? 3'd2 : 3'd0;
        count = checking ? 4'd6 : 4'd8;
      end
      PIECE_FRAGMENT: count = arp ? 4'd2 : 4'd6;
      PIECE_PORTS, PIECE_ACK: count = 4'd8;
      PIECE_CHECKSUM: count = (job.options == OPTIONS_NONE) ? 4'd4 : 4'd8;
      default: count = 4'd4;
    endcase
  end

endmodule
