LINK_BUILD := $(BUILD)/link
LINK_MODEL := formal/murphi/link_protocol.m
LINK_MODEL_SECONDS := 300

# protocol model configurations that must pass, as constant overrides
LINK_MODEL_PASS := retrain flow losses deep
link_model_retrain :=
link_model_flow := HOSTS=1 MAX_ENDS=0 ARRAY_ERRORS=true WINDOW_CHANGES=true
link_model_losses := HOSTS=1 MAX_ENDS=0 MAX_LOSSES=2 EPOCHS=4
link_model_deep := HOSTS=1 MAX_ENDS=0 CHANNEL_DEPTH=4

# old rules, each of which must fail with its own error
LINK_MODEL_FAIL := ready_bytes retrain_aborts
link_model_ready_bytes := HOSTS=1 MAX_ENDS=0 MAX_LOSSES=0 READY_IN_BYTES=true
link_expect_ready_bytes := liveness property "every forwarded command ends" violated
link_model_retrain_aborts := RETRAIN_ENDS_ABORTS=true
link_expect_retrain_aborts := connection reused while the array holds the old queue

.PHONY: model-link
MODEL_TARGETS += model-link

model-link: $(foreach m,$(LINK_MODEL_PASS),$(LINK_BUILD)/model/$(m).pass) \
            $(foreach m,$(LINK_MODEL_FAIL),$(LINK_BUILD)/model/$(m).fail)

$(LINK_BUILD)/model/%.m: $(LINK_MODEL) mk/link.mk
	mkdir -p $(@D)
	cp $(LINK_MODEL) $@.tmp
	for setting in $(link_model_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $@.tmp || { echo "$@: no constant $$name"; rm -f $@.tmp; exit 1; }; \
	  sed -i -E "s/^(  $$name: )[^;]*;/\1$$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || { echo "$@: $$name not set"; rm -f $@.tmp; exit 1; }; \
	done
	mv $@.tmp $@

# passing runs use two threads, failing ones one thread and full traces so
# that the counterexample is the same on every run
$(LINK_BUILD)/model/%.c: $(LINK_BUILD)/model/%.m
	rumur --quiet --deadlock-detection off --pack-state off \
	  $(if $(filter $*,$(LINK_MODEL_FAIL)),--threads 1 --counterexample-trace full,--threads 2) \
	  --output $@ $<

$(LINK_BUILD)/model/%.verifier: $(LINK_BUILD)/model/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(LINK_BUILD)/model/%.pass: $(LINK_BUILD)/model/%.verifier
	rm -f $@
	status=0; timeout $(LINK_MODEL_SECONDS) $< > $(LINK_BUILD)/model/$*.log || status=$$?; \
	tail -n 4 $(LINK_BUILD)/model/$*.log; \
	if [ $$status -eq 124 ]; then echo "model $*: time-out after $(LINK_MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(LINK_BUILD)/model/$*.log; then \
	  echo "model $*: FAIL (exit $$status), see $(LINK_BUILD)/model/$*.log"; exit 1; fi
	touch $@

$(LINK_BUILD)/model/%.fail: $(LINK_BUILD)/model/%.verifier tests/cases/link/trace_steps.py
	rm -f $@
	status=0; timeout $(LINK_MODEL_SECONDS) $< > $(LINK_BUILD)/model/$*.log || status=$$?; \
	if [ $$status -eq 124 ]; then echo "old rule $*: time-out after $(LINK_MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -qF '$(link_expect_$*)' $(LINK_BUILD)/model/$*.log; then \
	  echo "old rule $*: expected failure '$(link_expect_$*)' not found (exit $$status)"; exit 1; fi
	$(PYTHON) tests/cases/link/trace_steps.py $(LINK_BUILD)/model/$*.log > $(LINK_BUILD)/model/$*.trace
	echo "old rule $*: fails as expected, trace in $(LINK_BUILD)/model/$*.trace"
	touch $@

# unit testbench: lanes with per-lane and per-side skew, training, Ready,
# Credit, data frames of every tail length with payload stalls, completion,
# Close, Abort and Abort done, command, CRC errors, marker loss, the Slots
# time-out, frames held behind a stalled router up to an overflow, the TXB
# blocks of one port running out, and an Abort kept across a retrain
LINK_RTL := rtl/common/nvmetcp_pkg.sv rtl/shell/link_pkg.sv rtl/common/crc32_64.sv \
  rtl/common/cdc_fifo.sv rtl/common/cdc_fifo_reset.sv rtl/common/reset_sync.sv \
  rtl/common/sync_bit.sv rtl/shell/link_lane.sv rtl/shell/link_side.sv rtl/shell/link_train.sv \
  rtl/shell/link_framer.sv rtl/shell/link_credit.sv rtl/shell/link_return_tx.sv rtl/shell/link_rx.sv
LINK_PRIMITIVES := IDDRX2F ODDRX2F ECLKSYNCB CLKDIVF DCCA DELAYF
LINK_SIM_MODELS := $(addprefix sim/ecp5/,$(addsuffix .v,$(LINK_PRIMITIVES)))
LINK_TB := tests/unit/link/link_array_model.sv tests/unit/link/tb_link_rx.sv

.PHONY: link-test link-lint link-sim link-cdc
TEST_TARGETS += link-test

link-test: link-lint link-sim link-cdc

# the side FIFOs' registered full flag under unrelated clocks, each row:
# write period, read period, depth, seed
LINK_CDC_CASES := 6.67:11.1:16:11 11.1:6.67:16:12 6.67:6.6677:16:13

link-cdc:
	mkdir -p $(LINK_BUILD)/cdc
	for case in $(LINK_CDC_CASES); do \
	  set -- $$(echo $$case | tr ':' ' '); \
	  name=cdc_$$1_$$2_$$3; \
	  iverilog -g2012 -s tb_cdc_fifo -o $(LINK_BUILD)/cdc/$$name.vvp \
	    -Ptb_cdc_fifo.WR_PERIOD=$$1 -Ptb_cdc_fifo.RD_PERIOD=$$2 -Ptb_cdc_fifo.REGISTERED_FULL=1 \
	    -Ptb_cdc_fifo.DEPTH=$$3 -Ptb_cdc_fifo.SEED=$$4 \
	    tests/unit/cdc/tb_cdc_fifo.sv rtl/common/cdc_fifo.sv rtl/common/cdc_fifo_reset.sv \
	    rtl/common/reset_sync.sv || exit 1; \
	  timeout 600 vvp -n $(LINK_BUILD)/cdc/$$name.vvp > $(LINK_BUILD)/cdc/$$name.log 2>&1; \
	  tail -n 2 $(LINK_BUILD)/cdc/$$name.log; \
	  grep -q '^PASS' $(LINK_BUILD)/cdc/$$name.log || { echo "$$name: FAILED"; exit 1; }; \
	done

link-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD \
	  -Wno-PROCASSINIT -Wno-BLKSEQ -Wno-ZERODLY -Wno-UNUSEDSIGNAL -Wno-VARHIDDEN -Wno-SYNCASYNCNET \
	  --top-module link_rx $(LINK_RTL) $(LINK_SIM_MODELS)

$(LINK_BUILD)/tb/tb_link_rx: $(LINK_RTL) $(LINK_SIM_MODELS) $(LINK_TB)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_link_rx \
	  -Mdir $(@D)/obj -j 2 -o ../tb_link_rx $(LINK_RTL) $(LINK_SIM_MODELS) $(LINK_TB)

# a copy of link_credit that leaves resend_pending low when the retrain walk
# keeps an Abort, so that link_up rises before the Abort is sent
LINK_PLANT := $(LINK_BUILD)/plant_resend

$(LINK_PLANT)/tb_link_rx: $(LINK_RTL) $(LINK_SIM_MODELS) $(LINK_TB)
	mkdir -p $(@D)
	sed "/resend_pending <= 1'b1;/d" rtl/shell/link_credit.sv > $(@D)/link_credit.sv
	! cmp -s rtl/shell/link_credit.sv $(@D)/link_credit.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_link_rx \
	  -Mdir $(@D)/obj -j 2 -o ../tb_link_rx $(subst rtl/shell/link_credit.sv,$(@D)/link_credit.sv,$(LINK_RTL)) \
	  $(LINK_SIM_MODELS) $(LINK_TB)

# the planted runs send a Ready with a bad CRC where the test expects a Credit,
# and run the planted link_credit, and each must fail
link-sim: $(LINK_BUILD)/tb/tb_link_rx $(LINK_PLANT)/tb_link_rx
	timeout 120 $< > $(LINK_BUILD)/tb/pass.log || true
	tail -n 3 $(LINK_BUILD)/tb/pass.log
	grep -q "^PASS tb_link_rx" $(LINK_BUILD)/tb/pass.log
	! grep -q "^FAIL" $(LINK_BUILD)/tb/pass.log
	timeout 120 $< +plant_bad_ready > $(LINK_BUILD)/tb/planted.log || true
	grep -q "^FAIL" $(LINK_BUILD)/tb/planted.log
	! grep -q "^PASS" $(LINK_BUILD)/tb/planted.log
	echo "link-sim: planted bad Ready caught"
	timeout 120 $(LINK_PLANT)/tb_link_rx > $(LINK_PLANT)/run.log 2>&1 || true
	grep -q "resend_pending out of step" $(LINK_PLANT)/run.log
	! grep -q "^PASS" $(LINK_PLANT)/run.log
	echo "link-sim: planted resend_pending caught"

# link_credit alone: Ready items that meet an Abort done in the count RAMs.
# Each planted copy removes one bypass of those reads and must fail.
LINK_CREDIT_TB := tests/unit/link/tb_link_credit.sv
LINK_CREDIT_PLANTS := seen_bypass ready_hit
link_credit_edit_seen_bypass := s/seen_bypass ? seen_pending_data : seen_share/seen_share/
link_credit_edit_ready_hit := s/ + 2.(ready_hit_late) + 2.(ready_hit);/;/
.PHONY: link-credit-sim
link-test: link-credit-sim

$(LINK_BUILD)/credit/%/tb_link_credit: rtl/common/nvmetcp_pkg.sv rtl/shell/link_pkg.sv rtl/shell/link_credit.sv \
                                        $(LINK_CREDIT_TB)
	mkdir -p $(@D)
	sed "$(link_credit_edit_$*)" rtl/shell/link_credit.sv > $(@D)/link_credit.sv
	$(if $(link_credit_edit_$*),! cmp -s rtl/shell/link_credit.sv $(@D)/link_credit.sv)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_link_credit \
	  -Mdir $(@D)/obj -j 2 -o ../tb_link_credit rtl/common/nvmetcp_pkg.sv rtl/shell/link_pkg.sv \
	  $(@D)/link_credit.sv $(LINK_CREDIT_TB)

link-credit-sim: $(LINK_BUILD)/credit/pass/tb_link_credit \
                 $(foreach p,$(LINK_CREDIT_PLANTS),$(LINK_BUILD)/credit/$(p)/tb_link_credit)
	timeout 120 $< > $(LINK_BUILD)/credit/pass/run.log 2>&1 || true
	tail -n 6 $(LINK_BUILD)/credit/pass/run.log
	grep -q "^PASS tb_link_credit" $(LINK_BUILD)/credit/pass/run.log
	! grep -q "^FAIL" $(LINK_BUILD)/credit/pass/run.log
	for plant in $(LINK_CREDIT_PLANTS); do \
	  timeout 120 $(LINK_BUILD)/credit/$$plant/tb_link_credit > $(LINK_BUILD)/credit/$$plant/run.log 2>&1; \
	  grep "^FAIL" $(LINK_BUILD)/credit/$$plant/run.log | head -n 3; \
	  if grep -q "^PASS" $(LINK_BUILD)/credit/$$plant/run.log \
	     || ! grep -q "^FAIL" $(LINK_BUILD)/credit/$$plant/run.log; then \
	    echo "link-credit-sim: planted $$plant not caught"; exit 1; fi; \
	  echo "link-credit-sim: planted $$plant caught"; \
	done

# out-of-context place and route of the core-clock units; the lane and
# return-pair units hold ECP5 I/O cells, which nextpnr places only at pins,
# so they are synthesized for their cell counts alone
LINK_OOC_PLACED := link_train link_framer link_credit
LINK_OOC_COUNTED := link_side link_return_tx link_rx
.PHONY: link-ooc
FULL_TARGETS += link-ooc

link-ooc: $(foreach u,$(LINK_OOC_PLACED),$(LINK_BUILD)/ooc/$(u)/seed1.log) \
          $(foreach u,$(LINK_OOC_PLACED) $(LINK_OOC_COUNTED),$(LINK_BUILD)/ooc/$(u)/stat.txt)
	grep -H "LUT4\|CCU2C\|DP16KD\|DPR16X4" $(foreach u,$(LINK_OOC_PLACED) $(LINK_OOC_COUNTED),$(LINK_BUILD)/ooc/$(u)/stat.txt)
	grep -H "Max frequency" $(foreach u,$(LINK_OOC_PLACED),$(LINK_BUILD)/ooc/$(u)/seed1.log)

$(LINK_BUILD)/ooc/stubs.sv: flow/ecp5_stubs.py
	mkdir -p $(@D)
	$(PYTHON) flow/ecp5_stubs.py > $@

$(LINK_BUILD)/ooc/%/stat.txt: $(LINK_RTL) $(LINK_BUILD)/ooc/stubs.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang $(LINK_BUILD)/ooc/stubs.sv $(LINK_RTL) --top $* \
	  $(addprefix --blackboxed-module ,$(LINK_PRIMITIVES)); \
	  synth_ecp5 -nowidelut -top $* -json $(@D)/$*.json; tee -q -o $@ stat"

$(LINK_BUILD)/ooc/%/seed1.log: $(LINK_BUILD)/ooc/%/stat.txt
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --freq 120 --seed 1 --json $(@D)/$*.json -l $@ -q

# The whole unit on the link pins of the project constraints, because
# nextpnr places DELAYF, IDDRX2F and ODDRX2F only at their pads. A failed
# timing run still leaves its log, and check_fmax.py judges every clock of
# every seed.
LINK_TIMING_TOP := tests/unit/link/link_timing_top.sv
LINK_PNR_SEEDS := 1 2
.PHONY: link-pnr
FULL_TARGETS += link-pnr

link-pnr: $(foreach s,$(LINK_PNR_SEEDS),$(LINK_BUILD)/pnr/seed$(s).log)
	status=0; for log in $^; do $(PYTHON) tests/unit/link/check_fmax.py $$log || status=1; done; exit $$status

$(LINK_BUILD)/pnr/synth.json: $(LINK_RTL) $(LINK_TIMING_TOP) $(LINK_BUILD)/ooc/stubs.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang $(LINK_BUILD)/ooc/stubs.sv $(LINK_RTL) $(LINK_TIMING_TOP) \
	  --top link_timing_top $(addprefix --blackboxed-module ,EHXPLLL $(LINK_PRIMITIVES)); \
	  synth_ecp5 -nowidelut -top link_timing_top -json $@; tee -q -o $(@D)/stat.txt stat"

$(LINK_BUILD)/pnr/seed%.log: $(LINK_BUILD)/pnr/synth.json constraints/plasencia.lpf
	rm -f $@
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/plasencia.lpf --placer static \
	  --seed $* --json $< --report $(@D)/report$*.json -l $@ -q || true
	test -s $@

# netlist trace of link_rx alone: no input may reach an output through logic,
# and every valid and ready it presents comes from a flip-flop
.PHONY: link-handoff
TEST_TARGETS += link-handoff

link-handoff: $(LINK_BUILD)/ooc/link_rx/stat.txt $(LINK_BUILD)/handoff/plant.json flow/handoff_depth.py
	$(PYTHON) flow/handoff_depth.py $(LINK_BUILD)/ooc/link_rx/link_rx.json --top link_rx \
	  --max-input-depth 0 --handshakes-registered
	$(PYTHON) flow/handoff_depth.py $(LINK_BUILD)/handoff/plant.json --top handoff_plant \
	  --max-input-depth 0 --handshakes-registered --expect-fail

$(LINK_BUILD)/handoff/plant.json: tests/cases/link/handoff_plant.sv
	mkdir -p $(@D)
	yosys -q -p "read_slang $< --top handoff_plant; synth_ecp5 -nowidelut -top handoff_plant -json $@"
