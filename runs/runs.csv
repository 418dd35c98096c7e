run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,commit
grid_core_metal5,floorplan (grid failed),,,,,,,a403e50 with the flow uncommitted
first_placement,detailed placement,1.45,0.00,-0.46,,,822673,a403e50 with the flow uncommitted
rtl_update_placement,detailed placement,1.43,0.00,-0.50,,,825055,a403e50 with the flow and RTL uncommitted
outline_3_2,detailed placement,1.41,0.00,-0.53,,,670343,63bf66b with the flow and RTL changes uncommitted
grid_core_metal5_gap,floorplan,,,,,,,63bf66b with the flow and RTL changes uncommitted
scan_stitch,detailed placement,1.41,0.00,-0.53,,,670343,63bf66b with the flow and RTL changes uncommitted
clock_tree_stock,clock tree,1.64,0.00,0.10,,,,63bf66b with the flow and RTL changes uncommitted
clock_tree_named_nets,clock tree,0.05,0.00,0.10,,,,63bf66b with the flow and RTL changes uncommitted
clock_tree,clock tree,1.65,0.00,0.10,,,,63bf66b with the flow and RTL changes uncommitted
first_route,GDS,1.74,0.00,-0.003,0,0,698789,63bf66b with the flow and RTL changes uncommitted
first_route_eco,GDS (ECO),1.70,0.00,0.13,0,0,712159,63bf66b with the flow and RTL changes uncommitted
tree_no_distance,clock tree,1.34,0.00,0.10,,,,7d385b3 with the flow changes uncommitted
tree_skew_bound,clock tree,1.36,0.00,0.10,,,,7d385b3 with the flow changes uncommitted
tree_trunk_400,clock tree,1.63,0.00,0.10,,,,7d385b3 with the flow changes uncommitted
shallow_clock_tree,clock tree,1.70,0.00,0.10,,,,7d385b3 with the flow changes uncommitted
shallow_clock_tree_eco,GDS (ECO),1.80,0.00,0.064,0,0,694291,7d385b3 with the flow changes uncommitted
signoff_first,whole sign-off,1.466,0.00,0.052,0,0,699277,84ad2e1
signoff_second,whole sign-off (PASS),1.466,0.00,0.052,0,0,699277,4eda9be
matcher_layout,GDS (ECO),1.577,0.00,0.064,0,0,700525,764f8b5 with the bench uncommitted
signoff_third,whole sign-off (FAIL: mutants),1.577,0.00,0.064,0,0,700525,4c547d8
signoff_fourth,whole sign-off (PASS),1.577,0.00,0.064,0,0,700525,ef131bb
extra_drc,DRC with the kit's extra rules (PASS),,,,,0,,83ffe2d (same DEF as ef131bb)
release_bars,whole sign-off with the release bars (PASS),1.577,0.00,0.064,0,0,700525,2d525a6 on the final build of ef131bb
release_1_0,whole sign-off from a clean checkout and three sign-off runs of its build (FAIL: mutants),1.577,0.00,0.064,0,0,700525,2d525a6
release_1_0_1,whole sign-off from a clean checkout (PASS),1.577,0.00,0.064,0,0,700525,07ea2db
smoother_first_placement,detailed placement,1.43,0.00,,,,,d6244be
smoother_first_route,GDS,1.72,0.00,0.027,0,0,742127,d6244be
smoother_eco_margin_003,GDS (ECO),1.719,0.00,0.0645,0,0,,d6244be
smoother_eco_margin_01,GDS (ECO),1.717,0.00,0.123,0,0,749511,ab358bf
release_1_1_first,whole sign-off from a clean checkout (FAIL: mutants; hand-off timing check failed once),1.717,0.00,0.123,0,0,749501,ea5baff
release_1_1,whole sign-off from a clean checkout (OPEN: mutants),1.717,0.00,0.123,0,0,749501,712277e
first_placement_125,detailed placement at 8.0 ns (release 1.1's flow),-0.539,,,,,718745,3ba96f2 with the constraints at 8.0 ns uncommitted
first_tree_125,clock tree and repair at 8.0 ns (no macro clock offset),-0.416,-125.98,,,,,3ba96f2 with the constraints at 8.0 ns uncommitted
first_route_125,GDS (ECO: own extraction and 0.1 ns hold margin; sign-off timing),0.114,0.00,0.114,0,0,,3ba96f2 with the flow uncommitted
eco_corner_parasitics_125,GDS (ECO: corner parasitics and 0.03 ns hold margin; sign-off timing),0.114,0.00,0.078,0,0,,06c1b0c
eco_corner_parasitics_100,GDS (ECO: corner parasitics and 0.03 ns hold margin; sign-off timing),1.241,0.00,0.072,0,0,,06c1b0c
read_slack_125,GDS (tree step by read slack; sign-off timing),0.261,0.00,0.087,0,0,741936,03f3dba
release_2_0,whole sign-off from a clean checkout (OPEN: mutants),1.719,0.00,0.082,0,0,743608,81caeab
release_2_0_125,whole sign-off from a clean checkout at 125 MHz (OPEN: mutants),0.261,0.00,0.087,0,0,741934,81caeab
lanes2_first_placement,detailed placement at two lanes (RTL of release 2.0 with TNR_LANES 2),1.176,0.00,,,,870280,4aaffd1 on the RTL of 2bae672
lanes2_first_route,global and detailed route at two lanes (tree without the macro clock drivers; layout program's slack),1.645,0.00,0.100,0,0,901566,4aaffd1 without MACRO_DRIVER_DISTANCE on the RTL of 2bae672
lanes2_first_gds,GDS at two lanes (macro clock drivers; ECO; sign-off timing),1.500,0.00,0.081,0,0,902769,4aaffd1 on the RTL of 2bae672
lanes2_rtl_gds,GDS at two lanes (RTL of the alternating state line mapping; ECO; sign-off timing),1.455,0.00,0.088,0,0,907126,d8933fe
lanes2_whole_signoff,whole sign-off of the two-lane derivative from a clean clone (OPEN: mutants in control logic),1.309,0.00,0.082,0,0,903789,52d8466
lanes2_port_buffers,GDS at two lanes (port buffers beside their pins; ECO; sign-off parasitics and timing alone),1.447,0.00,0.081,0,0,914888,2602e29 with the change of 73eca9c
release_2_1,whole sign-off from a clean checkout (OPEN: mutants),1.719,0.00,0.082,0,0,743608,73eca9c
release_2_1_125,whole sign-off from a clean checkout at 125 MHz (OPEN: mutants),0.261,0.00,0.087,0,0,741934,73eca9c
release_2_1_lanes2,whole sign-off from a clean checkout of the two-lane derivative (OPEN: mutants; floorplan check failed on the die-area goal),1.447,0.00,0.081,0,0,914888,73eca9c
lanes2_die_goal,whole sign-off of the derivative's release layout with the die-area goal in its configuration (OPEN: mutants; floorplan check passed),1.447,0.00,0.081,0,0,914888,520d357 on the layout of 73eca9c
extra_drc_standin,make extra-drc: the kit's whole DRC deck in tiles on the 100 MHz release layout (stand-in; PASS),,,,,0,,f3e16ea on the layout of 73eca9c
extra_drc_standin_125,make GRADE=125 extra-drc on the 125 MHz release layout (stand-in; PASS),,,,,0,,f3e16ea on the layout of 73eca9c
extra_drc_standin_lanes2,make LANES=2 extra-drc on the derivative's release layout (stand-in; PASS),,,,,0,,f3e16ea on the layout of 73eca9c
release_2_2,release run of the 100 MHz grade (OPEN: mutants),1.753,0.00,0.084,0,0,742351,f758d47
release_2_2_125,release run of the 125 MHz grade (OPEN: mutants),0.117,0.00,0.082,0,0,746865,f758d47
release_2_2_lanes2_port_cells,release run of the derivative before the port buffers were kept (OPEN: mutants; floorplan check failed on port_cells),1.535,0.00,0.080,0,0,909092,f758d47
release_2_2_lanes2,release run of the derivative with its port buffers kept (OPEN: mutants),1.567,0.00,0.078,0,0,906674,f5f8d85
extra_drc_standin_2_2,make EXTRA_DRC_JOBS=2 extra-drc on the 100 MHz layout of release 2.2 (stand-in; PASS),,,,,0,,f758d47
extra_drc_standin_2_2_125,make GRADE=125 EXTRA_DRC_JOBS=2 extra-drc on the 125 MHz layout of release 2.2 (stand-in; PASS),,,,,0,,f758d47
extra_drc_standin_2_2_lanes2,make LANES=2 EXTRA_DRC_JOBS=3 extra-drc on the derivative's layout of release 2.2 (stand-in; PASS),,,,,0,,f5f8d85
