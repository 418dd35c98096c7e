# synthesis and layout programs
SYNTH_EXE := gatesyn
# Without the layout program the stock flow would fall back to openroad, so a missing one must fail.
PNR_EXE := $(or $(shell command -v laypnr),laypnr-is-not-installed)

# synthesis
# Scan flip-flops are barred so that every one of them comes from the layout's swap, with its scan
# pins free for the chains. The clock-gate cells come only from the RTL's own instances.
SYNTH_EFFORT ?= high
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# $(1) netlist, $(2) report folder
define run-synthesis
	mkdir -p $(2)
	SYNTH_TOP='$(DESIGN)' SYNTH_RTL='$(abspath $(RTL_FILES))' SYNTH_SDC='$(abspath $(FLOW_SDC))' \
	SYNTH_DEFINES='$(RTL_DEFINES)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_TECH_LEF='$(KIT_TECH_LEF)' SYNTH_LEFS='$(SYNTH_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_THREADS='$(FLOW_THREADS)' \
	SYNTH_NETLIST='$(abspath $(1))' SYNTH_STAT='$(abspath $(2))/synth_cells.txt' \
	SYNTH_PATHS='$(abspath $(2))/synth_paths.txt' SYNTH_STAGES='$(abspath $(dir $(1)))/1_stages' \
	$(SYNTH_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(2)/synth.log || true
endef

# the stock flow on the layout program, with the project's settings
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
	SDC_FILE=$(abspath $(FLOW_SDC))

# what each stage reads of this folder
TOOL_FILES := tools/flow.mk tools/synth.tcl
