MAC_BUILD := $(BUILD)/shell_mac

MAC_RTL := \
	rtl/shell/rgmii_pkg.sv \
	rtl/common/sync_bit.sv \
	rtl/common/reset_sync.sv \
	rtl/common/toggle_sync.sv \
	rtl/common/cdc_fifo.sv \
	rtl/common/cdc_fifo_reset.sv \
	rtl/shell/rgmii_rx.sv \
	rtl/shell/rgmii_tx.sv \
	rtl/shell/rgmii_mac.sv
MAC_CLOCK_RTL := rtl/shell/clock_monitor.sv rtl/shell/clk_rst.sv
MAC_MODELS := sim/ecp5/EHXPLLL.v sim/ecp5/DCCA.v sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v sim/ecp5/DELAYG.v
ECP5_MODELS := $(sort $(wildcard sim/ecp5/*.v))

MAC_LINT := verilator --lint-only -Wall -Wno-PROCASSINIT -Wno-PINCONNECTEMPTY \
	-Wno-TIMESCALEMOD -Wno-ZERODLY tests/unit/mac/lint.vlt
MAC_IVERILOG := iverilog -g2012

# run_sim: build dir, log name, command. A run passes only with exit status
# 0, its PASS line and no ERROR or %Error line in the log.
define run_sim
	timeout 1500 $(3) > $(1)/$(2).log 2>&1; status=$$?; \
	tail -n 4 $(1)/$(2).log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS' $(1)/$(2).log || grep -q -e '^ERROR' -e '%Error' $(1)/$(2).log; then \
	  echo "$(2): FAILED, see $(1)/$(2).log"; exit 1; fi
endef

TEST_TARGETS += mac-test
FULL_TARGETS += mac-ooc

.PHONY: mac-test mac-lint mac-models mac-cdc mac-mdio mac-loopback mac-loopback-seeds mac-ooc

mac-test: mac-lint mac-models mac-cdc mac-mdio mac-loopback mac-loopback-seeds
	@echo "mac-test: all stages passed"

mac-lint:
	$(MAC_LINT) $(MAC_RTL) $(MAC_MODELS) --top-module rgmii_mac
	$(MAC_LINT) $(MAC_RTL) $(MAC_MODELS) -GTXC_CLOCK90=1 -GIO_CELLS=0 --top-module rgmii_mac
	$(MAC_LINT) rtl/common/sync_bit.sv rtl/common/reset_sync.sv $(MAC_CLOCK_RTL) sim/ecp5/EHXPLLL.v sim/ecp5/DCCA.v \
	  --top-module clk_rst
	$(MAC_LINT) rtl/common/sync_bit.sv rtl/shell/mdio_master.sv --top-module mdio_master
	$(MAC_LINT) rtl/common/cdc_fifo.sv rtl/common/cdc_fifo_reset.sv -GCOMMIT=1 --top-module cdc_fifo

mac-models:
	@mkdir -p $(MAC_BUILD)
	$(MAC_IVERILOG) -s tb_ecp5_models -o $(MAC_BUILD)/models.vvp tests/unit/mac/tb_ecp5_models.sv $(ECP5_MODELS)
	@$(call run_sim,$(MAC_BUILD),models,vvp -n $(MAC_BUILD)/models.vvp)

# cdc_fifo under unrelated clocks, each row: write period, read period,
# commit mode, depth, seed
CDC_CASES := 8.0:11.1:0:16:1 13.7:7.1:0:16:2 8.0:8.0013:0:16:3 \
	8.0:11.1:1:16:4 11.1:8.0:1:512:5 7.3:13.1:1:512:6

mac-cdc:
	@mkdir -p $(MAC_BUILD)/cdc
	@for case in $(CDC_CASES); do \
	  set -- $$(echo $$case | tr ':' ' '); \
	  name=cdc_$$1_$$2_$$3_$$4; \
	  $(MAC_IVERILOG) -s tb_cdc_fifo -o $(MAC_BUILD)/cdc/$$name.vvp \
	    -Ptb_cdc_fifo.WR_PERIOD=$$1 -Ptb_cdc_fifo.RD_PERIOD=$$2 -Ptb_cdc_fifo.COMMIT=$$3 \
	    -Ptb_cdc_fifo.DEPTH=$$4 -Ptb_cdc_fifo.SEED=$$5 \
	    tests/unit/cdc/tb_cdc_fifo.sv rtl/common/cdc_fifo.sv rtl/common/cdc_fifo_reset.sv \
	    rtl/common/reset_sync.sv || exit 1; \
	  $(call run_sim,$(MAC_BUILD)/cdc,$$name,vvp -n $(MAC_BUILD)/cdc/$$name.vvp) ; \
	done

mac-mdio:
	@mkdir -p $(MAC_BUILD)
	$(MAC_IVERILOG) -s tb_mdio_master -o $(MAC_BUILD)/mdio.vvp tests/unit/mac/tb_mdio_master.sv \
	  rtl/shell/mdio_master.sv rtl/common/sync_bit.sv
	@$(call run_sim,$(MAC_BUILD),mdio,vvp -n $(MAC_BUILD)/mdio.vvp)

MAC_TB := tests/unit/mac/tb_rgmii_mac.sv tests/unit/mac/rgmii_phy_model.sv

mac-loopback:
	@mkdir -p $(MAC_BUILD)
	$(MAC_IVERILOG) -s tb_rgmii_mac -o $(MAC_BUILD)/loopback.vvp \
	  $(MAC_TB) $(MAC_MODELS) $(MAC_RTL) $(MAC_CLOCK_RTL)
	@$(call run_sim,$(MAC_BUILD),loopback,vvp -n $(MAC_BUILD)/loopback.vvp)
	$(MAC_IVERILOG) -s tb_rgmii_mac -o $(MAC_BUILD)/loopback90.vvp \
	  -Ptb_rgmii_mac.TXC_CLOCK90=1 -Ptb_rgmii_mac.FULL=0 -Ptb_rgmii_mac.SEED=2 \
	  $(MAC_TB) $(MAC_MODELS) $(MAC_RTL) $(MAC_CLOCK_RTL)
	@$(call run_sim,$(MAC_BUILD),loopback90,vvp -n $(MAC_BUILD)/loopback90.vvp)

# the same testbench two-state in Verilator, on more seeds
MAC_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2
MAC_SEEDS := 2 3 4

mac-loopback-seeds:
	@mkdir -p $(MAC_BUILD)
	$(MAC_VERILATOR) --top-module tb_rgmii_mac -Mdir $(MAC_BUILD)/verilator \
	  $(MAC_TB) $(MAC_MODELS) $(MAC_RTL) $(MAC_CLOCK_RTL) > $(MAC_BUILD)/verilator_build.log 2>&1 \
	  || { tail -n 20 $(MAC_BUILD)/verilator_build.log; exit 1; }
	@for seed in $(MAC_SEEDS); do \
	  $(call run_sim,$(MAC_BUILD),loopback_seed$$seed,$(MAC_BUILD)/verilator/Vtb_rgmii_mac +seed=$$seed) ; \
	done

# Out-of-context timing of one MAC with fabric stand-ins for the I/O cells.
# Clocks are constrained a third above their use: rx and tx 125 MHz, core
# 90 MHz.
MAC_OOC := $(MAC_BUILD)/ooc
MAC_OOC_SEED ?= 1

mac-ooc:
	@mkdir -p $(MAC_OOC)
	yosys -q -l $(MAC_OOC)/synth.log -p "read_slang $(abspath $(MAC_RTL)) --top rgmii_mac -G IO_CELLS=0; \
	  synth_ecp5 -nowidelut -top rgmii_mac -json $(abspath $(MAC_OOC))/rgmii_mac.json; \
	  tee -o $(abspath $(MAC_OOC))/stat.txt stat"
	printf '%s\n' \
	  'ctx.addClock("rgmii_rxc", 167)' \
	  'ctx.addClock("clk_tx", 167)' \
	  'ctx.addClock("clk_core", 120)' > $(MAC_OOC)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --seed $(MAC_OOC_SEED) --json $(MAC_OOC)/rgmii_mac.json --pre-pack $(MAC_OOC)/clocks.py \
	  --report $(MAC_OOC)/report.json --log $(MAC_OOC)/pnr.log
	grep -E "Max frequency|Total LUT4s|Total DFFs|DP16KD" $(MAC_OOC)/pnr.log
