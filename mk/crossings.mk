# crossing check on a small routed design with block RAM: clean, with a
# planted crossing into a block RAM write port, and against planted plans
# that give the FIFO crossing an impossible bound or none
CROSSINGS_RAM := $(BUILD)/pnr/crossings_ram
CROSSING_RAM_RTL := tests/cases/crossings/crossing_ram.sv rtl/common/cdc_fifo.sv rtl/common/cdc_fifo_reset.sv

.PHONY: crossings-test
TEST_TARGETS += crossings-test

$(CROSSINGS_RAM)/clean/report.json: RAM_DEFINES :=
$(CROSSINGS_RAM)/planted/report.json: RAM_DEFINES := -DINTO_RAM
$(CROSSINGS_RAM)/clean/report.json $(CROSSINGS_RAM)/planted/report.json: \
    $(CROSSINGS_RAM)/%/report.json: $(CROSSING_RAM_RTL) tests/cases/crossings/clocks.py
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang $(RAM_DEFINES) $(CROSSING_RAM_RTL) --top crossing_ram; \
	  synth_ecp5 -nowidelut -top crossing_ram -json $(@D)/synth.json"
	grep -q '"type": "DP16KD"' $(@D)/synth.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(@D)/synth.json \
	  --pre-pack tests/cases/crossings/clocks.py --out-of-context --placer static --seed 1 \
	  --report $@ --detailed-timing-report --write $(@D)/routed.json --log $(@D)/pnr.log

crossings-test: $(CROSSINGS_RAM)/clean/report.json $(CROSSINGS_RAM)/planted/report.json
	$(PYTHON) scripts/check_crossings.py --report $(CROSSINGS_RAM)/clean/report.json \
	  --routed $(CROSSINGS_RAM)/clean/routed.json
	$(PYTHON) scripts/check_crossings.py --expect-reason "crosses into the block RAM write pins" \
	  --structure-only --routed $(CROSSINGS_RAM)/planted/routed.json
	$(PYTHON) scripts/check_crossings.py --expect-reason "crosses into the block RAM" \
	  --report $(CROSSINGS_RAM)/planted/report.json --routed $(CROSSINGS_RAM)/planted/routed.json
	$(PYTHON) scripts/check_crossings.py --expect-reason "over the bound of 0.05 ns" \
	  --plan tests/cases/crossings/tight_bound.rst \
	  --report $(CROSSINGS_RAM)/clean/report.json --routed $(CROSSINGS_RAM)/clean/routed.json
	$(PYTHON) scripts/check_crossings.py --expect-reason "the plan gives no bound" \
	  --plan tests/cases/crossings/unbounded.rst \
	  --report $(CROSSINGS_RAM)/clean/report.json --routed $(CROSSINGS_RAM)/clean/routed.json
