TEST_TARGETS += builder-test
FULL_TARGETS += builder-ooc

BUILDER_SOURCES := rtl/common/nvmetcp_pkg.sv rtl/common/crc32_64.sv rtl/common/crc32c_64.sv \
  rtl/core/pdu_builder_alloc.sv rtl/core/pdu_builder_txb.sv rtl/core/pdu_builder.sv
ROUTER_SOURCES := rtl/common/nvmetcp_pkg.sv rtl/core/capsule_queue_pkg.sv rtl/core/frame_router.sv
PARSER_PORT_SOURCES := rtl/common/nvmetcp_pkg.sv rtl/core/conn_state_pkg.sv rtl/common/csum16_64.sv \
  rtl/core/rx_parser.sv
FORK_SOURCES := rtl/common/nvmetcp_pkg.sv rtl/core/window_fork.sv
BUILDER_PORTS := $(BUILD)/builder/ports
HANDSHAKES := --registered '*_ready' --registered '*_valid'

.PHONY: builder-test builder-ports builder-boundary builder-fork builder-router builder-ooc

# the planted inputs must each make their test fail
builder-test: builder-ports builder-boundary builder-fork builder-router
	timeout 600 $(PYTHON) tests/unit/builder/run_builder.py --build $(BUILD)
	timeout 900 $(PYTHON) tests/unit/builder/run_builder.py --build $(BUILD) --plants

# no input reaches an output through logic, and every handshake output is one register. the
# chain read of TXB is combinational by design, and the reset may gate a ready
builder-ports:
	@mkdir -p $(BUILDER_PORTS)
	yosys -q -p "read_slang $(BUILDER_SOURCES) --top pdu_builder; synth_ecp5 -nowidelut -top pdu_builder -json $(BUILDER_PORTS)/pdu_builder.json"
	yosys -q -p "read_slang $(ROUTER_SOURCES) --top frame_router; synth_ecp5 -nowidelut -top frame_router -json $(BUILDER_PORTS)/frame_router.json"
	yosys -q -p "read_slang $(PARSER_PORT_SOURCES) --top rx_parser; synth_ecp5 -nowidelut -top rx_parser -json $(BUILDER_PORTS)/rx_parser.json"
	yosys -q -p "read_slang $(FORK_SOURCES) --top window_fork; synth_ecp5 -nowidelut -top window_fork -json $(BUILDER_PORTS)/window_fork.json"
	yosys -q -p "read_slang tests/cases/builder/feedthrough.sv --top feedthrough; synth_ecp5 -nowidelut -top feedthrough -json $(BUILDER_PORTS)/feedthrough.json"
	$(PYTHON) tests/unit/builder/check_ports.py $(BUILDER_PORTS)/pdu_builder.json --top pdu_builder $(HANDSHAKES) \
	  --allow 'rst:*' --allow 'txb_chain_block:txb_chain_next'
	$(PYTHON) tests/unit/builder/check_ports.py $(BUILDER_PORTS)/frame_router.json --top frame_router $(HANDSHAKES) \
	  --allow 'rst:*'
	$(PYTHON) tests/unit/builder/check_ports.py $(BUILDER_PORTS)/rx_parser.json --top rx_parser $(HANDSHAKES) \
	  --allow 'rst:*'
	$(PYTHON) tests/unit/builder/check_ports.py $(BUILDER_PORTS)/window_fork.json --top window_fork $(HANDSHAKES) \
	  --allow 'rst:*'
	! $(PYTHON) tests/unit/builder/check_ports.py $(BUILDER_PORTS)/feedthrough.json --top feedthrough $(HANDSHAKES)
	sed 's/assign payload_ready = payload_open;/assign payload_ready = payload_open \&\& data_ready[head_port];/' \
	  rtl/core/frame_router.sv > $(BUILDER_PORTS)/frame_router_plant.sv
	grep -q 'payload_open && data_ready' $(BUILDER_PORTS)/frame_router_plant.sv
	yosys -q -p "read_slang $(filter-out rtl/core/frame_router.sv,$(ROUTER_SOURCES)) $(BUILDER_PORTS)/frame_router_plant.sv --top frame_router; synth_ecp5 -nowidelut -top frame_router -json $(BUILDER_PORTS)/frame_router_plant.json"
	! $(PYTHON) tests/unit/builder/check_ports.py $(BUILDER_PORTS)/frame_router_plant.json --top frame_router \
	  $(HANDSHAKES) --allow 'rst:*'

# every net between the engine and its allocator leaves a flip-flop and passes at most one LUT,
# and a copy that hands the take over unregistered must fail
builder-boundary:
	@mkdir -p $(BUILDER_PORTS)
	yosys -q -p "read_slang --keep-hierarchy $(BUILDER_SOURCES) --top pdu_builder; synth_ecp5 -nowidelut -noflatten -top pdu_builder -json $(BUILDER_PORTS)/pdu_builder_hierarchy.json"
	$(PYTHON) tests/unit/builder/check_boundary.py $(BUILDER_PORTS)/pdu_builder_hierarchy.json --parent pdu_builder --instance alloc
	sed 's/    .taken,/    .taken(take),/' rtl/core/pdu_builder.sv > $(BUILDER_PORTS)/pdu_builder_plant.sv
	grep -q '.taken(take),' $(BUILDER_PORTS)/pdu_builder_plant.sv
	yosys -q -p "read_slang --keep-hierarchy $(filter-out rtl/core/pdu_builder.sv,$(BUILDER_SOURCES)) $(BUILDER_PORTS)/pdu_builder_plant.sv --top pdu_builder; synth_ecp5 -nowidelut -noflatten -top pdu_builder -json $(BUILDER_PORTS)/pdu_builder_plant.json"
	! $(PYTHON) tests/unit/builder/check_boundary.py $(BUILDER_PORTS)/pdu_builder_plant.json --parent pdu_builder --instance alloc

builder-fork:
	timeout 600 tests/unit/builder/run_fork.sh

builder-router:
	timeout 600 tests/unit/builder/run_router.sh

builder-ooc:
	PYTHON=$(PYTHON) flow/ooc/run_ooc.sh -f 120 -s "1 2" -o $(BUILD)/builder/ooc pdu_builder $(BUILDER_SOURCES)
	PYTHON=$(PYTHON) flow/ooc/run_ooc.sh -f 120 -s "1 2" -o $(BUILD)/builder/ooc_router frame_router $(ROUTER_SOURCES)
	PYTHON=$(PYTHON) flow/ooc/run_ooc.sh -f 120 -s "1 2" -o $(BUILD)/builder/ooc_fork window_fork $(FORK_SOURCES)
