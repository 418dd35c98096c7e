# simulator of the activity runs
POWER_SIM_EXE := poppy
POWER_SIM_THREADS ?= 4

# kit models of the cells and SRAMs
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POWER_SIM_MODELS := $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v \
	$(KIT_SRAM)/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	$(KIT_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_SRAM)/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# the bench under a top that traces the design
POWER_TRACE_TOP := maxixe_tnr_power
POWER_SCOPE := $(POWER_TRACE_TOP)/bench/dut

# $(1) layout database, $(2) netlist
# The netlist is replaced only when its text changes, so that a new database with the same cells
# and nets does not repeat the simulations.
define write-power-netlist
	printf '%s\n' 'read_db $(abspath $(1))' 'write_verilog $(abspath $(2)).new' > $(2).tcl
	$(PNR_EXE) -exit -no_init $(2).tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	cmp -s $(2).new $(2) && rm $(2).new || mv $(2).new $(2)
endef

# $(1) netlist, $(2) build folder
# Nets whose names begin with an underscore are traced too, because most of the netlist's nets are
# named so. FUNCTIONAL takes the kit models without their timing.
define build-power-bench
	mkdir -p $(2)
	$(POWER_SIM_EXE) verilate --binary --timing --trace-saif --trace-underscore -DFUNCTIONAL \
	  -j $(POWER_SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style $(addprefix -I,$(POWER_BENCH_INCLUDES)) \
	  --top-module $(POWER_TRACE_TOP) -Mdir $(2) -o bench \
	  $(POWER_SIM_MODELS) $(1) $(POWER_BENCH_FILES) tools/power/power_trace.sv \
	  > $(2)/build.log 2>&1 || { tail -30 $(2)/build.log; exit 1; }
endef

# $(1) bench, $(2) plusargs of the run, $(3) activity file
# A run counts only when the last line that the bench printed is BENCH PASS, as sign-off reads it.
# The simulator's closing report starts its lines with "- ".
define run-power-bench
	rm -f $(3) $(3).new
	$(1) $(2) +period_ns=$(POWER_PERIOD_NS) +activity=$(abspath $(3)).new > $(3:.saif=.log) 2>&1 \
	  || { tail -20 $(3:.saif=.log); exit 1; }
	test "$$(grep -v -e '^- ' -e '^\s*$$' $(3:.saif=.log) | tail -1)" = "BENCH PASS" \
	  || { tail -20 $(3:.saif=.log); echo "run $(2) did not pass"; exit 1; }
	! grep -q -e 'BENCH FAIL' -e '%Error' $(3:.saif=.log) || { tail -20 $(3:.saif=.log); exit 1; }
	mv $(3).new $(3)
endef
