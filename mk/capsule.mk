TEST_TARGETS += capsule-test
FULL_TARGETS += capsule-ooc

CAPSULE_SOURCES := rtl/common/nvmetcp_pkg.sv rtl/core/capsule_queue_pkg.sv rtl/core/capsule_queue_crc.sv \
  rtl/core/capsule_queue_rx.sv rtl/core/capsule_queue.sv rtl/core/frame_router.sv tests/unit/capsule/capsule_tb.sv

.PHONY: capsule-test capsule-ooc

# the planted inputs must each make their test fail
capsule-test:
	timeout 900 $(PYTHON) tests/unit/capsule/run_capsule.py --build $(BUILD)
	timeout 900 $(PYTHON) tests/unit/capsule/run_capsule.py --build $(BUILD) --plants
	timeout 900 $(PYTHON) tests/unit/capsule/test_pool.py --build $(BUILD) --plants

# variant B is placed from a copy of the wrapper whose default is 128
CAPSULE_B_COPY := $(BUILD)/capsule/ooc/variant_b/capsule_tb.sv

capsule-ooc:
	PYTHON=$(PYTHON) flow/ooc/run_ooc.sh -f 120 -s "1 2" -o $(BUILD)/capsule/ooc/capsule_tb capsule_tb $(CAPSULE_SOURCES)
	@mkdir -p $(dir $(CAPSULE_B_COPY))
	sed 's/parameter int CONNECTIONS_PER_PORT = 32,$$/parameter int CONNECTIONS_PER_PORT = 128,/' tests/unit/capsule/capsule_tb.sv > $(CAPSULE_B_COPY)
	grep -q "parameter int CONNECTIONS_PER_PORT = 128,$$" $(CAPSULE_B_COPY) || { echo "capsule-ooc: no CONNECTIONS_PER_PORT default to change"; exit 1; }
	PYTHON=$(PYTHON) flow/ooc/run_ooc.sh -f 120 -s "1 2" -o $(BUILD)/capsule/ooc/capsule_tb_b capsule_tb \
	  $(filter-out tests/unit/capsule/capsule_tb.sv,$(CAPSULE_SOURCES)) $(CAPSULE_B_COPY)
