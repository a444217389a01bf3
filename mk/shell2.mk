SHELL2_BUILD := $(BUILD)/shell2

SDRAM_RTL := \
	rtl/common/nvmetcp_pkg.sv \
	rtl/common/sync_bit.sv \
	rtl/common/reset_sync.sv \
	rtl/common/toggle_sync.sv \
	rtl/common/cdc_fifo.sv \
	rtl/common/cdc_fifo_reset.sv \
	rtl/shell/sdram_ctrl_engine.sv \
	rtl/shell/sdram_ctrl_io.sv \
	rtl/shell/sdram_ctrl.sv
SDRAM_TB := tests/unit/sdram/tb_sdram_ctrl.sv tests/unit/sdram/sdram_model.sv
SDRAM_MODELS := sim/ecp5/ODDRX1F.v sim/ecp5/IDDRX1F.v sim/ecp5/BB.v

REGBUS_RTL := \
	rtl/common/nvmetcp_pkg.sv \
	rtl/shell/reg_bus_pkg.sv \
	rtl/common/sync_bit.sv \
	rtl/common/reset_sync.sv \
	rtl/shell/qspi_slave.sv \
	rtl/shell/reg_bus_stats.sv \
	rtl/shell/reg_bus.sv
REGBUS_TB := tests/unit/regbus/tb_reg_bus.sv

SHELL2_LINT := verilator --lint-only -Wall -Wno-PROCASSINIT -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD \
	-Wno-UNUSEDPARAM tests/unit/sdram/lint.vlt
SHELL2_IVERILOG := iverilog -g2012

# shell2_sim: build dir, name, top, sources, parameters, expect (pass or fail).
# A pass needs exit status 0, the PASS line and no ERROR line. An expected
# failure needs a nonzero exit status and an ERROR line.
define shell2_sim
	$(SHELL2_IVERILOG) -o $(1)/$(2).vvp -s $(3) $(foreach p,$(5),-P$(3).$(p)) $(4) \
	  2>&1 | grep -v 'sorry: constant selects' || true
	@test -f $(1)/$(2).vvp
	@vvp -n $(1)/$(2).vvp > $(1)/$(2).log 2>&1; status=$$?; \
	grep -E '^(INFO|PASS|FAIL)' $(1)/$(2).log | grep -v 'refresh gap' | tail -n 6; \
	if [ "$(6)" = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS' $(1)/$(2).log || grep -q '^ERROR' $(1)/$(2).log; then \
	    echo "$(2): FAILED, see $(1)/$(2).log"; exit 1; fi; \
	else \
	  if [ $$status -eq 0 ] || ! grep -q '^ERROR' $(1)/$(2).log; then \
	    echo "$(2): a planted fault was not caught, see $(1)/$(2).log"; exit 1; fi; \
	  echo "$(2): failed as expected"; \
	fi
	@rm -f $(1)/$(2).vvp
endef

TEST_TARGETS += sdram-test regbus-test
FULL_TARGETS += shell2-ooc

.PHONY: sdram-test regbus-test sdram-lint sdram-outputs regbus-lint shell2-ooc

sdram-lint:
	$(SHELL2_LINT) $(SDRAM_RTL) $(SDRAM_MODELS) --top-module sdram_ctrl
	$(SHELL2_LINT) $(SDRAM_RTL) -GIO_CELLS=0 --top-module sdram_ctrl

# Four runs: fabric pin registers with a reset and a saturated phase, the
# ECP5 I/O cell models at the shortest read round trip, variant B at the
# longest, and a model that demands a longer tRCD than the controller gives.
sdram-test: sdram-lint sdram-outputs
	@mkdir -p $(SHELL2_BUILD)
	$(call shell2_sim,$(SHELL2_BUILD),sdram_fabric,tb_sdram_ctrl,$(SDRAM_RTL) $(SDRAM_TB) $(SDRAM_MODELS),\
	  IO_CELLS=0 SEGMENTS=30 SEED=1,pass)
	$(call shell2_sim,$(SHELL2_BUILD),sdram_cells,tb_sdram_ctrl,$(SDRAM_RTL) $(SDRAM_TB) $(SDRAM_MODELS),\
	  IO_CELLS=1 SEGMENTS=8 SATURATE=0 RETURN_DELAY=2.9 SEED=2,pass)
	$(call shell2_sim,$(SHELL2_BUILD),sdram_variant_b,tb_sdram_ctrl,$(SDRAM_RTL) $(SDRAM_TB) $(SDRAM_MODELS),\
	  IO_CELLS=0 CONNECTIONS_PER_PORT=128 SEGMENTS=15 SATURATE=0 RETURN_DELAY=5.6 SEED=3,pass)
	$(call shell2_sim,$(SHELL2_BUILD),sdram_slow_part,tb_sdram_ctrl,$(SDRAM_RTL) $(SDRAM_TB) $(SDRAM_MODELS),\
	  IO_CELLS=0 SEGMENTS=2 RESET_TEST=0 SATURATE=0 MODEL_T_RCD=4 SEED=4,fail)
	@echo "sdram-test: all runs as expected"

# Every valid, ready and status output to the core must be the Q of a
# flip-flop. The second netlist plants a decoded sdram_ready and must fail.
SDRAM_OUTPUTS := $(SHELL2_BUILD)/outputs
SDRAM_REGISTERED := --port write_ready --port request_ready --port return_valid --port return_word \
	--port return_error --port return_id --port sdram_ready --port ring_lost

sdram-outputs:
	@mkdir -p $(SDRAM_OUTPUTS)
	yosys -q -p "read_slang $(SDRAM_RTL) tests/unit/sdram/sdram_ctrl_ooc.sv --top sdram_ctrl_ooc; tribuf -logic; \
	  synth_ecp5 -nowidelut -top sdram_ctrl_ooc -json $(SDRAM_OUTPUTS)/sdram_ctrl.json"
	$(PYTHON) tests/unit/sdram/check_outputs.py $(SDRAM_OUTPUTS)/sdram_ctrl.json --top sdram_ctrl_ooc $(SDRAM_REGISTERED)
	sed 's/assign sdram_ready = open_core;/assign sdram_ready = open_core \&\& ready_seen;/' \
	  rtl/shell/sdram_ctrl.sv > $(SDRAM_OUTPUTS)/sdram_ctrl_plant.sv
	grep -q 'sdram_ready = open_core && ready_seen' $(SDRAM_OUTPUTS)/sdram_ctrl_plant.sv
	yosys -q -p "read_slang $(filter-out rtl/shell/sdram_ctrl.sv,$(SDRAM_RTL)) $(SDRAM_OUTPUTS)/sdram_ctrl_plant.sv \
	  tests/unit/sdram/sdram_ctrl_ooc.sv --top sdram_ctrl_ooc; tribuf -logic; \
	  synth_ecp5 -nowidelut -top sdram_ctrl_ooc -json $(SDRAM_OUTPUTS)/sdram_ctrl_plant.json"
	! $(PYTHON) tests/unit/sdram/check_outputs.py $(SDRAM_OUTPUTS)/sdram_ctrl_plant.json --top sdram_ctrl_ooc \
	  $(SDRAM_REGISTERED)

regbus-lint:
	$(SHELL2_LINT) $(REGBUS_RTL) --top-module reg_bus

# The second run clocks SCK at 30 MHz, twice the specification's limit, and
# must fail.
regbus-test: regbus-lint
	@mkdir -p $(SHELL2_BUILD)
	$(call shell2_sim,$(SHELL2_BUILD),regbus,tb_reg_bus,$(REGBUS_RTL) $(REGBUS_TB),SEED=1,pass)
	$(call shell2_sim,$(SHELL2_BUILD),regbus_variant_b,tb_reg_bus,$(REGBUS_RTL) $(REGBUS_TB),\
	  CONNECTIONS_PER_PORT=128 SEED=2 SCK_HIGH=0.45,pass)
	$(call shell2_sim,$(SHELL2_BUILD),regbus_fast_sck,tb_reg_bus,$(REGBUS_RTL) $(REGBUS_TB),\
	  SCK_PERIOD=33.333 SEED=3,fail)
	@echo "regbus-test: all runs as expected"

# Out-of-context timing with fabric stand-ins for the SDRAM I/O cells. The
# SDRAM clock is asked for 177 MHz and the core clock for 120 MHz. A third
# run places sdram_ctrl on its own pins with the project LPF and PLLs, at the
# same targets. Every run records its exit status and figures, and the
# target fails at the end if any run failed or left no figures. Seeds run
# side by side with SHELL2_OOC_SEED and a SHELL2_OOC directory of their own
# given on the command line.
SHELL2_OOC := $(SHELL2_BUILD)/ooc
SHELL2_OOC_SEED ?= 1
SHELL2_PNR := --placer static --seed $(SHELL2_OOC_SEED)
SHELL2_PINS_RTL := $(SDRAM_RTL) rtl/shell/clock_monitor.sv rtl/shell/clk_rst.sv tests/unit/sdram/sdram_ctrl_pins.sv
SHELL2_PRIMITIVES := EHXPLLL IDDRX1F ODDRX1F DCCA BB

shell2-ooc:
	@mkdir -p $(SHELL2_OOC)
	@rm -f $(SHELL2_OOC)/*.rc $(SHELL2_OOC)/*_pnr.log
	printf '%s\n' 'ctx.addClock("clk_sdram", 177)' 'ctx.addClock("clk_core", 120)' > $(SHELL2_OOC)/sdram_clocks.py
	yosys -q -l $(SHELL2_OOC)/sdram_synth.log -p "read_slang $(abspath $(SDRAM_RTL) tests/unit/sdram/sdram_ctrl_ooc.sv) \
	  --top sdram_ctrl_ooc; tribuf -logic; synth_ecp5 -nowidelut -top sdram_ctrl_ooc \
	  -json $(abspath $(SHELL2_OOC))/sdram_ctrl.json; \
	  tee -o $(abspath $(SHELL2_OOC))/sdram_stat.txt stat" \
	&& nextpnr-ecp5 --85k --package CABGA554 --speed 8 $(SHELL2_PNR) --out-of-context --json $(SHELL2_OOC)/sdram_ctrl.json \
	  --pre-pack $(SHELL2_OOC)/sdram_clocks.py --report $(SHELL2_OOC)/sdram_report.json \
	  --log $(SHELL2_OOC)/sdram_pnr.log > /dev/null; echo $$? > $(SHELL2_OOC)/sdram.rc
	printf '%s\n' 'ctx.addClock("clk", 120)' > $(SHELL2_OOC)/regbus_clocks.py
	yosys -q -l $(SHELL2_OOC)/regbus_synth.log -p "read_slang $(abspath $(REGBUS_RTL)) --top reg_bus; \
	  synth_ecp5 -nowidelut -top reg_bus -json $(abspath $(SHELL2_OOC))/reg_bus.json; \
	  tee -o $(abspath $(SHELL2_OOC))/regbus_stat.txt stat" \
	&& nextpnr-ecp5 --85k --package CABGA554 --speed 8 $(SHELL2_PNR) --out-of-context --json $(SHELL2_OOC)/reg_bus.json \
	  --pre-pack $(SHELL2_OOC)/regbus_clocks.py --report $(SHELL2_OOC)/regbus_report.json \
	  --log $(SHELL2_OOC)/regbus_pnr.log > /dev/null; echo $$? > $(SHELL2_OOC)/regbus.rc
	$(PYTHON) flow/ecp5_stubs.py > $(SHELL2_OOC)/stubs.sv
	yosys -q -l $(SHELL2_OOC)/pins_synth.log -p "read_slang $(abspath $(SHELL2_OOC)/stubs.sv $(SHELL2_PINS_RTL)) \
	  --top sdram_ctrl_pins $(addprefix --blackboxed-module ,$(SHELL2_PRIMITIVES)); \
	  synth_ecp5 -nowidelut -top sdram_ctrl_pins -json $(abspath $(SHELL2_OOC))/sdram_pins.json; \
	  tee -o $(abspath $(SHELL2_OOC))/pins_stat.txt stat" \
	&& nextpnr-ecp5 --85k --package CABGA554 --speed 8 $(SHELL2_PNR) --json $(SHELL2_OOC)/sdram_pins.json --lpf constraints/plasencia.lpf \
	  --pre-pack $(SHELL2_OOC)/sdram_clocks.py --report $(SHELL2_OOC)/pins_report.json \
	  --log $(SHELL2_OOC)/pins_pnr.log > /dev/null; echo $$? > $(SHELL2_OOC)/pins.rc
	@status=0; for unit in sdram regbus pins; do \
	  log=$(SHELL2_OOC)/$${unit}_pnr.log; rc=$$(cat $(SHELL2_OOC)/$$unit.rc); \
	  echo "$$unit: exit status $$rc"; \
	  if [ -f $$log ] && grep -q "Max frequency" $$log; then \
	    grep -E "Total LUT4s|Total DFFs|DP16KD:|TRELLIS_RAMW:" $$log | tail -n 4; \
	    clocks=$$(grep -c "Max frequency" $$log); grep "Max frequency" $$log | tail -n $$((clocks / 2)); \
	  else echo "$$unit: no figures in $$log"; status=1; fi; \
	  [ "$$rc" = 0 ] || status=1; \
	done; exit $$status
