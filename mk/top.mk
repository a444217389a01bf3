TOP_RUN := $(PYTHON) tests/top/run_top.py --build $(BUILD)

.PHONY: top-models top-test-A top-test-B top-icarus top-plants top-full top-rates

TEST_TARGETS += top-models top-test-A top-test-B
FULL_TARGETS += top-icarus top-plants top-full top-rates

# the board and peer models against the stand-in top level
top-models:
	timeout 1500 $(TOP_RUN) --suite models

top-test-A:
	timeout 2700 $(TOP_RUN) --suite ci --variant A --jobs 5 --wall-limit 300

top-test-B:
	timeout 2700 $(TOP_RUN) --suite ci --variant B --jobs 5 --wall-limit 300

# four-state run on the synthesized netlist, because Icarus rejects constructs of the RTL
top-icarus: flow-synth-A
	timeout 3000 $(TOP_RUN) --suite icarus --variant A --netlist

# each planted fault of the scoreboard path must make the smoke test fail
top-plants:
	timeout 3000 $(TOP_RUN) --suite plants --variant A

top-full:
	status=0; \
	$(TOP_RUN) --suite full --variant A || status=1; \
	$(TOP_RUN) --suite full --variant B || status=1; \
	exit $$status

# goodput per port against the rates chapter, four ports at once
top-rates:
	status=0; \
	$(TOP_RUN) --suite rates --variant A --jobs 3 || status=1; \
	$(TOP_RUN) --suite rates --variant B --jobs 3 || status=1; \
	exit $$status
