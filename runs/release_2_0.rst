Release 2.0
===========

Release 2.0 is built from commit 81caeab. It adds a speed grade of 125 MHz (``clk`` at 8 ns) to the
100 MHz grade, from the same RTL as release 1.1 and the same flow, chosen by ``make GRADE=125``.
Against release 1.1 the flow clocks a macro ahead of its capture registers where its reads lack
0.25 ns of setup slack, which happens only at 8 ns, and the ECO reads sign-off's parasitics of
each corner with a hold margin of 0.03 ns (specification, section Timing budgets; run record Speed
grade of 125 MHz; design review, findings 30 to 38).

Whole run of a clean checkout
-----------------------------

``make signoff`` in a fresh clone of 81caeab, with ``build/`` empty, 8 threads for the flow and
10 jobs for each sign-off run, rebuilt both grades one after the other and ran the sign-off and the
project's own checks on each (runs ``release_2_0`` and ``release_2_0_125``, 1 hour 51 minutes in
all). Both sign-off runs passed every check but the mutant check, whose figures are the two rows
that release 1.1 lists in ``signoff/pending`` (and their copies for the configuration of 125 MHz):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 166 s
   PASS  ir           2 of 2 items passed, 573 s
   PASS  lvs          11 of 11 items passed, 951 s
   PASS  drc          3 of 3 items passed, 968 s
   OPEN  mutants      0 of 2 items passed, 1024 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: ...]
           fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent) [open: 12 of 20 ...]
   SIGNOFF OPEN maxixe_tnr (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

   PASS  slack        39 of 39 items passed, 177 s
   PASS  ir           2 of 2 items passed, 709 s
   PASS  lvs          11 of 11 items passed, 1027 s
   PASS  drc          3 of 3 items passed, 1070 s
   OPEN  mutants      0 of 2 items passed, 1075 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: ...]
           fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent) [open: 12 of 20 ...]
   SIGNOFF OPEN maxixe_tnr_125 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed on both grades, and each bad input failed as it must: ``SCAN
PASS`` (8 chains, 7,141 flops), ``POWER PASS`` (idle 6.71% and 6.57% of the sustained run, limit
15%), ``FLOORPLAN PASS``, ``HANDOFF PASS`` for the slow, typical and fast SPEF, and
``check-handoff-timing: passed``, and ``XCHECK PASS`` once, since it reads only the RTL. The
``make`` target ended with status 0.

================================  ====================  ====================
Figure                            100 MHz               125 MHz
================================  ====================  ====================
setup slack, slow corner          +1.719 ns             +0.261 ns
hold slack, fast corner           +0.082 ns             +0.087 ns
cells synthesized                 31,566                31,497
cells placed, fill aside          38,769                39,022
cell area                         743,608 um2           741,934 um2
utilization, placed               56.5%                 56.5%
static IR drop                    0.037%                0.043%
power (sign-off's workload run)   28.29 mW              34.26 mW
sustained power, typical          23.31 mW              28.16 mW
idle over sustained, cells        6.71%                 6.57%
register clock skew, slow         0.179 ns              0.905 ns
router violations, DRC markers    0, 0                  0, 0
coverage, lines and branches      99.4%, 99.1%          99.4%, 99.1%
mutants, all and control          83.3%, 60%            83.3%, 60%
================================  ====================  ====================

The kit's extra DRC rules were started on layouts whose DEF files equal these byte for byte, and
had not ended when the session ended (run record The kit's extra DRC rules, section Release 2.0).

The macro clocks that were built
--------------------------------

At 100 MHz every macro's reads kept more than the 0.25 ns, so no macro was moved and the tree is
built as in release 1.1. At 125 MHz the tree step's report reads:

.. code-block:: text

   macro                tap                          before    after  arrival
   u_col_prof0.u_macro  clknet_0__00667_             -0.398    0.342    1.599
   u_col_prof1.u_macro  clknet_0__00667_              0.030    0.359    1.535
   u_row_prof.u_macro   clknet_leaf_0__00618_         0.105    0.299    1.279
   u_sd_line0.u_macro   clknet_0__00657_             -0.416    0.367    1.344
   u_sd_line1.u_macro   clknet_0__00657_             -0.331    0.415    1.333
   u_st_line0.u_macro   clknet_0__00640_             -0.244    0.377    1.422
   u_st_line1.u_macro   clknet_0__00640_             -0.344    0.338    1.419
   delay ahead of u_matcher.u_column_capture_gate.u_cell: 3 x sg13g2_dlygate4sd1_1
   delay ahead of u_motion.g_port\[0\].u_cg_capture.u_cell: 1 x sg13g2_dlygate4sd1_1
   delay ahead of u_motion.g_port\[1\].u_cg_capture.u_cell: 1 x sg13g2_dlygate4sd1_1
   delay ahead of u_profile.u_capture_gate.u_cell: 3 x sg13g2_dlygate4sd1_1
   delay ahead of u_smoother.g_port\[0\].u_cg_capture.u_cell: 1 x sg13g2_dlygate4sd1_1
   delay ahead of u_smoother.g_port\[1\].u_cg_capture.u_cell: 1 x sg13g2_dlygate4sd1_1
   delay ahead of u_smoother.g_port\[2\].u_cg_capture.u_cell: 1 x sg13g2_dlygate4sd1_1
   delay ahead of u_smoother.g_port\[3\].u_cg_capture.u_cell: 1 x sg13g2_dlygate4sd1_1

Read slacks in ns before and after the move, and the macro clock's arrival in ns, at the slow
corner with placement parasitics. The registers' mean ``clk`` arrival was 1.874 ns in the sign-off
run, so the macros are clocked 0.27 to 0.60 ns ahead of it, and further ahead of the delayed
capture registers. The tree step's hold repair added 198 buffers at 100 MHz and 227 at 125 MHz,
and the ECO 198 and 3, and 60 and 172 (functional and shift rounds).

Worst paths
-----------

From the runs' timing reports (``setup.rpt`` and ``hold.rpt`` of each mode and corner, which give
the five worst paths of each group). Slacks in ns.

Setup, func, slow corner:

========  ====================================  ==========================================  =======
grade     start                                 end                                         slack
========  ====================================  ==========================================  =======
100 MHz   ``u_st_line1.u_macro`` A_DOUT[31]     ``u_smoother.g_port[1].capture[31]``        +1.719
125 MHz   ``u_smoother.record_height[0][1]``    ``u_ref_skid.s_ready``                      +0.261
125 MHz   ``u_smoother.record_height[0][1]``    ``u_raw_skid.s_ready``                      +0.296
125 MHz   ``u_row_prof.u_macro`` A_DOUT[6]      ``u_matcher.row_capture[6]``                +0.317
========  ====================================  ==========================================  =======

At 100 MHz the five worst are bits of the smoother's capture register of port A of ``u_st_line1``,
as in release 1.1, and the next group is the reset recovery (+4.42). At 125 MHz the input
permission into the skids' TREADY registers comes first, then the row profile's reads into the matcher,
and the next group is the reset recovery (+1.13).

Hold, fast corner, func and scan shift alike:

========  ====================================  ==========================================  =======
grade     start                                 end                                         slack
========  ====================================  ==========================================  =======
100 MHz   ``u_matcher.write_lane[0]``           ``u_row_prof.u_macro``                      +0.082
100 MHz   ``u_smoother.write_word[31]``         ``u_st_line0.u_macro``                      +0.088
125 MHz   ``u_profile.write_data[12]``          ``u_col_prof1.u_macro``                     +0.087
125 MHz   ``u_profile.read_issued``             ``u_profile.u_capture_gate.u_cell``         +0.088
========  ====================================  ==========================================  =======

The thinnest hold paths end on SRAM inputs in both grades, and at 125 MHz also on the enable of
the profile unit's capture gate, which three delay cells put later (design review, finding 34).

Not run here: the kit's extra DRC rules, which were started apart and did not finish (run record
The kit's extra DRC rules); the density rules and metal fill.
