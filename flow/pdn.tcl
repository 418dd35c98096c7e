# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with its supply pins on TopMetal1
# The rails climb straight to TopMetal1. Metal5 straps run along the rails, each one inside the
# 3.34 um gap between two rails and at most 1.4 um wide: a wider strap comes too close to the via
# stacks of both neighbouring rails, which then join nothing (PDN-0178). With this offset the upper
# edge of each strap lies on the middle of its gap, 0.47 um above the rail below, and the pitch is a
# whole number of rows, so every strap falls in a gap.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 151.2 -offset 20.19
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grid
# The SRAMs bring their supplies up on Metal4 only, as upright pins (VDD! in the band next to the
# pin edge, VDDARRAY! over the array, VSS! full height). Metal5 straps cross all of them, at a
# pitch that puts at least two VDD straps over the 47 um band of VDD!.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
