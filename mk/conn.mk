MODEL_TARGETS += model-conn
TEST_TARGETS += conn-test
FULL_TARGETS += conn-test-b conn-plants conn-ooc

CONN_MODEL := formal/murphi/conn_pipeline.m
CONN_MODEL_DIR := $(BUILD)/conn/model
CONN_SOURCES := rtl/common/nvmetcp_pkg.sv rtl/core/conn_state_pkg.sv rtl/core/conn_state.sv
CONN_REGISTERED := segment_ready,tx_ready,query_ready,grant_ready,cancel_ready,space_ready,teardown_ready,\
  drained_ready,reuse_ready,verdict_valid,remove_valid,context_valid,control_valid,answer_valid,window_valid,\
  closed_valid,busy
PARSER_SOURCES := rtl/common/nvmetcp_pkg.sv rtl/core/conn_state_pkg.sv rtl/common/csum16_64.sv rtl/core/rx_parser.sv

.PHONY: model-conn conn-test conn-test-b conn-plants conn-ooc

# interlock 2 is the design and must pass; 0, 1 and 3 weaken it and must each
# end in a lost update, not in a time-out or a crash. The clock rule is always
# enabled, so only a state with no rule at all counts as a deadlock.
model-conn:
	@mkdir -p $(CONN_MODEL_DIR)
	@for variant in 2 0 1 3; do \
	  model=$(CONN_MODEL_DIR)/interlock_$$variant; \
	  sed "s/^  INTERLOCK: 2;/  INTERLOCK: $$variant;/" $(CONN_MODEL) > $$model.m; \
	  grep -q "^  INTERLOCK: $$variant;" $$model.m || { echo "model-conn: no INTERLOCK constant"; exit 1; }; \
	  rumur --threads 2 --deadlock-detection stuck --output $$model.c $$model.m || exit 1; \
	  cc -O2 -mcx16 -o $$model $$model.c -lpthread || exit 1; \
	  timeout 300 $$model > $$model.log 2>&1; status=$$?; \
	  tail -n 3 $$model.log; \
	  if [ $$variant = 2 ]; then \
	    [ $$status = 0 ] && grep -q "No error found" $$model.log || { echo "model-conn: interlock $$variant failed (status $$status)"; exit 1; }; \
	  else \
	    [ $$status != 0 ] && [ $$status != 124 ] && grep -q "lost update" $$model.log || { echo "model-conn: interlock $$variant was not caught (status $$status)"; exit 1; }; \
	    echo "model-conn: interlock $$variant caught as a lost update"; \
	  fi; \
	done

# the program timing rules are checked on the table itself; the two pick
# interlock faults are the model's counterexamples, replayed by
# interlock_replay
conn-test:
	$(PYTHON) tests/unit/conn/check_program.py rtl/core/conn_state.sv
	$(PYTHON) tests/unit/conn/check_ports.py --top conn_state --registered "$(CONN_REGISTERED)" $(CONN_SOURCES)
	cd tests/unit/conn && timeout 900 $(PYTHON) run_conn.py --build $(abspath $(BUILD))
	cd tests/unit/conn && timeout 900 $(PYTHON) run_conn.py --build $(abspath $(BUILD)) --plants --only interlock_busy,interlock_epilogue

conn-test-b:
	cd tests/unit/conn && timeout 1500 $(PYTHON) run_conn.py --build $(abspath $(BUILD)) --tcbs 128

conn-plants:
	cd tests/unit/conn && timeout 900 $(PYTHON) run_conn.py --build $(abspath $(BUILD)) --plants

# run_ooc.sh places the unit with its default parameter, so variant B is
# placed from a copy whose default is 128
CONN_B_COPY := $(BUILD)/conn/ooc/variant_b/conn_state.sv

conn-ooc:
	PYTHON=$(PYTHON) flow/ooc/run_ooc.sh -f 120 -s "1 2" -o $(BUILD)/conn/ooc/conn_state_a conn_state $(CONN_SOURCES)
	@mkdir -p $(dir $(CONN_B_COPY))
	sed 's/parameter int CONNECTIONS_PER_PORT = 32$$/parameter int CONNECTIONS_PER_PORT = 128/' rtl/core/conn_state.sv > $(CONN_B_COPY)
	grep -q "parameter int CONNECTIONS_PER_PORT = 128$$" $(CONN_B_COPY) || { echo "conn-ooc: no CONNECTIONS_PER_PORT default to change"; exit 1; }
	PYTHON=$(PYTHON) flow/ooc/run_ooc.sh -f 120 -s "1 2" -o $(BUILD)/conn/ooc/conn_state_b conn_state \
	  rtl/common/nvmetcp_pkg.sv rtl/core/conn_state_pkg.sv $(CONN_B_COPY)
	PYTHON=$(PYTHON) flow/ooc/run_ooc.sh -f 120 -s "1 2" -o $(BUILD)/conn/ooc/rx_parser rx_parser $(PARSER_SOURCES)
