ifndef FLOW_RESULTS
include mk/flow.mk
endif

CHECK_SIM := tools/checks/simulate.sh
CHECK_THREADS ?= 4
CHECK_TIMEOUT_S ?= 110
export CHECK_THREADS CHECK_TIMEOUT_S

# kit models of the cells, the clock gate and the SRAMs, read in place
CHECK_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_MODELS := $(CHECK_CELL_MODELS)/sg13g2_udp.v $(CHECK_CELL_MODELS)/sg13g2_stdcell.v \
	$(KIT_SRAM)/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	$(KIT_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_SRAM)/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad

# scan shift through every chain of the final netlist
SCAN_DIR := $(BUILD_DIR)/scan
SCAN_NETLIST ?= $(FINAL_RESULTS)/6_final.v
SCAN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.rpt

# $(1) folder, $(2) netlist
scan-chains = python3 tests/scan/scan_chains.py --chains $(SCAN_CHAINS) --netlist $(2) \
	--include $(1)/scan_chains.svh > $(1)/chains.txt; status=$$?; cat $(1)/chains.txt; exit $$status
scan-run = $(CHECK_SIM) $(1) scan_shift_tb SCAN $(CHECK_MODELS) $(2) $(1) tests/scan/scan_shift_tb.sv

scan-sim:
	mkdir -p $(SCAN_DIR)/final
	$(call scan-chains,$(SCAN_DIR)/final,$(SCAN_NETLIST))
	$(call scan-run,$(SCAN_DIR)/final,$(SCAN_NETLIST))

# Swapping the scan inputs of two neighbouring flops takes one flop out of the chain, so the check
# must fail on that chain alone, one shift early.
SCAN_BAD_DIR := $(SCAN_DIR)/swapped
SCAN_BAD_CHAIN := 3
SCAN_BAD_POSITION := 400

scan-sim-bad:
	mkdir -p $(SCAN_BAD_DIR)
	python3 tests/cases/scan_swap/swap_scan_inputs.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --chain $(SCAN_BAD_CHAIN) --position $(SCAN_BAD_POSITION) --out $(SCAN_BAD_DIR)/maxixe_tnr.v
	$(call scan-chains,$(SCAN_BAD_DIR),$(SCAN_BAD_DIR)/maxixe_tnr.v)
	$(call scan-run,$(SCAN_BAD_DIR),$(SCAN_BAD_DIR)/maxixe_tnr.v) > $(SCAN_BAD_DIR)/result.log 2>&1; \
	  status=$$?; cat $(SCAN_BAD_DIR)/result.log; test $$status -ne 0
	length=$$(sed -n 's/^chain $(SCAN_BAD_CHAIN): \([0-9]*\) flops.*/\1/p' $(SCAN_BAD_DIR)/chains.txt); \
	  grep -qE "^SCAN FAIL chain $(SCAN_BAD_CHAIN): .* after $$((length - 1)) shifts, expected $${length}\$$" \
	  $(SCAN_BAD_DIR)/result.log
	grep -qE '^SCAN FAIL chain $(SCAN_BAD_CHAIN): .* first at position $(SCAN_BAD_POSITION)$$' $(SCAN_BAD_DIR)/result.log
	test $$(grep '^SCAN FAIL' $(SCAN_BAD_DIR)/result.log | grep -vc '^SCAN FAIL chain $(SCAN_BAD_CHAIN): ') -eq 0
	@echo "PASS scan-sim-bad: chain $(SCAN_BAD_CHAIN) alone failed, one flop short"

# unknown control outputs after reset, on the rtl or on a patched copy of it
XCHECK_DIR := $(BUILD_DIR)/xcheck
XCHECK_PATCH ?=
XCHECK_BAD_PATCH := tests/cases/xcheck_skid_reset/skid_valid_reset.patch

# $(1) patch or nothing, $(2) folder
# A patch names its files as a/rtl/NAME and b/rtl/NAME. Only those are copied, and the run reads
# the copies in place of the originals.
xcheck-patched = $(if $(1),$(shell sed -n 's|^+++ b/||p' $(1)))
xcheck-sources = $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(call xcheck-patched,$(1))),$(2)/$(file),$(file)))

define xcheck-copy
	rm -rf $(2)/rtl
	mkdir -p $(2)/rtl
	$(if $(1),cp $(call xcheck-patched,$(1)) $(2)/rtl/)
	$(if $(1),patch -s -p1 -d $(2) < $(1))
endef

xcheck-run = $(CHECK_SIM) $(2) xcheck_tb XCHECK $(addprefix -D,$(RTL_DEFINES)) $(CHECK_MODELS) \
	$(call xcheck-sources,$(1),$(2)) tests/xcheck/xcheck_tb.sv

XCHECK_RUN_DIR := $(XCHECK_DIR)/$(if $(XCHECK_PATCH),$(basename $(notdir $(XCHECK_PATCH))),design)

xcheck:
	$(call xcheck-copy,$(XCHECK_PATCH),$(XCHECK_RUN_DIR))
	$(call xcheck-run,$(XCHECK_PATCH),$(XCHECK_RUN_DIR))

# Without the reset of head_valid every skid starts unknown, so both output TVALIDs must fail
# while the resets are still asserted.
XCHECK_BAD_DIR := $(XCHECK_DIR)/bad

xcheck-bad:
	$(call xcheck-copy,$(XCHECK_BAD_PATCH),$(XCHECK_BAD_DIR))
	$(call xcheck-run,$(XCHECK_BAD_PATCH),$(XCHECK_BAD_DIR)) > $(XCHECK_BAD_DIR)/result.log 2>&1; \
	  status=$$?; cat $(XCHECK_BAD_DIR)/result.log; test $$status -ne 0
	grep -q '^XCHECK FAIL m_state_tvalid is x .* phase reset$$' $(XCHECK_BAD_DIR)/result.log
	grep -q '^XCHECK FAIL m_filt_tvalid is x .* phase reset$$' $(XCHECK_BAD_DIR)/result.log
	@echo "PASS xcheck-bad: both output TVALIDs unknown"
