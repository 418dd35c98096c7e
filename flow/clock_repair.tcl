# pclk insertion delay matched to clk
# The tester shifts both clocks from one edge, so the chain between their domains and every
# crossing is timed in shift mode as if they were one clock. pclk's own tree is short, so delay
# cells at its port bring its registers to the mean arrival of clk's.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_match.tcl

# port budgets from the built tree
# The constraints are read again with the tree marked as built, so that port delays count from the
# mean clock arrival. scan_en is left free here, so that shift paths get their hold repair too.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro clock drivers beside their pins, in the builds that set a distance
if { [info exists ::env(MACRO_DRIVER_DISTANCE)] && $::env(MACRO_DRIVER_DISTANCE) ne "" } {
  source $::env(FLOW_SCRIPTS)/macro_clock_drivers.tcl
}

# macro clocks ahead of their capture registers
source $::env(FLOW_SCRIPTS)/macro_clock_lead.tcl

# macro clocks against their capture registers
source $::env(FLOW_SCRIPTS)/macro_clocks.tcl

# port buffers beside their pins stay, in the builds that set a distance
source $::env(FLOW_SCRIPTS)/port_buffers_keep.tcl

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
