# The two-lane derivative's listed runs come from its own design description. The model's width
# decrease and shift cases, with the input pause during a drain at full width, and the narrow tall
# case run here beside them, outside the list, to keep the list within the sign-off's 40 seconds.
LANES2_LISTED = $$(python3 -c "import json; print(' '.join(a.replace(' ', ':') for a in json.load(open('design_lanes2.json'))['bench']['plusargs']))")
LANES2_EXTRA := +test=model:+case=width_decrease,matcher_shift +test=model:+case=narrow_tall

.PHONY: sim-lanes2 sim-matcher sim-widths
sim-lanes2:
	BENCH_LANES=2 tools/sim/bench.sh verilator $(LANES2_LISTED) $(LANES2_EXTRA)

# The full-height search of a 2,048 x 2,048 frame takes millions of cycles, too many for the listed
# runs, which the netlist and mutant checks repeat. It runs here at both lane counts.
sim-matcher:
	status=0; \
	tools/sim/bench.sh verilator +test=matcher_long || status=1; \
	BENCH_LANES=2 tools/sim/bench.sh verilator +test=matcher_long || status=1; \
	exit $$status

# So do the chain of width decreases, the sequences around the locked width, random sizes back to
# back, the port model's sequences at its own heights and the phases of the write queue. The short
# run of the port model's sequences is listed for the derivative only, and runs here with one lane.
sim-widths:
	status=0; \
	tools/sim/bench.sh verilator +test=widths_long +test=state_lines +test=state_lines_long +test=write_queue \
	  || status=1; \
	BENCH_LANES=2 tools/sim/bench.sh verilator +test=widths_long +test=state_lines_long +test=write_queue \
	  || status=1; \
	exit $$status

# The port model of the state line memories at two lanes passes the mapping that alternates each
# row's words between the macros, and must fail on the mapping that alternates whole rows.
.PHONY: check-state-ports check-state-ports-bad
STATE_PORTS_DIR := build/state_ports

check-state-ports:
	python3 model/state_line_ports.py

check-state-ports-bad:
	mkdir -p $(STATE_PORTS_DIR)
	python3 model/state_line_ports.py --mapping rows > $(STATE_PORTS_DIR)/rows.log; \
	  status=$$?; cat $(STATE_PORTS_DIR)/rows.log; test $$status -eq 1
	grep -q 'write queue of 3 full, the state stream would wait' $(STATE_PORTS_DIR)/rows.log
