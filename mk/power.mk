ifndef FLOW_RESULTS
include mk/flow.mk
endif

POWER_DIR := $(BUILD_DIR)/power
POWER_THREADS ?= 4

# layout to measure
# A placed database is measured with POWER_SPEF empty, which estimates the wires from placement.
POWER_DB ?= $(FINAL_RESULTS)/6_final.odb
POWER_SPEF ?= $(FINAL_RESULTS)/6_final.spef
POWER_LIBERTY := $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,$(SRAMS),$(KIT_SRAM)/lib/$(sram)_typ_1p20V_25C.lib)
POWER_SDC := constraints/func.sdc
POWER_LIMIT_PCT := 15

# runs of the bench
POWER_WORKLOAD_RUN := +test=workload
POWER_IDLE_RUN := +test=idle
POWER_BENCH_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
POWER_BENCH_INCLUDES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["inc"])')
POWER_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(BUILD_DESIGN)"))["clocks"][0]["period_ns"])')

include tools/power/power.mk

.PHONY: power-estimate power-estimate-bad power-views power-views-bad

# copy of the layout
# Every later step reads this copy, so that the netlist, the activity and the power come from one
# database even while the flow rewrites its own. The checkout's commit is noted at the copy.
# The copy is renewed only when the database or its parasitics differ in content, so that a
# rebuilt but identical layout keeps its activity and the commit that it was first copied at.
$(POWER_DIR)/layout.odb $(POWER_DIR)/layout.txt &: $(POWER_DB) $(POWER_SPEF) flow-force
	mkdir -p $(POWER_DIR)
	sha256sum $(POWER_DB) $(POWER_SPEF) | cut -d ' ' -f 1 > $(POWER_DIR)/layout.sum
	@if test -s $(POWER_DIR)/layout.odb && sed -n 's/^sha256 *\([0-9a-f]*\) .*/\1/p' $(POWER_DIR)/layout.txt \
	     | cmp -s - $(POWER_DIR)/layout.sum; then \
	  echo "$(POWER_DIR)/layout.odb is the same as $(POWER_DB)"; \
	else \
	  echo "copying $(POWER_DB) $(POWER_SPEF) to $(POWER_DIR)"; \
	  cp $(POWER_DB) $(POWER_DIR)/layout.odb && \
	  $(if $(POWER_SPEF),cp $(POWER_SPEF) $(POWER_DIR)/layout.spef,rm -f $(POWER_DIR)/layout.spef) && \
	  { echo "commit      $$(git describe --always --dirty)"; echo "copied      $(POWER_DB) $(POWER_SPEF)"; \
	    sha256sum $(POWER_DIR)/layout.odb $(if $(POWER_SPEF),$(POWER_DIR)/layout.spef) | sed 's/^/sha256      /'; \
	  } > $(POWER_DIR)/layout.txt; \
	fi

$(POWER_DIR)/maxixe_tnr.v: $(POWER_DIR)/layout.odb
	$(call write-power-netlist,$<,$@)

# activity of both runs
$(POWER_DIR)/bench/bench: $(POWER_DIR)/maxixe_tnr.v $(POWER_BENCH_FILES) tools/power/power_trace.sv tools/power/power.mk
	$(call build-power-bench,$<,$(@D))

$(POWER_DIR)/workload.saif: $(POWER_DIR)/bench/bench
	$(call run-power-bench,$<,$(POWER_WORKLOAD_RUN),$@)

$(POWER_DIR)/idle.saif: $(POWER_DIR)/bench/bench
	$(call run-power-bench,$<,$(POWER_IDLE_RUN),$@)

# power of both runs
POWER_RUN = POWER_DB=$(POWER_DIR)/layout.odb POWER_SPEF=$(if $(POWER_SPEF),$(POWER_DIR)/layout.spef) \
	POWER_RC=$(KIT_CELLS)/setRC.tcl POWER_LIBERTY='$(POWER_LIBERTY)' POWER_SDC=$(POWER_SDC) \
	POWER_SCOPE=$(POWER_SCOPE) POWER_LIMIT_PCT=$(POWER_LIMIT_PCT) \
	$(PNR_EXE) -exit -no_init -threads $(POWER_THREADS) scripts/power_compare.tcl

power-estimate: $(POWER_DIR)/workload.saif $(POWER_DIR)/idle.saif scripts/power_compare.tcl
	cp $(POWER_DIR)/layout.txt $(POWER_DIR)/power.rpt
	POWER_WORKLOAD=$(POWER_DIR)/workload.saif POWER_IDLE=$(POWER_DIR)/idle.saif $(POWER_RUN) \
	  >> $(POWER_DIR)/power.rpt 2>&1 || { tail -20 $(POWER_DIR)/power.rpt; exit 1; }
	sed -n -e '/^commit /p' -e '/^copied /p' -e '/^sha256 /p' -e '/^layout /,$$p' $(POWER_DIR)/power.rpt

# The comparison must fail on a truncated idle file and on the workload's activity given as idle.
# It takes the files of the last power-estimate as they are, without repeating the simulations.
power-estimate-bad:
	test -s $(POWER_DIR)/workload.saif -a -s $(POWER_DIR)/idle.saif -a -s $(POWER_DIR)/layout.odb \
	  || { echo "no activity in $(POWER_DIR): run power-estimate first"; exit 1; }
	mkdir -p $(POWER_DIR)/bad
	head -c 4000000 $(POWER_DIR)/idle.saif > $(POWER_DIR)/bad/truncated.saif
	cp $(POWER_DIR)/workload.saif $(POWER_DIR)/bad/workload_as_idle.saif
	POWER_WORKLOAD=$(POWER_DIR)/workload.saif POWER_IDLE=$(POWER_DIR)/bad/truncated.saif $(POWER_RUN) \
	  > $(POWER_DIR)/bad/truncated.log 2>&1; test $$? -eq 1
	grep '^POWER FAIL: .*truncated.saif could not be read' $(POWER_DIR)/bad/truncated.log
	POWER_WORKLOAD=$(POWER_DIR)/workload.saif POWER_IDLE=$(POWER_DIR)/bad/workload_as_idle.saif $(POWER_RUN) \
	  > $(POWER_DIR)/bad/workload_as_idle.log 2>&1; test $$? -eq 1
	grep '^POWER FAIL: idle standard-cell power is 100.00% ' $(POWER_DIR)/bad/workload_as_idle.log

# hand-off reports of both runs
# Both come from one session, so that the idle ratio in each rests on the same figures. A report
# is removed when the session fails, which includes an idle ratio over the limit.
POWER_VIEWS := $(VIEWS_DIR)/maxixe_tnr_power_sustained.rpt $(VIEWS_DIR)/maxixe_tnr_power_idle.rpt
POWER_VIEW_IDLE ?= $(POWER_DIR)/idle.saif

$(POWER_VIEWS) &: $(POWER_DIR)/layout.odb $(POWER_DIR)/workload.saif $(POWER_VIEW_IDLE) scripts/power_compare.tcl $(POWER_SDC)
	mkdir -p $(VIEWS_DIR)
	rm -f $(POWER_VIEWS)
	POWER_WORKLOAD=$(POWER_DIR)/workload.saif POWER_IDLE=$(POWER_VIEW_IDLE) \
	POWER_SUSTAINED_REPORT=$(word 1,$(POWER_VIEWS)) POWER_IDLE_REPORT=$(word 2,$(POWER_VIEWS)) \
	POWER_WORKLOAD_ARGS='$(POWER_WORKLOAD_RUN) +period_ns=$(POWER_PERIOD_NS)' \
	POWER_IDLE_ARGS='$(POWER_IDLE_RUN) +period_ns=$(POWER_PERIOD_NS)' \
	POWER_ORIGIN="$$(sed -n 's/^copied *//p' $(POWER_DIR)/layout.txt)" $(POWER_RUN) \
	  > $(VIEWS_DIR)/power.log 2>&1 || { rm -f $(POWER_VIEWS); tail -20 $(VIEWS_DIR)/power.log; exit 1; }
	grep -h -A 2 '^sustained run ' $(word 1,$(POWER_VIEWS))

power-views: $(POWER_VIEWS)

# part of the hand-off views, after the layout that mk/flow.mk builds for them
views: power-views

# The reports must not be written from an idle file whose header gives half the run's length, nor
# from one that holds only the nets of the top level and so annotates few pins. Each case runs the
# rule above into a folder of its own. The workload's activity is taken as it is, without repeating
# the simulations.
POWER_BAD_DIR := $(POWER_DIR)/bad

power-views-bad:
	test -s $(POWER_DIR)/workload.saif -a -s $(POWER_DIR)/idle.saif -a -s $(POWER_DIR)/layout.odb \
	  || { echo "no activity in $(POWER_DIR): run power-views first"; exit 1; }
	mkdir -p $(POWER_BAD_DIR)
	awk '/^\(DURATION / { sub(/[0-9]+/, int($$2 / 2)) } { print }' $(POWER_DIR)/idle.saif > $(POWER_BAD_DIR)/half_length.saif
	awk '/^   \(INSTANCE dut$$/ { dut = 1 } dut && /^    \(INSTANCE / { exit } { print }' $(POWER_DIR)/idle.saif \
	  > $(POWER_BAD_DIR)/top_only.saif
	printf '   )\n  )\n )\n)\n' >> $(POWER_BAD_DIR)/top_only.saif
	for case in half_length top_only; do \
	  rm -rf $(POWER_BAD_DIR)/$$case; \
	  $(MAKE) --no-print-directory -o $(POWER_DIR)/workload.saif VIEWS_DIR=$(POWER_BAD_DIR)/$$case POWER_VIEW_IDLE=$(POWER_BAD_DIR)/$$case.saif \
	    power-views > $(POWER_BAD_DIR)/$$case.log 2>&1 && { echo "the reports were written from $$case.saif"; exit 1; }; \
	  test ! -e $(POWER_BAD_DIR)/$$case/maxixe_tnr_power_sustained.rpt -a ! -e $(POWER_BAD_DIR)/$$case/maxixe_tnr_power_idle.rpt \
	    || { echo "a report of $$case.saif was left behind"; exit 1; }; \
	done
	grep '^POWER FAIL: the idle run lasts .* not the same length' $(POWER_BAD_DIR)/half_length/power.log
	grep '^POWER FAIL: .*top_only.saif annotates .* under 90%' $(POWER_BAD_DIR)/top_only/power.log
