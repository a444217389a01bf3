FLOW := $(BUILD)/flow
RTL_FILES := $(sort $(wildcard rtl/common/*.sv rtl/shell/*.sv rtl/core/*.sv rtl/top/*.sv))
TOP := plasencia_top
LPF := constraints/plasencia.lpf
DEVICE := --85k --package CABGA554 --speed 8
PRIMITIVES := EHXPLLL IDDRX1F ODDRX1F IDDRX2F ODDRX2F ECLKSYNCB CLKDIVF DELAYF DELAYG DCCA BB
CONNECTIONS_A := 32
CONNECTIONS_B := 128
SEEDS := 1 2 3 4 5 6
CACHED := $(PYTHON) scripts/cached.py

.PHONY: flow-check flow-synth-A flow-synth-B flow-pack-A flow-pack-B flow-pnr-A flow-pnr-B
TEST_TARGETS += flow-check flow-pack-A flow-pack-B
FULL_TARGETS += flow-pnr-A flow-pnr-B

flow-check:
	$(PYTHON) scripts/check_flow.py mk flow Makefile
	$(PYTHON) scripts/check_flow.py --expect-fail tests/cases/flow/allow_fail.mk

# CI runs the stages of both variants side by side, so shared outputs are
# written under a lock or renamed into place
$(FLOW)/stubs.sv: flow/ecp5_stubs.py
	mkdir -p $(FLOW)
	$(PYTHON) flow/ecp5_stubs.py > $@.$$$$ && mv $@.$$$$ $@

# The shell is synthesized once, on its own sources, and each variant's top
# level and core with the shell as a black box. The merged netlist holds the
# same shell module in both variants, so its cell names are the same too.
SHELL_TOP := plasencia_shell
SHELL_RTL := $(sort $(wildcard rtl/common/*.sv rtl/shell/*.sv)) rtl/top/$(SHELL_TOP).sv

# read_slang gives the black box the genvars of the shell's generate loops as
# parameters, which hierarchy then rejects, so they are removed again
SHELL_GENVARS := side port

$(FLOW)/shell/synth.json: $(SHELL_RTL) $(FLOW)/stubs.sv
	mkdir -p $(FLOW)/shell
	flock $(FLOW)/shell/synth.lock $(CACHED) --stamp $(FLOW)/shell/synth.stamp --inputs $(SHELL_RTL) $(FLOW)/stubs.sv \
	  --outputs $@ $(FLOW)/shell/stat.txt -- \
	  yosys -q -l $(FLOW)/shell/synth.log -p "read_slang $(FLOW)/stubs.sv $(SHELL_RTL) --top $(SHELL_TOP) \
	    $(addprefix --blackboxed-module ,$(PRIMITIVES)); \
	    synth_ecp5 -nowidelut -top $(SHELL_TOP) -json $@; tee -o $(FLOW)/shell/stat.txt stat"

flow-synth-A flow-synth-B: flow-synth-%: $(FLOW)/stubs.sv $(FLOW)/shell/synth.json
	mkdir -p $(FLOW)/$*
	flock $(FLOW)/$*/synth.lock $(CACHED) --stamp $(FLOW)/$*/core.stamp --inputs $(RTL_FILES) $(FLOW)/stubs.sv \
	  --outputs $(FLOW)/$*/core.json $(FLOW)/$*/stat.txt -- \
	  yosys -q -l $(FLOW)/$*/synth.log -p "read_slang $(FLOW)/stubs.sv $(RTL_FILES) --top $(TOP) \
	    -G CONNECTIONS_PER_PORT=$(CONNECTIONS_$*) $(addprefix --blackboxed-module ,$(PRIMITIVES) $(SHELL_TOP)); \
	    setparam $(addprefix -unset ,$(SHELL_GENVARS)) t:$(SHELL_TOP); \
	    synth_ecp5 -nowidelut -top $(TOP) -json $(FLOW)/$*/core.json; tee -o $(FLOW)/$*/stat.txt stat"
	flock $(FLOW)/$*/synth.lock $(CACHED) --stamp $(FLOW)/$*/merge.stamp --inputs $(FLOW)/$*/core.json $(FLOW)/shell/synth.json flow/merge_shell.py \
	  --outputs $(FLOW)/$*/synth.json -- \
	  $(PYTHON) flow/merge_shell.py --variant $(FLOW)/$*/core.json --shell $(FLOW)/shell/synth.json \
	    --output $(FLOW)/$*/synth.json
	$(PYTHON) scripts/utilization.py --variant $* --stat $(FLOW)/shell/stat.txt --stat $(FLOW)/$*/stat.txt

flow-pack-A flow-pack-B: flow-pack-%: flow-synth-%
	$(CACHED) --stamp $(FLOW)/$*/pack.stamp --inputs $(FLOW)/$*/synth.json $(LPF) \
	  --outputs $(FLOW)/$*/pack.log -- \
	  nextpnr-ecp5 $(DEVICE) --json $(FLOW)/$*/synth.json --lpf $(LPF) --pack-only \
	    --log $(FLOW)/$*/pack.log

# A placement that does not converge runs on without end, so every nextpnr
# run is stopped after this time and then counts as failed.
PNR_LIMIT ?= 3h

# the seed whose bitstream is released, met with one other for the release check
COMMITTED_SEED_A ?= 2
COMMITTED_SEED_B ?= 3

# Variant A is placed without the lock, with each link side held at its own
# edge, and its committed seed places the shell. Every run of variant B binds
# each shell cell to its site from that routed design before it places the
# core, so the released bitstreams of both variants hold the same shell.
# SHELL_LOCKED=0 places variant B as variant A is placed.
SHELL_LOCKED ?= 1
FLOORPLAN_SCRIPT := flow/floorplan.py
LEFTOVER_SCRIPT := flow/place_leftovers.py
SHELL_LOCK := $(FLOW)/shell.lock

$(SHELL_LOCK): $(FLOW)/A/seed$(COMMITTED_SEED_A)/report.json scripts/shell_lock.py
	$(PYTHON) scripts/shell_lock.py write $(FLOW)/A/seed$(COMMITTED_SEED_A)/routed.json $@

FREE_DEPS := $(FLOORPLAN_SCRIPT)
FREE_ENV := env FLOORPLAN_LINK_SIDES=1
FREE_PLACE := --pre-place $(FLOORPLAN_SCRIPT)
LOCKED_DEPS := $(SHELL_LOCK) $(FLOORPLAN_SCRIPT) $(LEFTOVER_SCRIPT)
LOCKED_ENV := env FLOORPLAN_LOCK_IN=$(SHELL_LOCK)
LOCKED_PLACE := --pre-place $(FLOORPLAN_SCRIPT) --pre-route $(LEFTOVER_SCRIPT)
pnr_mode = $(if $(and $(filter 1,$(SHELL_LOCKED)),$(filter B,$(1))),LOCKED,FREE)

define pnr_seed
PNR_DEPS_$(1)$(2) := $$($(call pnr_mode,$(1),$(2))_DEPS)
PNR_ENV_$(1)$(2) := $$($(call pnr_mode,$(1),$(2))_ENV)
PNR_PLACE_$(1)$(2) := $$($(call pnr_mode,$(1),$(2))_PLACE)
$$(FLOW)/$(1)/seed$(2)/report.json: flow-synth-$(1) $$(PNR_DEPS_$(1)$(2))
	mkdir -p $$(FLOW)/$(1)/seed$(2)
	$$(CACHED) --stamp $$(FLOW)/$(1)/seed$(2)/pnr.stamp \
	  --inputs $$(FLOW)/$(1)/synth.json $$(LPF) $$(PNR_DEPS_$(1)$(2)) --outputs $$@ -- \
	  $$(PNR_ENV_$(1)$(2)) timeout $$(PNR_LIMIT) nextpnr-ecp5 $$(DEVICE) --json $$(FLOW)/$(1)/synth.json --lpf $$(LPF) \
	    --placer static $$(PNR_PLACE_$(1)$(2)) --seed $(2) --report $$@ --detailed-timing-report \
	    --write $$(FLOW)/$(1)/seed$(2)/routed.json --textcfg $$(FLOW)/$(1)/seed$(2)/design.config \
	    --log $$(FLOW)/$(1)/seed$(2)/pnr.log; \
	  echo $$$$? > $$(FLOW)/$(1)/seed$(2)/rc
endef
$(foreach variant,A B,$(foreach seed,$(SEEDS),$(eval $(call pnr_seed,$(variant),$(seed)))))

# every seed is summarized and checked, and the target fails if any of them failed
flow-pnr-A flow-pnr-B: flow-pnr-%: $(foreach seed,$(SEEDS),$(FLOW)/%/seed$(seed)/report.json)
	status=0; \
	$(PYTHON) scripts/pnr_summary.py --variant $* --committed $(COMMITTED_SEED_$*) \
	  $(foreach seed,$(SEEDS),$(FLOW)/$*/seed$(seed)) || status=1; \
	for seed in $(SEEDS); do \
	  ecppack --compress $(FLOW)/$*/seed$$seed/design.config $(FLOW)/$*/seed$$seed/plasencia_$*.bit || status=1; \
	  $(PYTHON) scripts/check_crossings.py --report $(FLOW)/$*/seed$$seed/report.json \
	    --routed $(FLOW)/$*/seed$$seed/routed.json || status=1; \
	done; \
	exit $$status

.PHONY: flow-shell-check flow-netlist-check flow-crossings-test flow-lock-test flow-partner-test
FULL_TARGETS += flow-shell-check
TEST_TARGETS += flow-netlist-check flow-crossings-test flow-lock-test flow-partner-test

flow-shell-check: $(FLOW)/A/seed$(COMMITTED_SEED_A)/report.json $(FLOW)/B/seed$(COMMITTED_SEED_B)/report.json
	$(PYTHON) scripts/shell_lock.py compare $(FLOW)/A/seed$(COMMITTED_SEED_A)/routed.json \
	  $(FLOW)/B/seed$(COMMITTED_SEED_B)/routed.json

flow-netlist-check: flow-synth-A flow-synth-B
	$(PYTHON) scripts/shell_lock.py netlist $(FLOW)/A/synth.json $(FLOW)/B/synth.json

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
	$(PYTHON) scripts/shell_lock.py netlist tests/cases/flow/netlist_a.json tests/cases/flow/netlist_same_b.json
	$(PYTHON) scripts/shell_lock.py netlist --expect-fail tests/cases/flow/netlist_a.json \
	  tests/cases/flow/netlist_renamed_b.json
	$(PYTHON) scripts/shell_lock.py netlist --expect-fail tests/cases/flow/netlist_a.json \
	  tests/cases/flow/netlist_retyped_b.json

# slice partner of a locked LUT, on a small design with a shell level
PARTNER := $(BUILD)/pnr/partner
PARTNER_PNR := nextpnr-ecp5 $(DEVICE) --json $(PARTNER)/synth.json --out-of-context --placer static

# read_verilog keeps the shell level as a module, as the merged netlists do, where read_slang flattens it
$(PARTNER)/synth.json: tests/cases/flow/slice_partner.sv
	mkdir -p $(PARTNER)
	yosys -q -l $(PARTNER)/synth.log -p "read_verilog -sv $<; synth_ecp5 -nowidelut -top slice_partner -json $@"

$(PARTNER)/shell.lock: $(PARTNER)/synth.json scripts/shell_lock.py
	$(PARTNER_PNR) --seed 1 --no-route --write $(PARTNER)/placed.json --log $(PARTNER)/place.log
	$(PYTHON) scripts/shell_lock.py write $(PARTNER)/placed.json $@

flow-partner-test: $(PARTNER)/shell.lock $(FLOORPLAN_SCRIPT) $(LEFTOVER_SCRIPT)
	env FLOORPLAN_LOCK_IN=$(PARTNER)/shell.lock $(PARTNER_PNR) --seed 2 --pre-place $(FLOORPLAN_SCRIPT) \
	  --pre-route $(LEFTOVER_SCRIPT) --write $(PARTNER)/routed.json > $(PARTNER)/locked.out 2>&1 \
	  || { tail -20 $(PARTNER)/locked.out; exit 1; }
	grep "slice partner ready_seen" $(PARTNER)/locked.out
	$(PYTHON) scripts/shell_lock.py compare $(PARTNER)/placed.json $(PARTNER)/routed.json
	if env FLOORPLAN_LOCK_IN=$(PARTNER)/shell.lock $(PARTNER_PNR) --seed 2 \
	    --pre-place tests/cases/flow/bind_lock_only.py --pre-route $(LEFTOVER_SCRIPT) \
	    > $(PARTNER)/alone.out 2>&1; then \
	  echo "flow-partner-test: a LUT bound without its flip-flop was accepted"; exit 1; fi
	grep "cells were not placed, first ready_seen" $(PARTNER)/alone.out
	sed '/^shell.parity_TRELLIS_FF_Q /s#SLICE[A-D]\.FF[01]#SLICED.FF1#' $(PARTNER)/shell.lock > $(PARTNER)/apart.lock
	env FLOORPLAN_LOCK_IN=$(PARTNER)/apart.lock $(PARTNER_PNR) --seed 2 --pre-place $(FLOORPLAN_SCRIPT) \
	  --pre-route $(LEFTOVER_SCRIPT) --write $(PARTNER)/apart.json > $(PARTNER)/apart.out 2>&1 \
	  || { tail -20 $(PARTNER)/apart.out; exit 1; }
	grep "data on M for shell.parity_TRELLIS_FF_Q " $(PARTNER)/apart.out
