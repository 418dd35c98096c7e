# whole sign-off from a clean build, the 100 MHz grade first, then the 125 MHz grade and the
# two-lane derivative
# Every step of every build runs even when an earlier one fails, so that one run shows every miss;
# the target fails at the end if any step failed.
SIGNOFF_THREADS ?= 12
SIGNOFF_OUT ?= build/signoff/maxixe_tnr$(BUILD_SUFFIX)
# the whole run writes its figures to runs/signoff.csv, which is committed after each change
SIGNOFF_FLAGS ?= --record

.PHONY: signoff signoff-grade signoff-rebuild signoff-run signoff-checks signoff-extra
signoff:
	status=0; \
	$(MAKE) GRADE=100 LANES=1 signoff-grade || status=1; \
	$(MAKE) GRADE=125 LANES=1 signoff-grade || status=1; \
	$(MAKE) GRADE=100 LANES=2 signoff-grade || status=1; \
	exit $$status

signoff-grade:
	status=0; \
	$(MAKE) signoff-rebuild || status=1; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k signoff-checks || status=1; \
	exit $$status

signoff-rebuild:
	rm -rf $(FLOW_DIR) $(VIEWS_DIR)
	$(MAKE) views

signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)

# The four-state simulation reads only the RTL, so it runs at 100 MHz alone, once for each lane count.
SIGNOFF_XCHECK := $(if $(GRADE_SUFFIX),,xcheck xcheck-bad)

signoff-checks: scan-sim scan-sim-bad $(SIGNOFF_XCHECK) power-estimate power-views-bad signoff-floorplan \
	check-handoff-layout check-handoff-layout-bad check-handoff-timing check-handoff-timing-bad

signoff-floorplan:
	python3 scripts/check_floorplan.py --def $(FINAL_RESULTS)/6_final.def --config flow/config.mk \
	  --stage route --lanes $(LANES) --netlist $(FLOW_RESULTS)/1_2_yosys.v --limits $(SIGNOFF_LIMITS) $(SIGNOFF_CONFIG)

# the kit's extra DRC rules on the final layout of the build, apart from the whole run because they
# take hours. Two jobs serve, since one part of the rules takes most of the run on one core.
SIGNOFF_EXTRA_OUT ?= build/signoff/maxixe_tnr$(BUILD_SUFFIX)_extra
signoff-extra:
	signoff run signoff/maxixe_tnr$(BUILD_SUFFIX)_extra.toml --only drc -j 2 --out $(SIGNOFF_EXTRA_OUT)

# Stand-in for sign-off's run of the kit's extra DRC rules, which runs them in one process on one
# core for longer than a working session on these dies ('tool:' rows *_extra:drc in signoff/pending):
# the kit's whole deck on the final GDS, in tiles side by side (scripts/extra_drc.py). EXTRA_DRC_JOBS
# pins the number of tile runs, each on one thread.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
EXTRA_DRC_JOBS ?= 8
EXTRA_DRC_DIR := $(BUILD_DIR)/extra_drc
EXTRA_DRC_BAD_DIR := $(BUILD_DIR)/extra_drc_bad

.PHONY: extra-drc extra-drc-bad
extra-drc:
	$(KLAYOUT_PYTHON) scripts/extra_drc.py --gds $(FINAL_RESULTS)/6_final.gds --jobs $(EXTRA_DRC_JOBS) --out $(EXTRA_DRC_DIR)

# The stand-in must fail on this layout, on its one plate without a slit, counted once though it lies
# in the borders of two tiles, and not on the narrow line inside the black box; refuse the same
# layout with a passivation opening, whose rules reach further than a tile's border; and fail on
# every tile where the deck stops with an error.
extra-drc-bad:
	mkdir -p $(EXTRA_DRC_BAD_DIR)
	$(KLAYOUT_PYTHON) tests/cases/extra_drc/make_bad_layout.py --out $(EXTRA_DRC_BAD_DIR)/bad.gds
	$(KLAYOUT_PYTHON) scripts/extra_drc.py --gds $(EXTRA_DRC_BAD_DIR)/bad.gds --jobs 2 --tile 700 \
	  --out $(EXTRA_DRC_BAD_DIR) > $(EXTRA_DRC_BAD_DIR)/bad.log; test $$? -eq 1
	grep -q '^black box: RM_IHPSG13_BAD, 1 instances taken out' $(EXTRA_DRC_BAD_DIR)/bad.log
	grep -q '^  Slt.c.M1: 1 markers, the first at (480, 300; 520, 340)' $(EXTRA_DRC_BAD_DIR)/bad.log
	grep -q '^markers counted: 1;' $(EXTRA_DRC_BAD_DIR)/bad.log
	test $$(grep -c '^tile_' $(EXTRA_DRC_BAD_DIR)/bad.log) -eq 6
	$(KLAYOUT_PYTHON) tests/cases/extra_drc/make_bad_layout.py --passivation --out $(EXTRA_DRC_BAD_DIR)/far.gds
	$(KLAYOUT_PYTHON) scripts/extra_drc.py --gds $(EXTRA_DRC_BAD_DIR)/far.gds --jobs 2 --tile 700 \
	  --out $(EXTRA_DRC_BAD_DIR)/far > $(EXTRA_DRC_BAD_DIR)/far.log; test $$? -eq 1
	grep -q '^FAIL cannot run: maxixe_tnr holds Passiv (9/0), whose rules reach further' $(EXTRA_DRC_BAD_DIR)/far.log
	$(KLAYOUT_PYTHON) scripts/extra_drc.py --gds $(EXTRA_DRC_BAD_DIR)/bad.gds --jobs 2 --tile 700 \
	  --deck tests/cases/extra_drc/stopping.drc --out $(EXTRA_DRC_BAD_DIR)/stopping > $(EXTRA_DRC_BAD_DIR)/stopping.log; \
	  test $$? -eq 1
	test $$(grep -c '^FAIL tile_._.: the deck ended with 1 after' $(EXTRA_DRC_BAD_DIR)/stopping.log) -eq 6

# design description of the 125 MHz grade
# design_125.json is design.json with the grade's clk period and target, written by make grade-design
# and committed. The check fails when the committed file differs from what the script writes.
GRADE_DESIGN_WRITE := python3 scripts/grade_design.py --design design.json --period $(GRADE_PERIOD_125)
GRADE_DESIGN_BAD_DIR := build/grade_design

.PHONY: grade-design check-grade-design check-grade-design-bad
grade-design:
	$(GRADE_DESIGN_WRITE) --out design_125.json

check-grade-design:
	$(GRADE_DESIGN_WRITE) --check design_125.json

# The check must fail on a copy whose clk period is still that of the 100 MHz grade.
check-grade-design-bad:
	mkdir -p $(GRADE_DESIGN_BAD_DIR)
	sed 's/"period_ns": 8.0,/"period_ns": 10,/' design_125.json > $(GRADE_DESIGN_BAD_DIR)/period_10.json
	$(GRADE_DESIGN_WRITE) --check $(GRADE_DESIGN_BAD_DIR)/period_10.json > $(GRADE_DESIGN_BAD_DIR)/period_10.log; \
	  status=$$?; cat $(GRADE_DESIGN_BAD_DIR)/period_10.log; test $$status -eq 1
	grep -q '^+ *"period_ns": 8.0,$$' $(GRADE_DESIGN_BAD_DIR)/period_10.log
	grep -q '^GRADE FAIL: .*period_10.json differs from design.json with clk at 8.0 ns$$' $(GRADE_DESIGN_BAD_DIR)/period_10.log
