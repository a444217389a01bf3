// out-of-context top: the DQ bus stays inside, so that yosys can resolve its
// tristate driver, and its value leaves on an output
module sdram_ctrl_ooc
  import nvmetcp_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core,
  input  logic              clk_sdram,
  input  logic              rst_sdram,
  input  logic              small_rings,
  input  logic [3:0]        write_valid,
  output logic [3:0]        write_ready,
  input  word_t             write_word [4],
  input  conn_t             write_conn [4],
  input  logic [19:0]       write_address [4],
  input  logic [3:0]        request_valid,
  output logic [3:0]        request_ready,
  input  conn_t             request_conn [4],
  input  logic [19:0]       request_address [4],
  input  logic [12:0]       request_length [4],
  input  logic [7:0]        request_id [4],
  output logic [3:0]        return_valid,
  input  logic [3:0]        return_ready,
  output word_t             return_word,
  output logic              return_error,
  output logic [7:0]        return_id,
  output logic              sdram_ready,
  output logic              ring_lost,
  output logic [20:0]       sdram_command,
  output logic [63:0]       sdram_data,
  output logic [7:0]        sdram_dqm
);

  wire [63:0] sdram_dq;
  logic sdram_clk;

  sdram_ctrl #(.IO_CELLS(1'b0)) unit (
    .clk_core(clk_core), .rst_core(rst_core), .clk_sdram(clk_sdram), .clk_sdram_fwd(clk_sdram),
    .rst_sdram(rst_sdram), .rst_sdram_pins(rst_sdram), .small_rings(small_rings),
    .write_valid(write_valid), .write_ready(write_ready), .write_word(write_word),
    .write_conn(write_conn), .write_address(write_address),
    .request_valid(request_valid), .request_ready(request_ready), .request_conn(request_conn),
    .request_address(request_address), .request_length(request_length), .request_id(request_id),
    .return_valid(return_valid), .return_ready(return_ready), .return_word(return_word),
    .return_error(return_error), .return_id(return_id),
    .sdram_ready(sdram_ready), .ring_lost(ring_lost),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_command[20]), .sdram_cs_n(sdram_command[19]),
    .sdram_ras_n(sdram_command[18]), .sdram_cas_n(sdram_command[17]), .sdram_we_n(sdram_command[16]),
    .sdram_ba(sdram_command[15:14]), .sdram_a(sdram_command[12:0]), .sdram_dq(sdram_dq),
    .sdram_dqm(sdram_dqm)
  );

  assign sdram_command[13] = sdram_clk;
  assign sdram_data = sdram_dq;

endmodule
