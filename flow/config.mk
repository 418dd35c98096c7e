export DESIGN_NAME = maxixe_tnr
export PLATFORM = ihp-sg13g2
export FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# design
export SDC_FILE ?= $(abspath constraints/func.sdc)
export TIMING_SDC := $(SDC_FILE)
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v

# macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# corners
export CORNERS = slow fast

# floorplan
# The outline was frozen with the RTL, so that a new synthesis cannot move it. The core is whole
# rows and sites, and the die is exactly 3:2 around it. The two-lane derivative has an outline of
# its own, derived by the same rule from its own synthesis.
OUTLINE_DIE_1 = 0 0 2659.23 1772.82
OUTLINE_CORE_1 = 19.20 11.34 2640.00 1761.48
OUTLINE_DIE_2 = 0 0 2755.62 1837.08
OUTLINE_CORE_2 = 16.32 11.34 2739.36 1825.74
LANES ?= 1
export DIE_AREA = $(OUTLINE_DIE_$(LANES))
export CORE_AREA = $(OUTLINE_CORE_$(LANES))
export MAKE_TRACKS = $(FLOW_SCRIPTS)tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)floorplan.tcl
export MACRO_PLACE_HALO = 40 40

# scan
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)scan.tcl

# power grid
export PDN_TCL = $(FLOW_SCRIPTS)pdn.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)clock_root.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)scan_chains.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)place.tcl
# The two-lane derivative moves each port buffer that global placement left farther than
# PORT_BUFFER_DISTANCE um from its pin back beside the pin, before the first repair. The one-lane
# builds keep the placement of their release.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)port_buffers.tcl
PORT_BUFFER_DISTANCE_2 = 100
export PORT_BUFFER_DISTANCE = $(PORT_BUFFER_DISTANCE_$(LANES))

# clock tree
# Clock nets keep the kit's fanout limit of 8, so leaf clusters hold eight sinks at most. No buffer
# distance is given: a fixed one made the builder use inverter pairs and pad every branch to 36 levels.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)clock_trunk.tcl
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)clock_repair.tcl
export HOLD_SLACK_MARGIN = 0.1
# A macro whose reads have less setup slack than this after the tree is clocked ahead of its
# capture registers, by a tap higher up its gated branch and, where that is not enough, by delay
# cells in front of the capture registers' leaf gates.
export MACRO_READ_SLACK = 0.25
export MACRO_CAPTURE_DELAYS = 3
# The two-lane derivative takes a macro's tap only from a net whose driver lies within
# MACRO_TAP_DISTANCE of the macro, and gives each macro a clock driver of its own beside its pins
# where the tree left the driver farther than MACRO_DRIVER_DISTANCE. The one-lane builds keep the
# tree of their release, whose farthest macro clock driver stands 487 um from its pins at 100 MHz.
MACRO_TAP_DISTANCE_2 = 500
MACRO_DRIVER_DISTANCE_2 = 100
export MACRO_TAP_DISTANCE = $(MACRO_TAP_DISTANCE_$(LANES))
export MACRO_DRIVER_DISTANCE = $(MACRO_DRIVER_DISTANCE_$(LANES))

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)route_layers.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)route_fill.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# eco
# The routed database is repaired where timing fails by the extracted wires of each corner, which
# the ECO reads as sign-off does. With those the layout program's hold slack differs from sign-off's
# by a few picoseconds (run record Speed grade of 125 MHz), so the margin is the 0.03 ns that covers
# the new buffers' wires, for the SRAM inputs as for every other path.
export ECO_HOLD_SLACK_MARGIN = 0.03
