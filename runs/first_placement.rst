First placement at full size
============================

The whole RTL was synthesized at the slow corner against the functional constraints, then
floorplanned, swapped to scan flip-flops, given its power grid, and placed (global placement driven
by timing, then detailed placement). Every stage ran in under a minute on eight threads.

Synthesis
---------

======================  ==================================
Cells                   39,214 (7 of them macros)
Registers               7,680
Standard-cell area      671,379 um2
Macro area              1,848,949 um2
Estimated slack         +0.08 ns at 10 ns
======================  ==================================

Synthesis reported that the reset bypass in ``tnr_reset_sync`` (``test_mode ? rst_n_in : stage2``)
is built of gates ahead of the reset pins, so it can glitch if its select and an arm change together.
``test_mode`` is static in operation, but a multiplexer cell there would remove the hazard.

Floorplan
---------

The die is 2,716.43 x 1,817.62 um and the core 2,696.16 x 1,795.50 um, from 52% utilization of the
synthesized cells and macros at 3:2. Macros sit flush with the core edges in their rows, in R0 (north)
and MX (south and west), with 40 um halos, and every port lies on its side between the macros. The
scan swap replaced all 7,680 flip-flops. The grid reaches every supply pin of every macro
(``check_power_grid`` passes on VDD and VSS).

Placement
---------

Timing at the slow corner with ideal clocks, scan flip-flops, clock gates, 5% derates and 300 ps
setup uncertainty:

======================  ===========  =============
Figure                  Placed       Goal
======================  ===========  =============
Worst setup slack       +1.45 ns     -0.5 ns or better
Setup TNS               0.00 ns
Worst hold slack, fast  -0.46 ns     repaired after the clock tree
Standard cells          45,206
Standard-cell area      822,673 um2
Utilization             55.2%
======================  ===========  =============

Worst setup path of each unit (``3_place_units.rpt``):

===============  ========  ====================================================================
Unit             Slack/ns  Worst path
===============  ========  ====================================================================
u_matcher        1.451     u_col_prof1 B_DOUT[31] to capture_b1[31]
u_profile        1.536     u_col_prof0 A_DOUT[31] to capture0[31]
u_motion         1.556     u_sd_line1 A_DOUT[30] to g_port[1].capture[30]
u_smoother       1.557     u_st_line0 A_DOUT[0] to g_port[0].capture[0]
g_lane[0]        1.784     u_noise_gain gain[2] to product_low[28]
u_flow_ctrl      1.986     s_ref_tvalid to cg_config_en
g_lane[1]        2.045     u_noise_gain gain[10] to product_high[27]
u_state_skid     2.420     m_state_tready to s_ready
u_regs           2.662     cmd_addr[4] to ack_rdata[6]
===============  ========  ====================================================================

The four worst units all start at an SRAM output: 7.7 ns of clock to output (8.1 ns derated) into a
capture register beside the pins. These paths have no logic to remove, so their margin after the
clock tree depends on the macro clocks arriving no later than the capture registers'. The worst
logic path is the gain product of the noise-gain stage, with 1.8 ns to spare. No unit needs more
pipelining at this stage.

The same flow on a later revision of the RTL (38,785 cells from synthesis, a die of 2,716.97 x
1,817.98 um) placed with +1.43 ns of setup slack and -0.50 ns of hold slack, and the same units
lead.

Not checked yet
---------------

The scan chains are not stitched: each scan data input reads its own flip-flop until the stitching
by location after global placement is written, so the floorplan check's chain item fails. Hold, the
clock tree, routing, IR drop and power are later stages. The early sign-off run on the placed DEF
passed (lock, constrained, exceptions, sdc).
