// sdram_ctrl on its own pins, with the project PLLs and resets. The core
// side has no pins, so its inputs come from a shift chain fed by qspi_cs_n
// and its outputs fold into irq_n through registered XOR stages.
module sdram_ctrl_pins
  import nvmetcp_pkg::*;
(
  input  logic        clk_ref,
  input  logic        reset_n,
  input  logic        qspi_cs_n,
  output logic        irq_n,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  inout  wire  [63:0] sdram_dq,
  output logic [7:0]  sdram_dqm
);

  logic clk_core, clk_sdram, clk_sdram_fwd;
  logic rst_core, rst_sdram;

  clk_rst clocks (
    .clk_ref(clk_ref), .reset_n(reset_n), .clk_rx(4'd0), .clk_link_l(1'b0), .clk_link_r(1'b0),
    .clk_tx(), .clk_tx90(), .clk_core(clk_core), .clk_sdram(clk_sdram), .clk_sdram_fwd(clk_sdram_fwd),
    .soft_reset_core(1'b0), .soft_reset_tx(1'b0), .soft_reset_sdram(1'b0), .soft_reset_rx(4'd0),
    .soft_reset_link_l(1'b0), .soft_reset_link_r(1'b0),
    .rst_core(rst_core), .rst_tx(), .rst_sdram(rst_sdram), .rst_rx(), .rst_link_l(), .rst_link_r(),
    .tx_pll_locked(), .sdram_pll_locked(), .rx_clock_lost(), .link_l_clock_lost(), .link_r_clock_lost()
  );

  // core side inputs
  localparam int WORD_BITS = $bits(word_t);
  localparam int PORT_BITS = 1 + WORD_BITS + 9 + 20 + 1 + 9 + 20 + 13 + 8 + 1;
  localparam int CHAIN_BITS = 4 * PORT_BITS + 1;

  logic [CHAIN_BITS-1:0] chain;

  always_ff @(posedge clk_core)
    chain <= {chain[CHAIN_BITS-2:0], qspi_cs_n};

  logic [3:0] write_valid, write_ready, request_valid, request_ready, return_valid, return_ready;
  word_t write_word [4];
  conn_t write_conn [4];
  logic [19:0] write_address [4];
  conn_t request_conn [4];
  logic [19:0] request_address [4];
  logic [12:0] request_length [4];
  logic [7:0] request_id [4];

  for (genvar p = 0; p < 4; p++) begin : port_inputs
    assign {write_valid[p], write_word[p], write_conn[p], write_address[p], request_valid[p],
            request_conn[p], request_address[p], request_length[p], request_id[p], return_ready[p]}
      = chain[p * PORT_BITS +: PORT_BITS];
  end

  word_t return_word;
  logic return_error;
  logic [7:0] return_id;
  logic sdram_ready;
  logic ring_lost;

  sdram_ctrl unit (
    .clk_core(clk_core), .rst_core(rst_core), .clk_sdram(clk_sdram), .clk_sdram_fwd(clk_sdram_fwd),
    .rst_sdram(rst_sdram), .rst_sdram_pins(rst_sdram), .small_rings(chain[CHAIN_BITS-1]),
    .write_valid(write_valid), .write_ready(write_ready), .write_word(write_word),
    .write_conn(write_conn), .write_address(write_address),
    .request_valid(request_valid), .request_ready(request_ready), .request_conn(request_conn),
    .request_address(request_address), .request_length(request_length), .request_id(request_id),
    .return_valid(return_valid), .return_ready(return_ready), .return_word(return_word),
    .return_error(return_error), .return_id(return_id),
    .sdram_ready(sdram_ready), .ring_lost(ring_lost),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm)
  );

  // core side outputs
  localparam int OUT_BITS = 12 + WORD_BITS + 1 + 8 + 2;
  localparam int FOLD_BITS = (OUT_BITS + 3) / 4;

  logic [4*FOLD_BITS-1:0] outputs;
  logic [FOLD_BITS-1:0] fold;
  logic [4*((FOLD_BITS+3)/4)-1:0] fold_padded;
  logic [(FOLD_BITS+3)/4-1:0] fold_again;

  assign outputs = (4*FOLD_BITS)'({write_ready, request_ready, return_valid, return_word, return_error,
                                   return_id, sdram_ready, ring_lost});
  assign fold_padded = $bits(fold_padded)'(fold);

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < FOLD_BITS; i++)
      fold[i] <= ^outputs[4 * i +: 4];
    for (int i = 0; i < (FOLD_BITS + 3) / 4; i++)
      fold_again[i] <= ^fold_padded[4 * i +: 4];
    irq_n <= ^fold_again;
  end

endmodule
