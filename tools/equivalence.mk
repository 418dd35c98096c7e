# equivalence of a netlist with the rtl
# The checker refuses inputs in its own folder and paths through links, so each run gets a real
# folder with its inputs one level below. The scan outputs are compared in neither design.
EQUIV_EXE := eqcheck
REF_EXE := gatesyn
SYNTH_STAGES ?= $(FLOW_RESULTS)/1_stages

# $(1) netlist, $(2) folder
define run-equivalence
	rm -rf $(2)
	mkdir -p $(2)/golden $(2)/candidate $(2)/libs
	cp $(SYNTH_LIBS) $(2)/libs/
	cp -r $(SYNTH_STAGES) $(2)/stages
	$(REF_EXE) ref --top $(DESIGN) $(foreach define,$(RTL_DEFINES),-D $(define)) \
	  $(foreach lib,$(notdir $(SYNTH_LIBS)),--lib $(2)/libs/$(lib)) \
	  --ignore-assertions --remove-port scan_out --findings $(2)/golden/findings.txt \
	  -o $(2)/golden/ref.v $(RTL_FILES) > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
	python3 scripts/strip_port.py --port scan_out $(1) > $(2)/candidate/$(DESIGN).v
	cp tools/equivalence.yaml $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep 'Verdict: EQUIVALENT' $(2)/run.log
endef
