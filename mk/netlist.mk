NETLIST_BUILD := $(BUILD)/netlist

.PHONY: netlist-cells netlist-smoke-A netlist-smoke-B coverage-A coverage-B

TEST_TARGETS += netlist-cells
FULL_TARGETS += netlist-smoke-A netlist-smoke-B coverage-A coverage-B

# cell models against RTL, under both simulators, and each planted model fault caught
netlist-cells:
	timeout 1200 $(PYTHON) tests/cases/netlist/check_cells.py --build $(NETLIST_BUILD)/cells \
	  --simulator icarus --simulator verilator --plants --jobs 2

# the smoke test on the netlist, and every cell setting of that netlist present in the cell check
netlist-smoke-A netlist-smoke-B: netlist-smoke-%: flow-synth-%
	status=0; \
	timeout 10800 $(TOP_RUN) --suite ci --tests test_smoke --variant $* --netlist --jobs 1 || status=1; \
	$(PYTHON) tests/cases/netlist/check_cells.py --build $(NETLIST_BUILD)/cells_$* \
	  --design $(BUILD)/top/verilator_$*_netlist/netlist.v || status=1; \
	exit $$status

# line coverage of the RTL; COVERAGE_SUITE=ci gives the short form
COVERAGE_SUITE ?= full

coverage-A coverage-B: coverage-%:
	status=0; \
	timeout 14400 $(TOP_RUN) --suite $(COVERAGE_SUITE) --variant $* --coverage --jobs 2 --wall-limit 1800 || status=1; \
	$(PYTHON) tests/cases/coverage/report.py --output $(BUILD)/coverage/$*_$(COVERAGE_SUITE) \
	  $(BUILD)/top/verilator_$*_coverage/coverage/*.dat || status=1; \
	exit $$status
