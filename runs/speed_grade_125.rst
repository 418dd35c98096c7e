Speed grade of 125 MHz
======================

Release 1.1's RTL, outline and macro placement were taken to ``clk`` at 8.0 ns with the 100 MHz
constraints otherwise unchanged (scan, clock gates, OCV and uncertainty in), to find what the
faster grade needs. The runs below are the ones that decided the timing plan of the
specification, section Timing budgets. Each ran the whole flow from synthesis on eight threads in
about five minutes.

First placement at 8.0 ns
-------------------------

Release 1.1's flow at 8.0 ns (commit 3ba96f2, the constraints' clock and bounds set to 8.0 ns in a
scratch copy). Detailed placement, ideal clocks, slow corner, worst slack by unit:

.. code-block:: text

   unit                      slack/ns   failing under 0.5 endpoints  worst path
   u_matcher                   -0.539       192       192      5134  u_col_prof1.u_macro/A_DOUT[31] -> u_matcher.capture_a1[31]$_DFF_P_/D
   u_profile                   -0.539        64        64       651  u_col_prof1.u_macro/A_DOUT[31] -> u_profile.capture1[31]$_DFF_P_/D
   u_smoother                  -0.447       128       128      2520  u_st_line1.u_macro/B_DOUT[15] -> u_smoother.g_port[3].capture[15]$_DFF_P_/D
   u_motion                    -0.443        64        64       837  u_sd_line1.u_macro/A_DOUT[31] -> u_motion.g_port[1].capture[31]$_DFF_P_/D
   u_flow_ctrl                  0.309         0         6       132  s_ref_tvalid -> u_flow_ctrl.cg_match_en$_DFF_PP1_/D
   u_raw_skid                   0.327         0         1       181  u_smoother.record_height[0][1]$_DFFE_PP0P_/Q -> u_raw_skid.s_ready$_DFF_PP0_/D
   ports                        0.676         0         0       137  u_matcher.shift_y[3]$_DFFE_PP0P_/Q -> shift_y[3]
   g_lane[0]                    0.721         0         0      1109  u_motion.weight[1]$_DFF_P_/Q -> g_lane[0].u_recursion.part_low[24]$_DFF_P_/D

Every failing endpoint is a macro read into its capture register. The input permission into the
skids' TREADY registers comes next, then the lane arithmetic and the ports.

After the clock tree and its timing repair the same classes read as follows (propagated clocks,
placement parasitics):

==========================  =========  ===============================================================
class                       slack/ns   worst path
==========================  =========  ===============================================================
macro reads                 -0.416     ``u_sd_line0`` A_DOUT[8] to ``u_motion.g_port[0].capture[8]``
input permission            -0.290     ``u_smoother.record_height[0][1]`` to ``u_raw_skid.s_ready``
lane arithmetic             +0.423     ``g_lane[0].u_noise_gain.gain[2]`` to ``product_low[28]``
smoother                    +0.465     ``u_regs.kernel_c1[3]`` to ``u_smoother.part_low[0][0][20]``
matcher                     +0.486     ``u_matcher.h_sum[0]`` to ``h_best_sum[1]``
into the macros             +0.487     ``u_smoother.unit[1]`` to ``u_col_prof0`` A_MEN
output ports                +0.369     ``u_ref_skid.s_ready`` to ``s_ref_tready``
==========================  =========  ===============================================================

Setup missed by 0.416 ns, with a total of -126 ns. On the worst read the macro clock arrived at
1.855 ns and the capture register's at 1.806 ns, so the capture register was clocked before the
macro, and the read of 7.857 ns left no room.

The macro clock offset
----------------------

The offset is built by ``flow/macro_clock_lead.tcl`` after the tree (specification, section Timing
budgets). The script went through four steps, each judged after the tree's timing repair:

==============================================================  =========  ==========
clock tree step                                                 worst/ns   total/ns
==============================================================  =========  ==========
no offset (release 1.1's flow)                                  -0.416     -126.0
offset 0.5 ns, taps only, best tap by measured arrival          -0.241     -23.7
offset 0.5 ns, delay in front of the column profiles' gates     -0.036     -0.68
offset 0.6 ns                                                   -0.024     -0.22
offset 0.65 ns, tolerance 0.02 ns (committed, f8b994f)          +0.114     0
==============================================================  =========  ==========

A first version that estimated the new buffer's delay instead of measuring it took taps whose wire
made the pins later than the target, and one that tapped a root gate's output directly slowed the
whole profile branch by about 1 ns, because ``sg13g2_slgcp_1`` cannot drive the wire. The committed
script measures each tap and never takes a root gate's output. The taps bring the column profiles
only 0.37 and 0.44 ns ahead (they lie at the south edge, 1.4 mm from their root gate), so their
capture registers' gates get delay cells, two each at 8 ns. The tree step's report on the build of
f8b994f at 8.0 ns:

.. code-block:: text

   macro                tap                         capture   target   before    after     lead
   u_col_prof0.u_macro  clknet_0__00667_              2.379    1.301    1.735    1.605    0.773
   u_col_prof1.u_macro  clknet_0__00667_              2.412    1.334    1.842    1.542    0.870
   u_row_prof.u_macro   clknet_leaf_0__00618_         1.985    1.323    1.440    1.281    0.704
   u_sd_line0.u_macro   clknet_0__00657_              2.093    1.323    1.832    1.352    0.741
   u_sd_line1.u_macro   clknet_0__00657_              2.114    1.461    1.923    1.335    0.779
   u_st_line0.u_macro   clknet_3_0__f__00640_         2.069    1.353    1.741    1.384    0.685
   u_st_line1.u_macro   clknet_3_0__f__00640_         2.024    1.344    1.830    1.363    0.661
   delay ahead of u_matcher.u_column_capture_gate.u_cell: 2 x sg13g2_dlygate4sd1_1
   delay ahead of u_profile.u_capture_gate.u_cell: 2 x sg13g2_dlygate4sd1_1

With the offset the input permission met too (+0.17 ns after the tree), so no RTL change was made.

First route at 8.0 ns
---------------------

With the offset of 0.65 ns the first route at 8.0 ns had no overflow after global routing's own
passes, 228 violations in the first pass of detailed routing and none at its end, and +0.099 ns
of setup after global routing's repair. The ECO of release 1.1 (the layout program's own
extraction, hold margin 0.1 ns) put in 656 hold buffers in the functional round and 224 in the
shift round, and sign-off's timing checks (``--only timing``) passed with +0.114 ns of setup and
+0.114 ns of hold. The worst setup path is a state line read, ``u_st_line1`` A_DOUT[3] into the
smoother's capture register of port B.

The ECO's hold margin
---------------------

Release 1.1 raised the ECO's hold margin from 0.03 to 0.1 ns for every path because the SRAM
inputs came out at +0.065 to +0.07 ns, which cost 956 hold buffers against 125. To see where the
ECO's timing model needs a margin, the hold slack of every endpoint with less than 0.6 ns at the
fast corner was read on the routed layout above in the layout program's timer, once with the
ECO's parasitics and once with sign-off's own fast parasitics of the same layout:

============================================  ================  ===================================
parasitics of the ECO                         endpoints         ECO's hold slack minus sign-off's
============================================  ================  ===================================
layout program's nominal extraction           13,909 registers  -0.028 to +0.063 ns, median +0.004
(release 1.1)                                 472 SRAM inputs   -0.002 to +0.059 ns, median +0.020
                                              137 ports         +0.003 to +0.026 ns
OpenROAD's extraction with sign-off's         14,060 registers  -0.0001 to +0.0001 ns
capacitance factors (committed, 06c1b0c)      473 SRAM inputs   0
                                              137 ports         0
============================================  ================  ===================================

The old model read hold up to 63 ps better than sign-off, on registers as on SRAM inputs, because
it timed the fast corner with the nominal capacitance where sign-off takes 0.88 times it. The ECO
now reads each corner's parasitics as sign-off extracts them, and a margin of 0.03 ns remains for
the wires of the buffers that it adds.

============================  ======================  ======================  =======================
ECO                           hold buffers, func      hold buffers, shift     sign-off hold (fast)
============================  ======================  ======================  =======================
own extraction, 0.1 ns        656                     224                     +0.114 ns
corner parasitics, 0.1 ns     807                     185                     not run
corner parasitics, 0.03 ns    60                      180                     +0.078 ns
============================  ======================  ======================  =======================

At 100 MHz, on the build of 06c1b0c, the ECO put in 118 and 9 hold buffers (release 1.1: 899 and
57), and sign-off's timing checks passed with +1.241 ns of setup and +0.072 ns of hold. The
clock-tree step's own hold repair keeps the flow's margin of 0.1 ns and added 216 buffers at
100 MHz and 191 at 125 MHz. The final netlists hold 416 and 478 cells named as hold buffers,
against 1,272 in release 1.1.

The tree step by read slack
---------------------------

A review of the plan found that the offset had been taken against the capture registers' late clock
arrival, while the setup check takes their early one, so that 0.65 ns of offset left the worst read
only +0.117 ns after the tree, and that the step had moved every macro of the 100 MHz grade too
(design review, findings 30 and 31). The step now times each macro's reads and moves its clock
until their worst setup slack reaches 0.25 ns, and leaves a macro alone whose reads already have
it. On the build of 03f3dba:

.. code-block:: text

   [INFO FLW-0952] u_st_line1.u_macro: tap clknet_4_0__f__00640_ at 1.444 ns gives the reads -0.004 ns of slack
   [INFO FLW-0952] u_st_line1.u_macro: tap clknet_3_0__f__00640_ at 1.260 ns gives the reads 0.124 ns of slack
   [INFO FLW-0952] u_st_line1.u_macro: tap clknet_0__00640_ at 0.969 ns gives the reads 0.145 ns of slack
   [INFO FLW-0951] 7 macro clocks moved for 0.25 ns of read slack, 12 delay cells ahead of capture gates.

At 8 ns every macro takes the first buffer below its root gate, and the taps alone leave the
reads -0.22 to +0.36 ns, so delay cells follow: three in front of each of the column profiles'
two capture gates and one in front of each of the six capture gates of the motion and smoother
ports. After the tree the reads keep +0.30 to +0.44 ns and the worst path of the tree step is
+0.299 ns. At 100 MHz every macro was kept, with read slacks of +1.62 to +1.95 ns, so that grade's
tree is the one of release 1.1.

Sign-off's timing checks (``--only timing``) passed at 8 ns with +0.261 ns of setup and
+0.087 ns of hold. The worst paths of each class on that layout, timed with sign-off's
parasitics in the layout program's timer:

=========================  ==============  ==============================================================
class                      setup (slow)    worst path
=========================  ==============  ==============================================================
input permission           +0.260 ns       ``u_smoother.record_height[0][1]`` to ``u_ref_skid.s_ready``
macro reads                +0.317 ns       ``u_row_prof`` A_DOUT[6] to ``u_matcher.row_capture[6]``
leaf-gate enables          +0.334 ns       ``s_ref_tvalid`` to ``u_ref_skid.u_cg_spare``
input ports                +0.396 ns       ``s_ref_tvalid`` to ``u_flow_ctrl.cg_match_en``
lane arithmetic            +0.703 ns       ``gain[9]`` to ``product_high[27]`` of the noise gain
into the macros            +0.837 ns       ``u_smoother.record_height[0][1]`` to ``u_st_line0`` B_MEN
smoother                   +0.855 ns       ``u_regs.kernel_c1[3]`` to ``u_smoother.part_low[0][0][20]``
matcher                    +0.875 ns       ``u_matcher.capture_b0[1]`` to ``h_term[2][14]``
output ports               +0.890 ns       ``u_matcher.shift_y[6]`` to ``shift_y[6]``
reset recovery             +1.129 ns       ``u_reset_sync.stage2`` to ``u_regs.weight_shadow[106]``
=========================  ==============  ==============================================================

At the fast corner the thinnest hold paths end on an SRAM input (+0.087 ns, ``u_profile.write_data``
into ``u_col_prof1`` B_DIN) and on the enable of the delayed capture gate of the profile unit
(+0.088 ns, ``u_profile.read_issued``), and the root-gate enables keep +0.457 ns. The ECO put in 60
and 172 hold buffers at 8 ns, and at 100 MHz, with release 1.1's tree and the new ECO, 198 and 3
(release 1.1: 899 and 57), with setup at +1.716 ns in the ECO's own reading. The final netlists hold
552 (125 MHz) and 517 (100 MHz) cells named as hold buffers, against 1,272 in release 1.1.

Not run here: the whole sign-off, the bench on these netlists and the hand-off checks, which the
release run covers (run record Release 2.0).
