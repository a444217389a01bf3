FLOW := $(BUILD)/flow
RTL_FILES := $(sort $(wildcard rtl/common/*.sv rtl/shell/*.sv rtl/core/*.sv rtl/top/*.sv))
TOP := plasencia_top
LPF := constraints/plasencia.lpf
DEVICE := --85k --package CABGA554 --speed 8
PRIMITIVES := EHXPLLL IDDRX1F ODDRX1F IDDRX2F ODDRX2F ECLKSYNCB CLKDIVF DELAYF DELAYG DCCA BB
CONNECTIONS_A := 32
CONNECTIONS_B := 128
SEEDS := 1 2 3 4
CACHED := $(PYTHON) scripts/cached.py

.PHONY: flow-check flow-synth-A flow-synth-B flow-pack-A flow-pack-B flow-pnr-A flow-pnr-B
TEST_TARGETS += flow-check flow-pack-A flow-pack-B
FULL_TARGETS += flow-pnr-A flow-pnr-B

flow-check:
	$(PYTHON) scripts/check_flow.py mk flow Makefile
	$(PYTHON) scripts/check_flow.py --expect-fail tests/cases/flow/allow_fail.mk

$(FLOW)/stubs.sv: flow/ecp5_stubs.py
	mkdir -p $(FLOW)
	$(PYTHON) flow/ecp5_stubs.py > $@

flow-synth-A flow-synth-B: flow-synth-%: $(FLOW)/stubs.sv
	mkdir -p $(FLOW)/$*
	$(CACHED) --stamp $(FLOW)/$*/synth.stamp --inputs $(RTL_FILES) $(FLOW)/stubs.sv \
	  --outputs $(FLOW)/$*/synth.json -- \
	  yosys -q -l $(FLOW)/$*/synth.log -p "read_slang $(FLOW)/stubs.sv $(RTL_FILES) --top $(TOP) \
	    -G CONNECTIONS_PER_PORT=$(CONNECTIONS_$*) $(addprefix --blackboxed-module ,$(PRIMITIVES)); \
	    synth_ecp5 -nowidelut -top $(TOP) -json $(FLOW)/$*/synth.json; tee -o $(FLOW)/$*/stat.txt stat"
	$(PYTHON) scripts/utilization.py --variant $* --stat $(FLOW)/$*/stat.txt

flow-pack-A flow-pack-B: flow-pack-%: flow-synth-%
	$(CACHED) --stamp $(FLOW)/$*/pack.stamp --inputs $(FLOW)/$*/synth.json $(LPF) \
	  --outputs $(FLOW)/$*/pack.log -- \
	  nextpnr-ecp5 $(DEVICE) --json $(FLOW)/$*/synth.json --lpf $(LPF) --pack-only \
	    --log $(FLOW)/$*/pack.log

# A placement that does not converge runs on without end, so every nextpnr
# run is stopped after this time and then counts as failed.
PNR_LIMIT ?= 3h

# FLOORPLAN=1 places with the regions of flow/floorplan.py and binds the shell
# to the sites of variant A seed 1; at the present fill neither placer
# finishes with regions, so the release runs place without them.
FLOORPLAN_SCRIPT := flow/floorplan.py
SHELL_LOCK := $(FLOW)/shell.lock
ifeq ($(FLOORPLAN),1)
PNR_DEPS := $(SHELL_LOCK) $(FLOORPLAN_SCRIPT)
PNR_ENV = env FLOORPLAN_LOCK_IN=$(SHELL_LOCK) FLOORPLAN_REPORT=$(@D)/fill.txt
PNR_PLACE := --pre-place $(FLOORPLAN_SCRIPT)
else
PNR_DEPS :=
PNR_ENV :=
PNR_PLACE :=
endif

$(FLOW)/A/shell/placed.json: flow-synth-A $(FLOORPLAN_SCRIPT)
	mkdir -p $(FLOW)/A/shell
	$(CACHED) --stamp $(FLOW)/A/shell/place.stamp --inputs $(FLOW)/A/synth.json $(LPF) $(FLOORPLAN_SCRIPT) \
	  --outputs $@ -- \
	  env FLOORPLAN_REPORT=$(FLOW)/A/shell/fill.txt timeout $(PNR_LIMIT) \
	  nextpnr-ecp5 $(DEVICE) --json $(FLOW)/A/synth.json --lpf $(LPF) --placer static --seed 1 \
	    --pre-place $(FLOORPLAN_SCRIPT) --no-route --write $@ --log $(FLOW)/A/shell/place.log

$(SHELL_LOCK): $(FLOW)/A/shell/placed.json scripts/shell_lock.py
	$(PYTHON) scripts/shell_lock.py write $< $@

define pnr_seed
$$(FLOW)/$(1)/seed$(2)/report.json: flow-synth-$(1) $$(PNR_DEPS)
	mkdir -p $$(FLOW)/$(1)/seed$(2)
	$$(CACHED) --stamp $$(FLOW)/$(1)/seed$(2)/pnr.stamp \
	  --inputs $$(FLOW)/$(1)/synth.json $$(LPF) $$(PNR_DEPS) --outputs $$@ -- \
	  $$(PNR_ENV) timeout $$(PNR_LIMIT) nextpnr-ecp5 $$(DEVICE) --json $$(FLOW)/$(1)/synth.json --lpf $$(LPF) \
	    --placer static $$(PNR_PLACE) --seed $(2) --report $$@ --detailed-timing-report \
	    --write $$(FLOW)/$(1)/seed$(2)/routed.json --log $$(FLOW)/$(1)/seed$(2)/pnr.log; \
	  echo $$$$? > $$(FLOW)/$(1)/seed$(2)/rc
endef
$(foreach variant,A B,$(foreach seed,$(SEEDS),$(eval $(call pnr_seed,$(variant),$(seed)))))

# every seed is summarized and checked, and the target fails if any of them failed
flow-pnr-A flow-pnr-B: flow-pnr-%: $(foreach seed,$(SEEDS),$(FLOW)/%/seed$(seed)/report.json)
	status=0; \
	$(PYTHON) scripts/pnr_summary.py --variant $* $(foreach seed,$(SEEDS),$(FLOW)/$*/seed$(seed)) || status=1; \
	for seed in $(SEEDS); do \
	  $(PYTHON) scripts/check_crossings.py --report $(FLOW)/$*/seed$$seed/report.json \
	    --routed $(FLOW)/$*/seed$$seed/routed.json || status=1; \
	done; \
	exit $$status

.PHONY: flow-shell-check flow-crossings-test flow-lock-test
FULL_TARGETS += flow-shell-check
TEST_TARGETS += flow-crossings-test flow-lock-test

flow-shell-check: $(FLOW)/A/seed1/report.json $(FLOW)/B/seed1/report.json
	$(PYTHON) scripts/shell_lock.py compare $(FLOW)/A/seed1/routed.json $(FLOW)/B/seed1/routed.json

# crossing check on a small routed design, once clean and once with a planted crossing
CROSSINGS := $(BUILD)/pnr/crossings
CROSSING_RTL := tests/cases/crossings/crossing_pair.sv rtl/common/cdc_fifo.sv rtl/common/cdc_fifo_reset.sv \
  rtl/common/sync_bit.sv

$(CROSSINGS)/clean/report.json: DEFINES :=
$(CROSSINGS)/planted/report.json: DEFINES := -DUNSYNCHRONIZED
$(CROSSINGS)/logic/report.json: DEFINES := -DTHROUGH_LOGIC
$(CROSSINGS)/clean/report.json $(CROSSINGS)/planted/report.json $(CROSSINGS)/logic/report.json: \
    $(CROSSINGS)/%/report.json: \
    $(CROSSING_RTL) tests/cases/crossings/clocks.py
	mkdir -p $(CROSSINGS)/$*
	yosys -q -l $(CROSSINGS)/$*/synth.log -p "read_slang $(DEFINES) $(CROSSING_RTL) --top crossing_pair; \
	  synth_ecp5 -nowidelut -top crossing_pair -json $(CROSSINGS)/$*/synth.json"
	nextpnr-ecp5 $(DEVICE) --json $(CROSSINGS)/$*/synth.json --pre-pack tests/cases/crossings/clocks.py \
	  --out-of-context --placer static --seed 1 --report $@ --detailed-timing-report \
	  --write $(CROSSINGS)/$*/routed.json --log $(CROSSINGS)/$*/pnr.log

flow-crossings-test: $(CROSSINGS)/clean/report.json $(CROSSINGS)/planted/report.json \
    $(CROSSINGS)/logic/report.json
	$(PYTHON) scripts/check_crossings.py --report $(CROSSINGS)/clean/report.json \
	  --routed $(CROSSINGS)/clean/routed.json
	$(PYTHON) scripts/check_crossings.py --expect-fail --report $(CROSSINGS)/planted/report.json \
	  --routed $(CROSSINGS)/planted/routed.json
	$(PYTHON) scripts/check_crossings.py --expect-fail --report $(CROSSINGS)/logic/report.json \
	  --routed $(CROSSINGS)/logic/routed.json
	$(PYTHON) scripts/check_crossings.py --expect-fail --report tests/cases/crossings/no_detail.report.json \
	  --routed tests/cases/crossings/empty.routed.json
	$(PYTHON) scripts/check_crossings.py --expect-fail --report tests/cases/crossings/no_timing.report.json \
	  --routed tests/cases/crossings/empty.routed.json

flow-lock-test:
	$(PYTHON) scripts/shell_lock.py compare tests/cases/flow/shell_placed_a.json tests/cases/flow/shell_same_b.json
	$(PYTHON) scripts/shell_lock.py compare --expect-fail tests/cases/flow/shell_placed_a.json \
	  tests/cases/flow/shell_moved_b.json
	$(PYTHON) scripts/shell_lock.py regions tests/cases/flow/shell_placed_a.json
	$(PYTHON) scripts/shell_lock.py regions --expect-fail tests/cases/flow/core_in_corridor.json
