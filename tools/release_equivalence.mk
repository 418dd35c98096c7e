# one-lane netlist against release 2.0's
# The grade's synthesized netlist must equal that of release 2.0 register by register, and its text
# must be the same, so that the released layouts still stand for this RTL. The release's sources are
# taken from its commit and synthesized in a folder of their own.
RELEASE_COMMIT := 81caeab
RELEASE_SOURCES := $(FLOW_DIR)/release_$(RELEASE_COMMIT)
RELEASE_NETLIST := $(RELEASE_SOURCES)/$(FLOW_RESULTS)/1_2_yosys.v
RELEASE_EQUIV_DIR := $(FLOW_DIR)/release_equivalence

.PHONY: check-release-netlist
check-release-netlist: $(FLOW_RESULTS)/1_synth.odb
	rm -rf $(RELEASE_SOURCES) $(RELEASE_EQUIV_DIR)
	mkdir -p $(RELEASE_SOURCES) $(RELEASE_EQUIV_DIR)/golden $(RELEASE_EQUIV_DIR)/candidate $(RELEASE_EQUIV_DIR)/libs
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_SOURCES)
	$(MAKE) -C $(RELEASE_SOURCES) GRADE=$(GRADE) FLOW_THREADS=$(FLOW_THREADS) synth > $(RELEASE_EQUIV_DIR)/synth.log 2>&1 \
	  || { tail -20 $(RELEASE_EQUIV_DIR)/synth.log; exit 1; }
	cp $(SYNTH_LIBS) $(RELEASE_EQUIV_DIR)/libs/
	cp $(RELEASE_NETLIST) $(RELEASE_EQUIV_DIR)/golden/maxixe_tnr.v
	cp $(FLOW_RESULTS)/1_2_yosys.v $(RELEASE_EQUIV_DIR)/candidate/maxixe_tnr.v
	cp tools/release_equivalence.yaml $(RELEASE_EQUIV_DIR)/job.yaml
	cd $$(realpath $(RELEASE_EQUIV_DIR)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep 'Verdict: EQUIVALENT' $(RELEASE_EQUIV_DIR)/run.log
	cmp $(RELEASE_EQUIV_DIR)/golden/maxixe_tnr.v $(RELEASE_EQUIV_DIR)/candidate/maxixe_tnr.v
	@echo 'RELEASE PASS: the $(GRADE) MHz netlist equals release 2.0 ($(RELEASE_COMMIT)) in text and register by register'

# The check must fail on the grade's netlist with its first nand2 turned into a nor2.
RELEASE_BAD_DIR := $(FLOW_DIR)/release_equivalence_bad

.PHONY: check-release-netlist-bad
check-release-netlist-bad: check-release-netlist
	rm -rf $(RELEASE_BAD_DIR)
	mkdir -p $(RELEASE_BAD_DIR)/candidate
	cp -r $(RELEASE_EQUIV_DIR)/golden $(RELEASE_EQUIV_DIR)/libs $(RELEASE_EQUIV_DIR)/job.yaml $(RELEASE_BAD_DIR)/
	sed '0,/sg13g2_nand2_1 \(_[0-9]*_\) (/s//sg13g2_nor2_1 \1 (/' $(RELEASE_EQUIV_DIR)/candidate/maxixe_tnr.v \
	  > $(RELEASE_BAD_DIR)/candidate/maxixe_tnr.v
	test $$(diff $(RELEASE_EQUIV_DIR)/candidate/maxixe_tnr.v $(RELEASE_BAD_DIR)/candidate/maxixe_tnr.v | grep -c '^>') -eq 1
	cd $$(realpath $(RELEASE_BAD_DIR)) && eqcheck --config job.yaml > run.log 2>&1; test $$? -eq 1
	grep -q 'Verdict: NOT-EQUIVALENT' $(RELEASE_BAD_DIR)/run.log
