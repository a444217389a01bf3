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

capsule-ooc:
	PYTHON=$(PYTHON) flow/ooc/run_ooc.sh -f 120 -s "1 2" -o $(BUILD)/capsule/ooc/capsule_tb capsule_tb $(CAPSULE_SOURCES)
