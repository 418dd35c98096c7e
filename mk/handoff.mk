ifndef FLOW_RESULTS
include mk/flow.mk
endif

.PHONY: check-handoff-layout check-handoff-layout-bad

# hand-off views as the chip reads them
# The views are not prerequisites, so that a stale view fails the check instead of being rebuilt.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CHECK = python3 scripts/check_handoff_layout.py --spec doc/specification.rst --design $(BUILD_DESIGN) --lanes $(LANES) \
	--tech-lef $(KIT_TECH_LEF) $(foreach lef,$(KIT_TECH_LEF) $(SYNTH_LEFS),--lef $(lef)) \
	$(foreach library,$(SLOW_VIEW_LIBS),--liberty $(library)) --timer $(PNR_EXE)

# every check with the slow parasitics, and the typical and fast parasitics against the netlist
check-handoff-layout:
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_CHECK) --lef-view $(VIEWS_DIR)/maxixe_tnr.lef --netlist $(VIEWS_DIR)/maxixe_tnr.v \
	  --spef $(VIEWS_DIR)/maxixe_tnr_slow.spef --timer-log $(HANDOFF_DIR)/timer_slow.log
	for corner in typ fast; do \
	  $(HANDOFF_CHECK) --checks netlist,parasitics --lef-view $(VIEWS_DIR)/maxixe_tnr.lef --netlist $(VIEWS_DIR)/maxixe_tnr.v \
	    --spef $(VIEWS_DIR)/maxixe_tnr_$$corner.spef --timer-log $(HANDOFF_DIR)/timer_$$corner.log || exit 1; \
	done

# broken copies of the views, each of which must fail its own items and nothing else
HANDOFF_BAD_DIR := $(HANDOFF_DIR)/bad
HANDOFF_BAD_PIN := s_raw_tvalid
HANDOFF_BAD_SUPPLY := VSS

# $(1) case, $(2) items, $(3) further options
handoff-bad-run = $(HANDOFF_CHECK) --checks $(2) $(3) > $(HANDOFF_BAD_DIR)/$(1).log; \
	status=$$?; cat $(HANDOFF_BAD_DIR)/$(1).log; test $$status -eq 1

check-handoff-layout-bad:
	mkdir -p $(HANDOFF_BAD_DIR)
	python3 tests/cases/handoff_layout/make_bad_views.py --lef $(VIEWS_DIR)/maxixe_tnr.lef \
	  --spef $(VIEWS_DIR)/maxixe_tnr_slow.spef --out $(HANDOFF_BAD_DIR) --pin $(HANDOFF_BAD_PIN) --supply $(HANDOFF_BAD_SUPPLY)

	$(call handoff-bad-run,pin_side,sides,--lef-view $(HANDOFF_BAD_DIR)/pin_side.lef)
	grep -q '^FAIL  sides .* pins on the wrong side: $(HANDOFF_BAD_PIN) (east, not west)$$' $(HANDOFF_BAD_DIR)/pin_side.log
	grep -q '^FAIL  sides .*window west, .*: 35 pins (table 36)' $(HANDOFF_BAD_DIR)/pin_side.log
	grep -q '^FAIL  sides .*window east, .*: 37 pins (table 36)' $(HANDOFF_BAD_DIR)/pin_side.log
	test $$(grep -c '^FAIL' $(HANDOFF_BAD_DIR)/pin_side.log) -eq 3

	$(call handoff-bad-run,top_metal2,chip_layers,--lef-view $(HANDOFF_BAD_DIR)/top_metal2.lef)
	grep -q '^FAIL  chip_layers  obstructions on TopMetal2$$' $(HANDOFF_BAD_DIR)/top_metal2.log
	test $$(grep -c '^FAIL' $(HANDOFF_BAD_DIR)/top_metal2.log) -eq 1

	$(call handoff-bad-run,no_supply,supply,--lef-view $(HANDOFF_BAD_DIR)/no_supply.lef)
	grep -q '^FAIL  supply .*, missing $(HANDOFF_BAD_SUPPLY)$$' $(HANDOFF_BAD_DIR)/no_supply.log
	test $$(grep -c '^FAIL' $(HANDOFF_BAD_DIR)/no_supply.log) -eq 1

	$(call handoff-bad-run,no_net,parasitics,--lef-view $(VIEWS_DIR)/maxixe_tnr.lef \
	  --netlist $(VIEWS_DIR)/maxixe_tnr.v --spef $(HANDOFF_BAD_DIR)/no_net.spef)
	grep -q '^FAIL  parasitics .*; loaded: $(HANDOFF_BAD_PIN) ($(HANDOFF_BAD_PIN), [1-9][0-9]* loads)$$' \
	  $(HANDOFF_BAD_DIR)/no_net.log
	test $$(grep -c '^FAIL' $(HANDOFF_BAD_DIR)/no_net.log) -eq 1
	@echo "PASS check-handoff-layout-bad: each broken view failed on its own items"
