# whole sign-off from a clean build
# Every step runs even when an earlier one fails, so that one run shows every miss; the target
# fails at the end if any step failed.
SIGNOFF_THREADS ?= 12
SIGNOFF_OUT ?= build/signoff/maxixe_tnr$(GRADE_SUFFIX)
# the whole run writes its figures to runs/signoff.csv, which is committed after each change
SIGNOFF_FLAGS ?= --record

.PHONY: signoff signoff-rebuild signoff-run signoff-checks signoff-extra
signoff:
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

signoff-checks: scan-sim scan-sim-bad xcheck xcheck-bad power-estimate power-views-bad signoff-floorplan \
	check-handoff-layout check-handoff-layout-bad check-handoff-timing check-handoff-timing-bad

signoff-floorplan:
	python3 scripts/check_floorplan.py --def $(FINAL_RESULTS)/6_final.def --config flow/config.mk \
	  --stage route --netlist $(FLOW_RESULTS)/1_2_yosys.v

# the kit's extra DRC rules on the final layout, apart from the whole run because they take hours
SIGNOFF_EXTRA_OUT ?= build/signoff/maxixe_tnr_extra
signoff-extra:
	signoff run signoff/maxixe_tnr_extra.toml --only drc -j 4 --out $(SIGNOFF_EXTRA_OUT)
