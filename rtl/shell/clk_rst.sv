module clk_rst #(
  // 25 MHz to 125 MHz, VCO 625 MHz, CLKOS 90 degrees late
  parameter int TX_CLKI_DIV = 1,
  parameter int TX_CLKFB_DIV = 5,
  parameter int TX_CLKOP_DIV = 5,
  parameter int TX_CLKOP_CPHASE = 2,
  parameter int TX_CLKOS_CPHASE = 3,
  parameter int TX_CLKOS_FPHASE = 2,
  // 25 MHz to 90 MHz, VCO 630 MHz
  parameter int CORE_CLKI_DIV = 5,
  parameter int CORE_CLKFB_DIV = 18,
  parameter int CORE_CLKOP_DIV = 7,
  parameter int CORE_CLKOP_CPHASE = 3,
  // 25 MHz to 133.33 MHz, VCO 666.67 MHz, CLKOS 144 degrees late for the sdram_clk pin
  parameter int SDRAM_CLKI_DIV = 3,
  parameter int SDRAM_CLKFB_DIV = 16,
  parameter int SDRAM_CLKOP_DIV = 5,
  parameter int SDRAM_CLKOP_CPHASE = 2,
  parameter int SDRAM_CLKOS_CPHASE = 4,
  parameter int SDRAM_CLKOS_FPHASE = 0,
  // clock monitors
  parameter int CORE_KHZ = 90000,
  parameter int RX_KHZ = 125000,
  parameter int LINK_KHZ = 150000,
  parameter int SOFT_RESET_CYCLES = 16,
  // copies of rst_core, all switching on its edges
  parameter int CORE_COPIES = 1
) (
  input  logic       clk_ref,
  input  logic       reset_n,
  input  logic [3:0] clk_rx,
  input  logic       clk_link_l,
  input  logic       clk_link_r,

  output logic       clk_tx,
  output logic       clk_tx90,
  output logic       clk_core,
  output logic       clk_sdram,
  output logic       clk_sdram_fwd,

  input  logic       soft_reset_core,
  input  logic       soft_reset_tx,
  input  logic       soft_reset_sdram,
  input  logic [3:0] soft_reset_rx,
  input  logic       soft_reset_link_l,
  input  logic       soft_reset_link_r,

  output logic       rst_core,
  output logic [CORE_COPIES-1:0] rst_core_copy,
  output logic       rst_tx,
  output logic       rst_sdram,
  output logic       rst_sdram_copy,
  output logic [3:0] rst_rx,
  output logic       rst_link_l,
  output logic       rst_link_r,

  output logic       tx_pll_locked,
  output logic       sdram_pll_locked,
  output logic [3:0] rx_clock_lost,
  output logic       link_l_clock_lost,
  output logic       link_r_clock_lost
);

  logic tx_lock;
  logic core_lock;
  logic sdram_lock;
  logic sdram_fwd_pll;

  // PLLs
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(TX_CLKI_DIV),
    .CLKFB_DIV(TX_CLKFB_DIV),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(TX_CLKOP_DIV),
    .CLKOP_CPHASE(TX_CLKOP_CPHASE),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(TX_CLKOP_DIV),
    .CLKOS_CPHASE(TX_CLKOS_CPHASE),
    .CLKOS_FPHASE(TX_CLKOS_FPHASE)
  ) tx_pll (
    .CLKI(clk_ref), .CLKFB(clk_tx), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_tx), .CLKOS(clk_tx90), .CLKOS2(), .CLKOS3(),
    .LOCK(tx_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  (* BEL = "X124/Y94/EHXPLL_LR" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(CORE_CLKI_DIV),
    .CLKFB_DIV(CORE_CLKFB_DIV),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(CORE_CLKOP_DIV),
    .CLKOP_CPHASE(CORE_CLKOP_CPHASE),
    .CLKOP_FPHASE(0)
  ) core_pll (
    .CLKI(clk_ref), .CLKFB(clk_core), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(core_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(SDRAM_CLKI_DIV),
    .CLKFB_DIV(SDRAM_CLKFB_DIV),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(SDRAM_CLKOP_DIV),
    .CLKOP_CPHASE(SDRAM_CLKOP_CPHASE),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(SDRAM_CLKOP_DIV),
    .CLKOS_CPHASE(SDRAM_CLKOS_CPHASE),
    .CLKOS_FPHASE(SDRAM_CLKOS_FPHASE)
  ) sdram_pll (
    .CLKI(clk_ref), .CLKFB(clk_sdram), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_sdram), .CLKOS(sdram_fwd_pll), .CLKOS2(), .CLKOS3(),
    .LOCK(sdram_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  DCCA sdram_fwd_buffer (
    .CLKI(sdram_fwd_pll),
    .CE(1'b1),
    .CLKO(clk_sdram_fwd)
  );

  // core domain housekeeping, reset only by the board and the core PLL
  logic board_reset;
  logic core_locked;
  logic core_base_reset = 1'b1;

  // The pin has its own synchronizer and the core PLL's lock its own two-flop
  // synchronizer, and a flop joins the two, so that no asynchronous reset
  // input in the device is driven by a gate of two changing signals.
  reset_sync board_sync (
    .clk(clk_core), .rst_in(!reset_n), .rst_out(board_reset), .rst_copy()
  );

  sync_bit core_lock_sync (.clk(clk_core), .rst(board_reset), .d(core_lock), .q(core_locked));

  always_ff @(posedge clk_core or posedge board_reset)
    if (board_reset)
      core_base_reset <= 1'b1;
    else
      core_base_reset <= !core_locked;

  sync_bit tx_lock_sync (.clk(clk_core), .rst(core_base_reset), .d(tx_lock), .q(tx_pll_locked));
  sync_bit sdram_lock_sync (.clk(clk_core), .rst(core_base_reset), .d(sdram_lock), .q(sdram_pll_locked));

  // software resets, stretched so that a slow or stopped domain still sees them
  localparam int DOMAINS = 9;
  localparam int STRETCH_BITS = $clog2(SOFT_RESET_CYCLES + 1);

  logic [DOMAINS-1:0] soft_request;
  logic [DOMAINS-1:0] request_cause;
  logic [DOMAINS-1:0] domain_request;
  logic [STRETCH_BITS-1:0] stretch [DOMAINS];

  // a core reset takes every other domain with it
  assign soft_request = {soft_reset_link_r, soft_reset_link_l, soft_reset_rx,
                         soft_reset_sdram, soft_reset_tx, 1'b0} | {DOMAINS{soft_reset_core}};

  // Every domain's reset synchronizer takes its asynchronous input from one
  // request flop, because a glitch of a gate there would reset the domain.
  // The flop is set from the next values of its causes, so a software reset
  // or a lost clock reaches the synchronizer in the cycle in which the
  // stretcher or the monitor sees it. A PLL that loses lock resets its
  // domain three core cycles after LOCK falls, through its synchronizer.
  for (genvar i = 0; i < DOMAINS; i++) begin : stretcher
    always_ff @(posedge clk_core or posedge core_base_reset)
      if (core_base_reset) begin
        stretch[i] <= '0;
        domain_request[i] <= 1'b1;
      end else begin
        if (soft_request[i])
          stretch[i] <= STRETCH_BITS'(SOFT_RESET_CYCLES);
        else if (stretch[i] != '0)
          stretch[i] <= stretch[i] - 1'b1;
        domain_request[i] <= soft_request[i] || stretch[i] > STRETCH_BITS'(1) || request_cause[i];
      end
  end

  // The link pad clocks reach their ECLKSYNCB on edge clock wires, and the
  // monitor and reset flops take them through their own buffers. The global
  // router gives lines to automatic buffers before instantiated ones, so the
  // clocks that feed block RAM, which can use only 8 of the 16, come first.
  logic link_l_global;
  logic link_r_global;

  DCCA link_l_buffer (.CLKI(clk_link_l), .CE(1'b1), .CLKO(link_l_global));
  DCCA link_r_buffer (.CLKI(clk_link_r), .CE(1'b1), .CLKO(link_r_global));

  // clock monitors
  logic [3:0] rx_lost, rx_lost_next;
  logic link_l_lost, link_l_lost_next;
  logic link_r_lost, link_r_lost_next;

  for (genvar i = 0; i < 4; i++) begin : rx_monitor
    clock_monitor #(.CLOCK_KHZ(RX_KHZ), .CORE_KHZ(CORE_KHZ)) monitor (
      .clk_monitored(clk_rx[i]), .clk(clk_core), .rst(core_base_reset),
      .lost(rx_lost[i]), .lost_next(rx_lost_next[i])
    );
  end

  clock_monitor #(.CLOCK_KHZ(LINK_KHZ), .CORE_KHZ(CORE_KHZ)) link_l_monitor (
    .clk_monitored(link_l_global), .clk(clk_core), .rst(core_base_reset),
    .lost(link_l_lost), .lost_next(link_l_lost_next)
  );

  clock_monitor #(.CLOCK_KHZ(LINK_KHZ), .CORE_KHZ(CORE_KHZ)) link_r_monitor (
    .clk_monitored(link_r_global), .clk(clk_core), .rst(core_base_reset),
    .lost(link_r_lost), .lost_next(link_r_lost_next)
  );

  assign request_cause = {link_r_lost_next, link_l_lost_next, rx_lost_next,
                          !sdram_pll_locked, !tx_pll_locked, 1'b0};

  assign rx_clock_lost = rx_lost;
  assign link_l_clock_lost = link_l_lost;
  assign link_r_clock_lost = link_r_lost;

  // domain resets, asserted at once and released on the domain's own clock
  reset_sync #(.COPIES(CORE_COPIES)) core_sync (
    .clk(clk_core), .rst_in(domain_request[0]), .rst_out(rst_core), .rst_copy(rst_core_copy)
  );

  reset_sync tx_sync (
    .clk(clk_tx), .rst_in(domain_request[1]), .rst_out(rst_tx), .rst_copy()
  );

  reset_sync #(.COPIES(1)) sdram_sync (
    .clk(clk_sdram), .rst_in(domain_request[2]), .rst_out(rst_sdram), .rst_copy(rst_sdram_copy)
  );

  for (genvar i = 0; i < 4; i++) begin : rx_reset
    reset_sync rx_sync (
      .clk(clk_rx[i]), .rst_in(domain_request[3 + i]), .rst_out(rst_rx[i]), .rst_copy()
    );
  end

  reset_sync link_l_sync (
    .clk(link_l_global), .rst_in(domain_request[7]), .rst_out(rst_link_l), .rst_copy()
  );

  reset_sync link_r_sync (
    .clk(link_r_global), .rst_in(domain_request[8]), .rst_out(rst_link_r), .rst_copy()
  );

endmodule
