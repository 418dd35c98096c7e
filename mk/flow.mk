DESIGN := maxixe_tnr

# speed grade and lane count
# The 100 MHz grade builds under build/, the 125 MHz grade under build/grade_125/ and the two-lane
# derivative, at 100 MHz only, under build/lanes2/. Every tool that make starts reads the clk period
# of the grade from CLK_PERIOD and the lane count from LANES. Each build has its own design
# description, whose defines synthesis and equivalence pass to the RTL.
GRADE ?= 100
GRADE_PERIOD_100 := 10.0
GRADE_PERIOD_125 := 8.0
CLK_PERIOD := $(GRADE_PERIOD_$(GRADE))
ifeq ($(CLK_PERIOD),)
$(error GRADE must be 100 or 125, not $(GRADE))
endif
export CLK_PERIOD
LANES ?= 1
ifeq ($(filter 1 2,$(LANES)),)
$(error LANES must be 1 or 2, not $(LANES))
endif
ifeq ($(LANES)-$(GRADE),2-125)
$(error the two-lane derivative is built at GRADE=100 only)
endif
export LANES
GRADE_SUFFIX := $(if $(filter 100,$(GRADE)),,_$(GRADE))
BUILD_SUFFIX := $(GRADE_SUFFIX)$(if $(filter 2,$(LANES)),_lanes2)
BUILD_DIR := build$(if $(GRADE_SUFFIX),/grade_$(GRADE))$(if $(filter 2,$(LANES)),/lanes2)
BUILD_DESIGN := design$(BUILD_SUFFIX).json
RTL_DEFINES := $(shell python3 -c 'import json; print(*(f"{name}={value}" for name, value in \
	json.load(open("$(BUILD_DESIGN)")).get("defines", {}).items()))')

FLOW_DIR ?= $(BUILD_DIR)/flow
FLOW_THREADS ?= 8
RTL_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
FLOW_SDC ?= constraints/func.sdc

KIT_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_TECH_LEF := $(KIT_CELLS)/lef/sg13g2_tech.lef
SRAMS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
SYNTH_LIBS := $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(SRAMS),$(KIT_SRAM)/lib/$(sram)_slow_1p08V_125C.lib)
SYNTH_LEFS := $(KIT_CELLS)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(KIT_SRAM)/lef/$(sram).lef)

include tools/flow.mk

FLOW_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/$(DESIGN)/base
FLOW_REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/$(DESIGN)/base
FLOW_SUMS := $(FLOW_DIR)/sums
FLOORPLAN_FILES := flow/config.mk flow/floorplan.tcl flow/tracks.tcl flow/scan.tcl flow/pdn.tcl
PLACE_FILES := flow/config.mk flow/clock_root.tcl flow/scan_chains.tcl flow/place.tcl flow/port_buffers.tcl flow/port_buffer_list.tcl
CTS_FILES := flow/config.mk flow/clock_trunk.tcl flow/clock_repair.tcl flow/clock_match.tcl flow/macro_clocks.tcl \
	flow/macro_clock_lead.tcl flow/macro_clock_drivers.tcl flow/port_buffers_keep.tcl \
	flow/port_buffer_list.tcl
ROUTE_FILES := flow/config.mk $(wildcard flow/route*.tcl)
FINISH_FILES := flow/config.mk

# A stage is redone only when the content of its inputs changes: each sum file is rewritten only
# when the sums of those inputs differ, and the stage's database depends on it alone.
define update-sum
	mkdir -p $(@D)
	sha256sum $(1) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: synth floorplan place cts route gds eco views picture flow-force
flow-force:

# The grade's period and the lane count enter the sums of synthesis and floorplan, because the
# constraints, the RTL and the outline take them from the environment, where the sums of their
# files do not see them.
$(FLOW_SUMS)/period.txt: flow-force
	@mkdir -p $(@D)
	@echo 'CLK_PERIOD $(CLK_PERIOD)' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_SUMS)/lanes.txt: flow-force
	@mkdir -p $(@D)
	@echo 'LANES $(LANES) RTL_DEFINES $(RTL_DEFINES)' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

BUILD_SETTINGS := $(FLOW_SUMS)/period.txt $(FLOW_SUMS)/lanes.txt

$(FLOW_SUMS)/synth.sum: flow-force $(BUILD_SETTINGS)
	@$(call update-sum,$(RTL_FILES) $(FLOW_SDC) $(TOOL_FILES) $(BUILD_SETTINGS))

$(FLOW_SUMS)/floorplan.sum: flow-force $(BUILD_SETTINGS) | $(FLOW_RESULTS)/1_synth.odb
	@$(call update-sum,$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_SDC) $(FLOORPLAN_FILES) $(BUILD_SETTINGS))

$(FLOW_SUMS)/place.sum: flow-force | $(FLOW_RESULTS)/2_floorplan.odb
	@$(call update-sum,$(FLOW_SUMS)/floorplan.sum $(PLACE_FILES))

$(FLOW_SUMS)/cts.sum: flow-force | $(FLOW_RESULTS)/3_place.odb
	@$(call update-sum,$(FLOW_SUMS)/place.sum $(CTS_FILES))

$(FLOW_SUMS)/route.sum: flow-force | $(FLOW_RESULTS)/4_cts.odb
	@$(call update-sum,$(FLOW_SUMS)/cts.sum $(ROUTE_FILES))

$(FLOW_SUMS)/finish.sum: flow-force | $(FLOW_RESULTS)/5_route.odb
	@$(call update-sum,$(FLOW_SUMS)/route.sum $(FINISH_FILES))

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_SUMS)/synth.sum
	mkdir -p $(FLOW_RESULTS)
	$(call run-synthesis,$(FLOW_RESULTS)/1_2_yosys.v,$(FLOW_REPORTS))
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_SUMS)/floorplan.sum
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_SUMS)/place.sum
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_SUMS)/cts.sum
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_SUMS)/route.sum
	$(ORFS) do-route

# the final database, its reports and the merged GDS
$(FLOW_RESULTS)/6_final.gds: $(FLOW_SUMS)/finish.sum
	$(ORFS) do-finish
	$(ORFS) do-gds

# timing repair on the routed database, as a variant of its own
ECO_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/$(DESIGN)/eco
ECO_HOLD_MARGIN := $(shell sed -n 's/^export ECO_HOLD_SLACK_MARGIN = //p' flow/config.mk)

$(FLOW_SUMS)/eco.sum: flow-force | $(FLOW_RESULTS)/6_final.gds
	@$(call update-sum,$(FLOW_SUMS)/finish.sum flow/eco.tcl flow/parasitics.tcl constraints/scan_shift.sdc)

# The functional round repairs setup and hold, the shift round the hold of paths between clk and
# pclk, which functional timing leaves out.
ECO_RUN = KIT_CELLS=$(KIT_CELLS) ECO_SLOW_LIBS='$(SLOW_VIEW_LIBS)' ECO_FAST_LIBS='$(FAST_VIEW_LIBS)' \
	HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' \
	$(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/eco.tcl

# $(1) DEF, $(2) SPEF, $(3) corner
eco-parasitics = PARASITICS_LEFS='$(KIT_TECH_LEF) $(SYNTH_LEFS)' PARASITICS_DEF=$(1) PARASITICS_RULES=$(KIT_RCX_RULES) \
	PARASITICS_CAP_FACTOR=$(VIEW_CAP_FACTOR_$(3)) PARASITICS_SPEF=$(2) \
	openroad -exit -no_init -no_splash -threads 1 flow/parasitics.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# $(1) database, $(2) DEF, $(3) constraints, $(4) setup repair, $(5) result, $(6) log
define eco-round
	$(call eco-parasitics,$(2),$(basename $(5))_slow.spef,slow)
	$(call eco-parasitics,$(2),$(basename $(5))_fast.spef,fast)
	ECO_DATABASE=$(1) ECO_SDC=$(3) ECO_SETUP=$(4) ECO_RESULT=$(5) \
	ECO_SLOW_SPEF=$(basename $(5))_slow.spef ECO_FAST_SPEF=$(basename $(5))_fast.spef \
	  $(ECO_RUN) > $(6) 2>&1 || { tail -30 $(6); exit 1; }
endef

$(ECO_RESULTS)/6_final.gds: $(FLOW_SUMS)/eco.sum
	mkdir -p $(ECO_RESULTS)
	$(call eco-round,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.def,$(FLOW_RESULTS)/6_final.sdc,1,$(ECO_RESULTS)/eco_func.odb,$(ECO_RESULTS)/eco_func.log)
	$(call eco-round,$(ECO_RESULTS)/eco_func.odb,$(ECO_RESULTS)/eco_func.def,$(abspath constraints/scan_shift.sdc),0,$(ECO_RESULTS)/6_1_fill.odb,$(ECO_RESULTS)/eco_scan_shift.log)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
gds: $(FLOW_RESULTS)/6_final.gds
eco: $(ECO_RESULTS)/6_final.gds

# hand-off views
# They come from the database after the ECO rounds, or from FINAL_RESULTS.
VIEWS_DIR := $(BUILD_DIR)/views
FINAL_RESULTS ?= $(ECO_RESULTS)
KIT_CELL_LIBS := $(KIT_CELLS)/lib
SLOW_VIEW_LIBS := $(KIT_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(SRAMS),$(KIT_SRAM)/lib/$(sram)_slow_1p08V_125C.lib)
TYP_VIEW_LIBS := $(KIT_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,$(SRAMS),$(KIT_SRAM)/lib/$(sram)_typ_1p20V_25C.lib)
FAST_VIEW_LIBS := $(KIT_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(SRAMS),$(KIT_SRAM)/lib/$(sram)_fast_1p32V_m55C.lib)
VIEW_TIMER ?= sta
VIEW_RUN = VIEW_DATABASE=$(FINAL_RESULTS)/6_final.odb VIEW_DIR=$(VIEWS_DIR) \
	FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/views.tcl

# parasitics of each corner
# OpenROAD extracts them with the kit's rules, as sign-off does, because the layout program's own
# extraction of the same layout gives other values. Sign-off scales the capacitance by corner.
VIEW_CORNERS := slow typ fast
VIEW_CAP_FACTOR_slow := 1.12
VIEW_CAP_FACTOR_typ := 1.0
VIEW_CAP_FACTOR_fast := 0.88
KIT_RCX_RULES := $(KIT_CELLS)/rcx_patterns.rules

$(VIEWS_DIR)/maxixe_tnr_%.spef: $(FINAL_RESULTS)/6_final.gds flow/parasitics.tcl
	mkdir -p $(VIEWS_DIR)
	PARASITICS_LEFS='$(KIT_TECH_LEF) $(SYNTH_LEFS)' PARASITICS_DEF=$(FINAL_RESULTS)/6_final.def \
	PARASITICS_RULES=$(KIT_RCX_RULES) PARASITICS_CAP_FACTOR=$(VIEW_CAP_FACTOR_$*) PARASITICS_SPEF=$@ \
	  openroad -exit -no_init -no_splash -threads 1 flow/parasitics.tcl > $(VIEWS_DIR)/parasitics_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/parasitics_$*.log; rm -f $@; exit 1; }

VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/maxixe_tnr_$(corner).spef)

$(VIEWS_DIR)/maxixe_tnr.lef $(VIEWS_DIR)/maxixe_tnr.v &: $(FINAL_RESULTS)/6_final.gds flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW_KIND=abstract $(VIEW_RUN) > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }

# one file a mode, with every port delay as a number
$(VIEWS_DIR)/maxixe_tnr_%.sdc: constraints/%.sdc $(VIEW_SPEFS) flow/views.tcl
	VIEW_KIND=constraints VIEW_MODE=$* VIEW_SDC=$(abspath $<) VIEW_LIBERTY_SLOW='$(SLOW_VIEW_LIBS)' \
	  VIEW_LIBERTY_TYP='$(TYP_VIEW_LIBS)' VIEW_LIBERTY_FAST='$(FAST_VIEW_LIBS)' \
	  $(VIEW_RUN) > $(VIEWS_DIR)/constraints_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/constraints_$*.log; exit 1; }

# timing models of each mode at slow and fast, from that corner's parasitics
# The model script times the flat block in OpenSTA, as sign-off does, to bound the arcs.
# $(1) mode, $(2) corner, $(3) Liberty of the corner
define timing-model
$(VIEWS_DIR)/maxixe_tnr_$(1)_$(2).lib: $(VIEWS_DIR)/maxixe_tnr_$(2).spef $(VIEWS_DIR)/maxixe_tnr_$(1).sdc flow/views.tcl \
	$(VIEWS_DIR)/maxixe_tnr.v scripts/bound_model.py scripts/bound_model.tcl
	VIEW_KIND=timing VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBERTY='$(3)' VIEW_MODEL=$$@.written \
	  $$(VIEW_RUN) > $(VIEWS_DIR)/timing_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/timing_$(1)_$(2).log; exit 1; }
	python3 scripts/bound_model.py --sdc $(VIEWS_DIR)/maxixe_tnr_$(1).sdc --model $$@.written --out $$@ \
	  --timer $$(VIEW_TIMER) --liberty $(3) --netlist $(VIEWS_DIR)/maxixe_tnr.v --spef $(VIEWS_DIR)/maxixe_tnr_$(2).spef
	rm $$@.written
endef
VIEW_MODES := func scan_shift
$(foreach mode,$(VIEW_MODES),$(eval $(call timing-model,$(mode),slow,$(SLOW_VIEW_LIBS))))
$(foreach mode,$(VIEW_MODES),$(eval $(call timing-model,$(mode),fast,$(FAST_VIEW_LIBS))))
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/maxixe_tnr_$(mode)_slow.lib $(VIEWS_DIR)/maxixe_tnr_$(mode)_fast.lib)

$(VIEWS_DIR)/maxixe_tnr.gds: $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

views: $(VIEWS_DIR)/maxixe_tnr.gds $(VIEWS_DIR)/maxixe_tnr.lef $(VIEWS_DIR)/maxixe_tnr.v $(VIEW_SPEFS) $(VIEW_MODELS) \
	$(VIEWS_DIR)/maxixe_tnr_func.sdc $(VIEWS_DIR)/maxixe_tnr_scan_shift.sdc

# hand-off timing against the sign-off run
# The views are not prerequisites, so that a stale view fails the check instead of being rebuilt.
# Readback and the flat side of the model check run in OpenSTA, as sign-off does. The layout program
# times an output delay with a reference pin from the pin's capture arrival, with reconvergence
# credit, and reads outputs up to 0.15 ns apart from sign-off. It still times each model against
# the flat block, since it wrote the models, and may read a model up to 20 ps below the flat block
# because the arcs are bounded by OpenSTA's arrivals (10.8 ps on scan_out[1] in release 1.1's build). In a top a model may read at most 1 ps more
# slack than the flat block, which covers the inputs' setup arcs (0.5 ps more at the slow corner).
.PHONY: check-handoff-timing check-handoff-timing-bad
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_TIMING_DIR := $(BUILD_DIR)/handoff_timing
HANDOFF_TIMER ?= $(VIEW_TIMER)
HANDOFF_TIMING = python3 scripts/check_handoff_timing.py --views $(VIEWS_DIR) --signoff $(HANDOFF_SIGNOFF) \
	--timer $(HANDOFF_TIMER) --layout-timer $(PNR_EXE) --jobs 4 \
	--liberty 'slow=$(SLOW_VIEW_LIBS)' --liberty 'typ=$(TYP_VIEW_LIBS)' --liberty 'fast=$(FAST_VIEW_LIBS)' \
	--readback-tolerance 0.001 --pin-tolerance 0.010 --extraction-tolerance 0.001 --handoff-tolerance 0.040 \
	--conversion-tolerance 0.001 --model-tolerance 0.020 0.003 --top-setup 0.050 0.001 --top-hold 0.250 0.001

check-handoff-timing:
	mkdir -p $(HANDOFF_TIMING_DIR)
	$(HANDOFF_TIMING) --work $(HANDOFF_TIMING_DIR)/views > $(HANDOFF_TIMING_DIR)/views.log 2>&1; \
	  status=$$?; cat $(HANDOFF_TIMING_DIR)/views.log; exit $$status

# broken inputs, each of which must fail with its own message
HANDOFF_TIMING_BAD := $(HANDOFF_TIMING_DIR)/bad

# $(1) case, $(2) options, $(3) expected message, $(4) mode if not func
handoff-timing-bad-run = $(HANDOFF_TIMING) --work $(HANDOFF_TIMING_BAD)/$(1) --modes $(or $(4),func) --corners slow $(2) \
	> $(HANDOFF_TIMING_BAD)/$(1).log 2>&1; status=$$?; cat $(HANDOFF_TIMING_BAD)/$(1).log; \
	test $$status -eq 1 && grep -q -e '$(strip $(3))' $(HANDOFF_TIMING_BAD)/$(1).log

check-handoff-timing-bad:
	mkdir -p $(HANDOFF_TIMING_BAD)
	python3 tests/cases/handoff_timing/make_bad_inputs.py --sdc $(VIEWS_DIR)/maxixe_tnr_func.sdc \
	  --model $(VIEWS_DIR)/maxixe_tnr_scan_shift_slow.lib --out $(HANDOFF_TIMING_BAD)
	$(call handoff-timing-bad-run,delay,--models --sdc func=$(HANDOFF_TIMING_BAD)/delay.sdc,\
	  ^FAIL func slow: m_filt_tvalid setup: .* +0.1000 beyond the reference-pin gap)
	grep -q '^FAIL func slow: the max output delay on m_filt_tvalid is 4.4, sign-off had 4.5$$' $(HANDOFF_TIMING_BAD)/delay.log
	$(call handoff-timing-bad-run,unparsed,--models --sdc func=$(HANDOFF_TIMING_BAD)/unparsed.sdc,\
	  ^FAIL .*unparsed.sdc. command [0-9]*: unparsed line: set_clock_latency)
	$(call handoff-timing-bad-run,missing_port,--models --sdc func=$(HANDOFF_TIMING_BAD)/missing_port.sdc,\
	  ^FAIL func slow: the hand-off constraints have no max input delay on s_raw_tlast (missing port))
	$(call handoff-timing-bad-run,arrival,--models func_slow --sdc func=$(HANDOFF_TIMING_BAD)/arrival.sdc,\
	  ^FAIL clock-port delays func slow: .* tolerance 0.001)
	$(call handoff-timing-bad-run,wrong_corner,--models func_slow --model func_slow=$(VIEWS_DIR)/maxixe_tnr_func_fast.lib,\
	  ^FAIL model func slow: .* at most 0.003 more and 0.02 less)
	$(call handoff-timing-bad-run,optimistic,--models scan_shift_slow --model scan_shift_slow=$(HANDOFF_TIMING_BAD)/optimistic.lib,\
	  ^FAIL model in a top scan_shift slow: scan_out\[6\] hold: .* at most 0.001 more and 0.25 less,scan_shift)
	test $$(grep -c '^FAIL' $(HANDOFF_TIMING_BAD)/optimistic.log) -eq 1
	mkdir -p $(HANDOFF_TIMING_BAD)/nominal
	cp $(FINAL_RESULTS)/6_final.spef $(HANDOFF_TIMING_BAD)/nominal/maxixe_tnr_slow.spef
	cp $(VIEWS_DIR)/maxixe_tnr_func.sdc $(HANDOFF_TIMING_BAD)/nominal/
	VIEW_KIND=timing VIEW_MODE=func VIEW_CORNER=slow VIEW_LIBERTY='$(SLOW_VIEW_LIBS)' VIEW_DATABASE=$(FINAL_RESULTS)/6_final.odb \
	  VIEW_DIR=$(HANDOFF_TIMING_BAD)/nominal VIEW_MODEL=$(HANDOFF_TIMING_BAD)/nominal/maxixe_tnr_func_slow.lib \
	  $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/views.tcl > $(HANDOFF_TIMING_BAD)/nominal_model.log 2>&1 \
	  || { tail -20 $(HANDOFF_TIMING_BAD)/nominal_model.log; exit 1; }
	$(call handoff-timing-bad-run,nominal,--models func_slow --spef slow=$(HANDOFF_TIMING_BAD)/nominal/maxixe_tnr_slow.spef \
	  --model func_slow=$(HANDOFF_TIMING_BAD)/nominal/maxixe_tnr_func_slow.lib,\
	  ^FAIL func slow: shift_x\[[0-9]*\] setup: .* with the hand-off parasitics against .* tolerance 0.001)
	grep -q '^FAIL model in a top func slow: .* at most 0.001 more and 0.05 less)$$' $(HANDOFF_TIMING_BAD)/nominal.log

# picture of the final layout, drawn by OpenROAD itself from the DEF
PICTURE := runs/layout$(BUILD_SUFFIX).png

$(PICTURE): $(FINAL_RESULTS)/6_final.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_TECH_LEF=$(KIT_TECH_LEF) PICTURE_LEFS='$(SYNTH_LEFS)' \
	PICTURE_DEF=$(FINAL_RESULTS)/6_final.def PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=640 \
	openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

picture: $(PICTURE)
