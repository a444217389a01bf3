SCHEDULER_BUILD := $(BUILD)/builder/scheduler
SCHEDULER_SOURCES := rtl/common/nvmetcp_pkg.sv rtl/core/conn_state_pkg.sv rtl/core/tx_scheduler_pkg.sv \
  rtl/core/tx_scheduler_checksum.sv rtl/core/tx_scheduler_gearbox.sv rtl/core/tx_scheduler_arbiter.sv \
  rtl/core/tx_scheduler_headers.sv rtl/core/tx_scheduler.sv

SCHEDULER_REGISTERED := pdu_ready,txb_free_valid,credit_release_valid,descriptor_release,tx_valid,query_valid,\
  control_ready,wake_ready,ring_error_valid,arp_ready,reset_ready,fetch_valid,return_ready,mac_valid,resent,busy

TEST_TARGETS += scheduler-test
FULL_TARGETS += scheduler-ooc

.PHONY: scheduler-test scheduler-lint scheduler-ooc scheduler-ooc-A scheduler-ooc-B

# the planted inputs must each make their test fail
scheduler-test: scheduler-lint
	timeout 900 $(PYTHON) tests/unit/scheduler/run_scheduler.py --build $(BUILD)
	timeout 900 $(PYTHON) tests/unit/scheduler/run_scheduler.py --build $(BUILD) --plants

# slang refuses a name used before its declaration, which Verilator lets pass
scheduler-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	  $(SCHEDULER_SOURCES) --top-module tx_scheduler -GCONNECTIONS_PER_PORT=32
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	  $(SCHEDULER_SOURCES) --top-module tx_scheduler -GCONNECTIONS_PER_PORT=128
	yosys -q -p "read_slang $(SCHEDULER_SOURCES) tests/unit/scheduler/tx_scheduler_ooc.sv --top tx_scheduler_a --top tx_scheduler_b"
	$(PYTHON) tests/unit/conn/check_ports.py --top tx_scheduler --registered "$(SCHEDULER_REGISTERED)" $(SCHEDULER_SOURCES)

# one scheduler alone at 120 MHz inside the port ring, and the variant B arbiter
SCHEDULER_OOC := $(BUILD)/scheduler_ooc

scheduler-ooc: scheduler-ooc-A scheduler-ooc-B
	PYTHON=$(PYTHON) flow/ooc/run_ooc.sh -f 120 -s "1 2" -o $(SCHEDULER_OOC)/arbiter128 \
	  tx_scheduler_arbiter128 rtl/core/tx_scheduler_arbiter.sv tests/unit/scheduler/tx_scheduler_arbiter_ooc.sv

scheduler-ooc-A:
	PYTHON=$(PYTHON) flow/ooc/run_ooc.sh -f 120 -s "1 2" -o $(SCHEDULER_OOC)/A \
	  tx_scheduler_a $(SCHEDULER_SOURCES) tests/unit/scheduler/tx_scheduler_ooc.sv

scheduler-ooc-B:
	PYTHON=$(PYTHON) flow/ooc/run_ooc.sh -f 120 -s "1 2" -o $(SCHEDULER_OOC)/B \
	  tx_scheduler_b $(SCHEDULER_SOURCES) tests/unit/scheduler/tx_scheduler_ooc.sv
