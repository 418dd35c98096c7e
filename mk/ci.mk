ifndef FLOW_RESULTS
include mk/flow.mk
endif
include tools/equivalence.mk

CI_DIR := $(BUILD_DIR)/ci
CI_THREADS ?= 4
SIGNOFF_CONFIG := signoff/maxixe_tnr$(BUILD_SUFFIX).toml
SIGNOFF_LIMITS := signoff/maxixe_tnr$(BUILD_SUFFIX).limits.toml
MODE_SDCS := constraints/func.sdc constraints/scan_shift.sdc
PLACED_DB := $(FLOW_RESULTS)/3_place.odb
PLACED_DEF := $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST := $(CI_DIR)/placed/maxixe_tnr.v
PLACED_LIBERTY := $(SYNTH_LIBS)

.PHONY: ci ci-bench ci-sim ci-placed ci-equivalence ci-early ci-floorplan ci-floorplan-bad ci-floorplan-die ci-floorplan-goal-bad ci-floorplan-port-bad \
	ci-mutant-survivors-bad ci-grade-125 ci-lanes2 ci-bench-lanes2

# the sign-off checks of the sources first, then the rest side by side
# CI runs the bench, the simulations, equivalence and the floorplan cases with the 100 MHz grade,
# the two-lane derivative's bench, coverage and mutants, and the early run and floorplan check on
# the placement of every build. The 125 MHz grade's bench and mutants, the equivalence of the 125 MHz
# and two-lane placements, and every layout past placement, are left to make signoff.
ci:
	$(MAKE) ci-bench
	$(MAKE) ci-bench-lanes2 ci-sim ci-placed ci-equivalence ci-early ci-floorplan ci-floorplan-bad ci-floorplan-die \
	  ci-mutant-survivors-bad check-grade-design check-grade-design-bad check-state-ports check-state-ports-bad extra-drc-bad \
	  ci-grade-125 ci-lanes2

# sources, testbench, coverage and mutants
# The mutant check gets a call of its own, without other checks or the flow beside it, because its
# set-aside analysis of one survivor was cut most often in calls that ran other checks too.
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(CI_THREADS) --out $(CI_DIR)/signoff_bench
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(CI_THREADS) --out $(CI_DIR)/signoff_mutants
	$(MUTANT_SURVIVORS) --mutants $(CI_DIR)/signoff_mutants/mutants/mutants.csv
	$(CONTROL_SURVIVORS) --mutants $(CI_DIR)/signoff_mutants/mutants/mutants.csv

# the two-lane derivative's sources, testbench, coverage and mutants, beside the flow and the
# simulations
ci-bench-lanes2:
	signoff run $(LANES2_SIGNOFF_CONFIG) --only design,bench,coverage -j $(CI_THREADS) --out $(CI_DIR)/signoff_bench_lanes2
	signoff run $(LANES2_SIGNOFF_CONFIG) --only mutants -j $(CI_THREADS) --out $(CI_DIR)/signoff_mutants_lanes2
	$(LANES2_MUTANT_SURVIVORS) --mutants $(CI_DIR)/signoff_mutants_lanes2/mutants/mutants.csv
	$(LANES2_CONTROL_SURVIVORS) --mutants $(CI_DIR)/signoff_mutants_lanes2/mutants/mutants.csv

# survivors of the draw over all modules
# This stands in for the figure over all modules while that item is pending: the check's verdict on
# one survivor changes between runs on the same files (run record Mutant runs). At least 25 of 30
# must be caught, and every survivor must be one that the testbench README explains.
MUTANT_SURVIVORS := python3 scripts/check_mutant_survivors.py --known tests/cases/mutant_survivors/known.txt

# survivors of the draw in control logic
# The control figure is a listed miss: 12 of 20 are caught, and the eight survivors change no output
# that an allowed input reaches (run record Mutant runs). The draw may not lose a caught mutant, and
# every survivor must be one that the testbench README explains. The check proves the frame height
# mutant equivalent in some calls and replaces it, and leaves it a survivor in others, so each
# listed undecided survivor lowers the count by one.
MUTANT_UNDECIDED := --undecided tests/cases/mutant_survivors/undecided.txt
CONTROL_SURVIVORS := python3 scripts/check_mutant_survivors.py --known tests/cases/mutant_survivors/known_control.txt \
	--draw control --caught 12 $(MUTANT_UNDECIDED)

# draws of the two-lane derivative
# The derivative's configuration draws its own mutants from the RTL built with two lanes, and its
# survivors are listed apart from the one-lane ones, each explained in the testbench README. Its
# draw over all modules has the same survivor 31, whose set-aside analysis the check sometimes
# cuts, so at least 25 of 30 must be caught, and 14 of 20 in control logic, 13 where the frame height
# mutant stays undecided.
LANES2_SIGNOFF_CONFIG := signoff/maxixe_tnr_lanes2.toml
LANES2_MUTANT_SURVIVORS := python3 scripts/check_mutant_survivors.py \
	--known tests/cases/mutant_survivors/known_lanes2.txt --caught 25
LANES2_CONTROL_SURVIVORS := python3 scripts/check_mutant_survivors.py \
	--known tests/cases/mutant_survivors/known_lanes2_control.txt --draw control --caught 14 $(MUTANT_UNDECIDED)

ci-mutant-survivors-bad:
	mkdir -p $(CI_DIR)
	$(MUTANT_SURVIVORS) --mutants tests/cases/mutant_survivors/extra_survivor.csv > $(CI_DIR)/mutant_survivors_bad.log; \
	  test $$? -eq 1
	grep -q '^MUTANTS FAIL: survivor 7 is not listed: rtl/tnr_regs.sv:339: ' $(CI_DIR)/mutant_survivors_bad.log
	grep -q '^MUTANTS FAIL: 1 of 3 caught, at least 25 wanted$$' $(CI_DIR)/mutant_survivors_bad.log
	$(CONTROL_SURVIVORS) --mutants tests/cases/mutant_survivors/extra_survivor.csv > $(CI_DIR)/control_survivors_bad.log; \
	  test $$? -eq 1
	grep -q '^MUTANTS FAIL: survivor 40 is not listed: rtl/tnr_flow_ctrl.sv:109: ' $(CI_DIR)/control_survivors_bad.log
	grep -q '^MUTANTS FAIL: 0 of 1 caught, at least 12 wanted$$' $(CI_DIR)/control_survivors_bad.log
	$(LANES2_MUTANT_SURVIVORS) --mutants tests/cases/mutant_survivors/extra_survivor_lanes2.csv \
	  > $(CI_DIR)/lanes2_survivors_bad.log; test $$? -eq 1
	grep -q '^MUTANTS FAIL: survivor 15 is not listed: rtl/maxixe_tnr.sv:666: ' $(CI_DIR)/lanes2_survivors_bad.log
	grep -q '^MUTANTS FAIL: 1 of 3 caught, at least 25 wanted$$' $(CI_DIR)/lanes2_survivors_bad.log
	$(LANES2_CONTROL_SURVIVORS) --mutants tests/cases/mutant_survivors/extra_survivor_lanes2.csv \
	  > $(CI_DIR)/lanes2_control_survivors_bad.log; test $$? -eq 1
	grep -q '^MUTANTS FAIL: survivor 107 is not listed: rtl/tnr_smoother.sv:256: ' $(CI_DIR)/lanes2_control_survivors_bad.log
	grep -q '^MUTANTS FAIL: 0 of 2 caught, at least 14 wanted$$' $(CI_DIR)/lanes2_control_survivors_bad.log
	$(CONTROL_SURVIVORS) --mutants tests/cases/mutant_survivors/undecided_lost.csv > $(CI_DIR)/undecided_lost.log; \
	  test $$? -eq 1
	grep -q '^MUTANTS FAIL: 10 of 11 caught, at least 11 wanted (12 less 1 undecided)$$' $(CI_DIR)/undecided_lost.log

# two lanes, the full-height search and the width sequences, one after the other because all build
# the two-lane copy
ci-sim:
	$(MAKE) sim-lanes2
	$(MAKE) sim-matcher
	$(MAKE) sim-widths

# placed database
# Each mode's constraints are read in a session of their own. The func session also writes the
# netlist for equivalence, because the equivalence checker cannot open the layout database.
$(PLACED_NETLIST): $(PLACED_DB) scripts/check_placed.tcl $(MODE_SDCS)
	mkdir -p $(@D)
	for mode in scan_shift func; do \
	  PLACED_DB=$(PLACED_DB) PLACED_LIBERTY='$(PLACED_LIBERTY)' PLACED_SDC=constraints/$$mode.sdc \
	  PLATFORM_DIR=$(KIT_CELLS) PLACED_NETLIST=$@.$$mode \
	  $(PNR_EXE) -exit -no_init scripts/check_placed.tcl > $(@D)/$$mode.log 2>&1 \
	    || { grep -v '^\[INFO' $(@D)/$$mode.log | tail -40; rm -f $@.$$mode; exit 1; }; \
	done
	mv $@.func $@
	rm -f $@.scan_shift

$(PLACED_DEF): $(PLACED_DB)
	test -s $@

ci-placed: $(PLACED_NETLIST)

# equivalence of the placed netlist with the rtl
ci-equivalence: $(PLACED_NETLIST)
	$(call run-equivalence,$(PLACED_NETLIST),$(CI_DIR)/equivalence)

# constraints on the placed layout
ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(CI_THREADS) --out $(CI_DIR)/signoff_early

# floorplan and scan targets
ci-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk --stage place --lanes $(LANES) \
	  --netlist $(FLOW_RESULTS)/1_2_yosys.v --limits $(SIGNOFF_LIMITS) $(SIGNOFF_CONFIG) --pending signoff/pending

# the 125 MHz grade's placement
# It starts when the 100 MHz placement is done, so that two placements never share the machine.
ci-grade-125: | $(PLACED_DB)
	$(MAKE) GRADE=125 LANES=1 ci-early ci-floorplan

# the two-lane derivative's placement, after the 125 MHz grade's for the same reason
# CI holds its constraints and taps, its floorplan and its chains. Its bench, coverage and mutants
# run in ci-bench and its long runs in ci-sim. Its equivalence, every layout past placement and the
# whole sign-off are left to make signoff. Its die area is bound by the goal in its sign-off
# configuration, since its locked limits hold none yet.
ci-lanes2: ci-grade-125
	$(MAKE) GRADE=100 LANES=2 ci-early ci-floorplan ci-floorplan-goal-bad ci-floorplan-port-bad

# The checker must fail on this floorplan, on the one pin that lies on the wrong edge and on nothing else.
ci-floorplan-bad:
	mkdir -p $(CI_DIR)
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_pin_side/maxixe_tnr.def --config flow/config.mk \
	  --stage floorplan --checks outline,keepouts,pins,macros,layers > $(CI_DIR)/floorplan_bad.log; \
	  test $$? -eq 1
	grep -q '^FAIL  pins .*s_raw_tvalid (north, not west)' $(CI_DIR)/floorplan_bad.log
	test $$(grep -c '^FAIL' $(CI_DIR)/floorplan_bad.log) -eq 1

# The checker must fail on the derivative's placed layout when another file, read before its sign-off
# configuration, holds a lower die-area goal, on the die area alone.
ci-floorplan-goal-bad: $(PLACED_DEF)
	mkdir -p $(CI_DIR)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk --stage place --lanes $(LANES) \
	  --checks die --limits tests/cases/floorplan_die_goal/tight.toml $(SIGNOFF_LIMITS) $(SIGNOFF_CONFIG) \
	  > $(CI_DIR)/floorplan_goal_bad.log; test $$? -eq 1
	grep -q '^FAIL  die_area *die area 5,062,294 um2 (at most 5,062,000, tests/cases/floorplan_die_goal/tight.toml)' \
	  $(CI_DIR)/floorplan_goal_bad.log
	test $$(grep -c '^FAIL' $(CI_DIR)/floorplan_goal_bad.log) -eq 1

# The checker must fail on the derivative's placed layout with the first cell of s_raw_tvalid moved
# to the middle of the die, and with m_filt_tvalid's driver taken off its net, on that port alone.
ci-floorplan-port-bad: $(PLACED_DEF)
	mkdir -p $(CI_DIR)
	python3 tests/cases/floorplan_port_cell/move_port_cell.py --def $(PLACED_DEF) --out $(CI_DIR)/port_cell_moved.def
	python3 scripts/check_floorplan.py --def $(CI_DIR)/port_cell_moved.def --config flow/config.mk --stage place \
	  --lanes $(LANES) --checks port_cells --limits $(SIGNOFF_LIMITS) $(SIGNOFF_CONFIG) \
	  > $(CI_DIR)/floorplan_port_bad.log; test $$? -eq 1
	grep -q '^FAIL  port_cells *s_raw_tvalid: its first cell .* lies [0-9.]* um from the pin, over 100 um' \
	  $(CI_DIR)/floorplan_port_bad.log
	test $$(grep -c '^FAIL' $(CI_DIR)/floorplan_port_bad.log) -eq 2
	python3 tests/cases/floorplan_port_cell/move_port_cell.py --def $(PLACED_DEF) --port m_filt_tvalid --unconnect \
	  --out $(CI_DIR)/port_cell_undriven.def
	python3 scripts/check_floorplan.py --def $(CI_DIR)/port_cell_undriven.def --config flow/config.mk --stage place \
	  --lanes $(LANES) --checks port_cells --limits $(SIGNOFF_LIMITS) $(SIGNOFF_CONFIG) \
	  > $(CI_DIR)/floorplan_undriven_bad.log; test $$? -eq 1
	grep -q '^FAIL  port_cells *m_filt_tvalid is an output and reaches no cell' $(CI_DIR)/floorplan_undriven_bad.log
	test $$(grep -c '^FAIL' $(CI_DIR)/floorplan_undriven_bad.log) -eq 1

# The checker must fail on this floorplan, on its die, core and die area, which are those of an
# earlier synthesis, and on nothing else. It is written by tests/gen_floorplan_case.py --side west,
# which leaves every pin on its own edge.
ci-floorplan-die:
	mkdir -p $(CI_DIR)
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_die_size/maxixe_tnr.def --config flow/config.mk \
	  --stage floorplan --checks outline,die,keepouts,pins,macros,layers > $(CI_DIR)/floorplan_die.log; \
	  test $$? -eq 1
	grep -q '^FAIL  die  *die 0.00 0.00 2712.00 1808.00 um' $(CI_DIR)/floorplan_die.log
	grep -q '^FAIL  die  *core rows ' $(CI_DIR)/floorplan_die.log
	grep -q '^FAIL  die_area *die area 4,903,296 um2' $(CI_DIR)/floorplan_die.log
	test $$(grep -c '^FAIL' $(CI_DIR)/floorplan_die.log) -eq 3
