ifndef FLOW_RESULTS
include mk/flow.mk
endif

POWER_DIR := build/power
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
POWER_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

include tools/power/power.mk

.PHONY: power-estimate power-estimate-bad

# copy of the layout
# Every later step reads this copy, so that the netlist, the activity and the power come from one
# database even while the flow rewrites its own. The checkout's commit is noted at the copy.
$(POWER_DIR)/layout.odb $(POWER_DIR)/layout.txt &: $(POWER_DB) $(POWER_SPEF)
	mkdir -p $(POWER_DIR)
	cp $(POWER_DB) $(POWER_DIR)/layout.odb
	$(if $(POWER_SPEF),cp $(POWER_SPEF) $(POWER_DIR)/layout.spef,rm -f $(POWER_DIR)/layout.spef)
	{ echo "commit      $$(git describe --always --dirty)"; echo "copied      $(POWER_DB) $(POWER_SPEF)"; \
	  sha256sum $(POWER_DIR)/layout.odb $(if $(POWER_SPEF),$(POWER_DIR)/layout.spef) | sed 's/^/sha256      /'; } > $(POWER_DIR)/layout.txt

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
