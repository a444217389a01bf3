module sdram_ctrl_io #(
  parameter bit IO_CELLS = 1'b1,
  parameter int COMMAND_STAGES = 3
) (
  input  logic        clk_sdram,
  input  logic        clk_sdram_fwd,
  input  logic        rst_sdram,

  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [63:0] dq_out,
  input  logic        dq_oe,
  input  logic [7:0]  dqm,
  output logic [63:0] dq_in,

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

  logic [19:0] command_pins;
  logic [19:0] command_late;
  logic [63:0] dq_out_late;
  logic dq_oe_late;
  logic [7:0] dqm_late;

  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a} = command_pins;

  // The command and address pins are on the bottom banks, a device height
  // away from the engine, so their path has COMMAND_STAGES registers on the
  // way down. DQ, DQM and the DQ enable wait as many cycles next to the top
  // pins, and the SDRAM sees a command with its data on the same edge.
  if (COMMAND_STAGES > 0) begin : stages
    logic [19:0] command_stage [COMMAND_STAGES];
    logic [63:0] data_stage [COMMAND_STAGES];
    logic [COMMAND_STAGES-1:0] enable_stage;
    logic [7:0] mask_stage [COMMAND_STAGES];

    always_ff @(posedge clk_sdram or posedge rst_sdram)
      if (rst_sdram) begin
        for (int i = 0; i < COMMAND_STAGES; i++) begin
          command_stage[i] <= {1'b0, 4'b1111, 15'd0};
          mask_stage[i] <= '1;
        end
        enable_stage <= '0;
      end else begin
        command_stage[0] <= {cke, cs_n, ras_n, cas_n, we_n, ba, a};
        mask_stage[0] <= dqm;
        enable_stage[0] <= dq_oe;
        for (int i = 1; i < COMMAND_STAGES; i++) begin
          command_stage[i] <= command_stage[i - 1];
          mask_stage[i] <= mask_stage[i - 1];
          enable_stage[i] <= enable_stage[i - 1];
        end
      end

    always_ff @(posedge clk_sdram) begin
      data_stage[0] <= dq_out;
      for (int i = 1; i < COMMAND_STAGES; i++)
        data_stage[i] <= data_stage[i - 1];
    end

    assign command_late = command_stage[COMMAND_STAGES - 1];
    assign dq_out_late = data_stage[COMMAND_STAGES - 1];
    assign dq_oe_late = enable_stage[COMMAND_STAGES - 1];
    assign dqm_late = mask_stage[COMMAND_STAGES - 1];
  end else begin : direct
    assign command_late = {cke, cs_n, ras_n, cas_n, we_n, ba, a};
    assign dq_out_late = dq_out;
    assign dq_oe_late = dq_oe;
    assign dqm_late = dqm;
  end

  if (IO_CELLS) begin : cells
    // The ODDRX1F cells are the pin registers, so every output and the
    // tristate control leave one cycle after the last stage, and read data
    // reaches the engine one cycle after the pin capture.
    logic [7:0] release_lane;
    logic [63:0] pad_out;
    logic [63:0] pad_in;
    logic [63:0] captured;

    ODDRX1F clock_cell (.SCLK(clk_sdram_fwd), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

    for (genvar i = 0; i < 20; i++) begin : command_pin
      ODDRX1F drive (.SCLK(clk_sdram), .RST(1'b0), .D0(command_late[i]), .D1(command_late[i]),
                    .Q(command_pins[i]));
    end

    for (genvar i = 0; i < 8; i++) begin : mask_pin
      ODDRX1F drive (.SCLK(clk_sdram), .RST(1'b0), .D0(dqm_late[i]), .D1(dqm_late[i]), .Q(sdram_dqm[i]));

      (* keep *) logic lane_release;
      always_ff @(posedge clk_sdram)
        lane_release <= !dq_oe_late;
      assign release_lane[i] = lane_release;
    end

    for (genvar i = 0; i < 64; i++) begin : data_pin
      logic unused_fall;

      ODDRX1F drive (.SCLK(clk_sdram), .RST(1'b0), .D0(dq_out_late[i]), .D1(dq_out_late[i]), .Q(pad_out[i]));
      IDDRX1F capture (.D(pad_in[i]), .SCLK(clk_sdram), .RST(1'b0), .Q0(captured[i]), .Q1(unused_fall));
      BB pad (.I(pad_out[i]), .T(release_lane[i / 8]), .O(pad_in[i]), .B(sdram_dq[i]));
    end

    always_ff @(posedge clk_sdram)
      dq_in <= captured;
  end else begin : fabric
    logic [63:0] captured;

    assign sdram_clk = clk_sdram_fwd;
    assign command_pins = command_late;
    assign sdram_dqm = dqm_late;
    assign sdram_dq = dq_oe_late ? dq_out_late : 64'bz;

    always_ff @(posedge clk_sdram) begin
      captured <= sdram_dq;
      dq_in <= captured;
    end
  end

endmodule
