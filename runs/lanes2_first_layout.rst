First layout at two lanes
=========================

The derivative ``maxixe_tnr_lanes2`` was first built with ``make LANES=2`` from the RTL
of release 2.0 with ``TNR_LANES`` = 2, in which every frame is locked, to try its outline,
floorplan and clock tree before the RTL of the new state line mapping landed (commit 525d9e4). It
was then built again from that RTL, with the outline derived again from its synthesis (section
Layout of the two-lane RTL). Every run used six threads.

Synthesis and outline
---------------------

Synthesis took 42 s and gave 41,457 cells, the seven macros included, with 710,226 um2 of
standard cells by the synthesis report and 710,421 um2 by the LEF sizes, which the floorplan check
counts. ``scripts/derive_outline.py`` on that netlist gave the outline of the specification,
section Two-lane derivative:

.. code-block:: text

   standard cells 710,421.062 um2, 7 macros 1,848,949.829 um2, 2,559,370.891 um2 in all
   core at 52%: 4,921,867 um2, 3:2 at 479.21 rows

     rows   sites              core (um)   ratio     used
      479   5,663    2718.24 x  1810.62  1.5013  52.002%  kept, nearer 3:2
      480   5,651    2712.48 x  1814.40  1.4950  52.004%

   top and bottom margins 3 rows (11.34 um), die 2749.95 x 1833.30 um, 5,041,483 um2
   side margins 31.71 um: west 33 sites (15.84 um), east 15.87 um

On the one-lane netlist of release 2.0 the script gives a core of 2,642.88 x 1,765.26 um against
the frozen 2,620.80 x 1,750.14 um, because that netlist has grown since the freeze (576,923 against
535,963 um2 by the synthesis report). The floorplan check finds it at 52.9% of the frozen core,
within 52 +- 2%.

First placement
---------------

Floorplan and placement took 23 s. The floorplan check passed every item but the die-area bound,
which the locked limits of the derivative do not hold yet (``check_floorplan_lanes2/die_area`` in
``signoff/pending``). The eight chains hold 1,001 or 1,002 flip-flops each, 8,013 in all. Global
placement ended with an overflow of 0.099. Worst setup paths by unit after detailed placement,
ideal clocks, slow corner (``3_place_units.rpt``):

.. code-block:: text

   unit                      slack/ns   failing under 0.5 endpoints  worst path
   u_ref_skid                   1.176         0         0       231  u_smoother.unit[4]$_DFFE_PP0P_/Q -> u_ref_skid.s_ready$_DFF_PP0_/D
   u_raw_skid                   1.179         0         0       181  u_smoother.unit[4]$_DFFE_PP0P_/Q -> u_raw_skid.s_ready$_DFF_PP0_/D
   u_profile                    1.410         0         0       651  u_col_prof0.u_macro/A_DOUT[8] -> u_profile.capture0[8]$_DFF_P_/D
   u_matcher                    1.410         0         0      5134  u_col_prof0.u_macro/A_DOUT[8] -> u_matcher.capture_a0[8]$_DFF_P_/D
   u_smoother                   1.450         0         0      3099  u_st_line0.u_macro/A_DOUT[15] -> u_smoother.g_port[0].capture[15]$_DFF_P_/D

The input permission into the TREADY registers comes first, then the macro reads. Both lanes'
noise-gain products keep +1.75 and +1.99 ns. The early sign-off run on the placed DEF took 51 s
and passed (``SIGNOFF PARTIAL``, 4 passed).

The picture of the placement shows the cells in the middle band and the centre channels, with the
north-west band above ``u_sd_line1`` and the band below it nearly empty west of x 200 um. The
named registers lie as the plan has them, motion in the west and the smoother in the east, except
that the noise gain of both lanes sits just east of the west band.

First route
-----------

The tree and routing took 39 s. With the tree of the one-lane block the clock drivers of the column
profiles stood 378 to 407 um (``u_col_prof0``) and 296 to 325 um (``u_col_prof1``) from their clock
pins, and the scaled-difference memories shared one leaf about 200 to 235 um from theirs. Global
routing started with 4,473 tracks of overflow on 2,429 gcell edges and cleared it in its extra
passes. The tightest area, at (1,584, 648) um, is at 90% of what detailed routing can fill, and the
layers are 16% used, against 12% in the one-lane block. Setup after the repair at global route
read +1.645 ns in the layout program, and detailed routing went from 326 violations in its first
pass to none. This layout was not carried to the ECO. Made again in a scratch folder to GDS
(``MACRO_DRIVER_DISTANCE`` empty on the command line, the same 326 violations), it reads as follows
in the layout program at the slow corner, with its own extraction:

.. code-block:: text

   max_delay/setup group clk
   u_matcher.capture_a1[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.15    9.54    1.61 (MET)
   u_matcher.capture_a1[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.15    9.53    1.61 (MET)
   u_matcher.capture_a1[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.15    9.53    1.61 (MET)
   u_matcher.capture_a1[4]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.15    9.53    1.62 (MET)
   u_matcher.capture_a1[6]$_DFF_P_/D (sg13g2_sdfrbpq_1)   11.15    9.53    1.62 (MET)
   min_delay/hold group clk
   u_st_line1.u_macro/B_DIN[0] (RM_IHPSG13_2P_1024x32_c2_bm_bist)    2.53    2.65    0.12 (MET)
   u_raw_skid.spare_data[20]$_DFF_P_/D (sg13g2_sdfrbpq_1)    1.72    1.86    0.14 (MET)
   u_st_line0.u_macro/B_DIN[10] (RM_IHPSG13_2P_1024x32_c2_bm_bist)    2.43    2.58    0.15 (MET)

Every setup path near the worst is a read of ``u_col_prof1`` into the matcher's capture register.

The macro clock drivers
-----------------------

A macro whose clock pins are driven from farther than 100 um now gets a buffer of its own beside
them (``flow/macro_clock_drivers.tcl``). A first version cloned the old driver onto its parent net
and removed it. That put the long wire on the parent, a ``sg13g2_buf_1`` for ``u_col_prof0``, and
made that macro's clock 0.26 ns later. Feeding the new buffer from the old driver leaves the wire on
the driver that the tree sized for it and costs about 0.1 ns. Five macros took a buffer:

.. code-block:: text

   clock pin                          arrival   capture     slack  driver                            x/um      y/um  distance
   u_col_prof0.u_macro/B_CLK            1.744     2.045     1.599  macro_clock_driver_0             376.4     440.5      76.4
   u_col_prof1.u_macro/B_CLK            1.765     2.032     1.562  macro_clock_driver_1            1394.0     440.5      77.8
   u_row_prof.u_macro/A_CLK             1.328     2.040     2.300  macro_clock_driver_2            1370.0    1442.0      44.5
   u_sd_line0.u_macro/A_CLK             1.783     2.047     1.746  macro_clock_driver_3             378.3    1393.0      48.7
   u_st_line0.u_macro/A_CLK             1.692     2.031     1.714  clkbuf_leaf_6__00639_           2390.8    1393.1      58.4

No read lacked ``MACRO_READ_SLACK``, so no macro clock was moved ahead and no tap was taken from
higher up the tree. The limit of 500 um on a moved macro's tap (``MACRO_TAP_DISTANCE``) was
therefore tried on a scratch copy of this layout with ``MACRO_READ_SLACK`` raised to 1.9 ns on the
command line, which moved five macro clocks. The step passed over every tap beyond 500 um, among
them the root-gate branch nets of the column profiles and state lines, which are the taps of
design review finding 35 in the 125 MHz grade:

.. code-block:: text

   [INFO FLW-0952] u_col_prof0.u_macro: tap clknet_2_0__f__00673_ at 1.446 ns, 399.7 um away, gives the reads 1.337 ns of slack
   [INFO FLW-0956] u_col_prof0.u_macro: tap clknet_leaf_0__00673_ passed over, 1094.4 um away
   [INFO FLW-0956] u_col_prof0.u_macro: tap clknet_0__00673_ passed over, 1474.5 um away
   [INFO FLW-0956] u_st_line0.u_macro: tap clknet_0__00639_ passed over, 1519.8 um away

The taps it took lay 158 to 378 um from their macros, and delay cells made up the rest, eight of
them.

Layout with the drivers
-----------------------

Global routing started with 4,716 tracks of overflow and cleared it. Detailed routing went from 353
violations to none. The ECO put in 98 hold buffers in the functional round and 41 in the shift
round, and took 2 min 50 s with the GDS. Sign-off's timing checks (``--only timing``, 3 min 52 s)
passed every item. Worst paths in functional mode, from sign-off's reports:

.. code-block:: text

   setup, slow corner
   1.5000 clk u_col_prof1.u_macro -> u_matcher.capture_a1[7]$_DFF_P_
   1.5018 clk u_col_prof1.u_macro -> u_matcher.capture_a1[5]$_DFF_P_
   1.5026 clk u_col_prof1.u_macro -> u_matcher.capture_a1[4]$_DFF_P_
   1.5033 clk u_col_prof1.u_macro -> u_matcher.capture_a1[6]$_DFF_P_
   1.5036 clk u_col_prof1.u_macro -> u_matcher.capture_a1[9]$_DFF_P_

   hold, fast corner
   0.0814 clk u_matcher.write_data[11]$_DFFE_PP0P_ -> u_row_prof.u_macro
   0.0842 clk u_smoother.plan_a_c9[3]$_DFF_P_ -> u_st_line0.u_macro
   0.0872 clk u_matcher.write_data[6]$_DFFE_PP0P_ -> u_row_prof.u_macro
   0.0881 clk u_matcher.write_data[8]$_DFFE_PP0P_ -> u_row_prof.u_macro
   0.0905 clk u_motion.tag[5][7]$_DFF_P_ -> u_sd_line1.u_macro

=============================  =============  =============  ==========================================
figure                         first route    with drivers   source
=============================  =============  =============  ==========================================
setup, slow                    +1.645 ns      +1.500 ns      layout program at global route; sign-off
hold, fast                     +0.100 ns      +0.081 ns      layout program; sign-off after the ECO
hold, slow                                    +0.227 ns      sign-off after the ECO
overflow after global route    0              0              router
violations after routing       0              0              router
standard-cell area             901,566 um2    902,769 um2    after routing; after the ECO, no fill
mean clk arrival, slow                        1.872 ns       sign-off
register clock skew                           0.211 ns       sign-off
=============================  =============  =============  ==========================================

Checks on this layout
---------------------

=================================================  ============================================================
check                                              result
=================================================  ============================================================
``make LANES=2 signoff-floorplan``                 every item but ``die_area`` passed (no bound yet)
``make LANES=2 scan-sim scan-sim-bad``             8 chains, 8,013 flops, 2,260 shifts passed; the swapped case
                                                   failed on chain 3 alone, one flop short
``make LANES=2 xcheck xcheck-bad``                 19 control outputs known over 92.5 us; the patched skid
                                                   failed on both output TVALIDs
``make LANES=2 check-handoff-layout``              passed at every corner, with the derivative's outline and
                                                   pin windows from the specification; the bad twin failed on
                                                   its own items
``make LANES=2 check-handoff-timing``              passed, against the ``--only timing`` run above, not a whole
                                                   sign-off; the bad twin failed on its own items
``make LANES=2 ci-equivalence``                    the placed netlist equals the RTL with ``TNR_LANES`` = 2;
                                                   without the define the reference is not equivalent
sign-off ``--only structure,crossings,rtl``        passed (13 min 45 s), with the one-lane lists of latches and
                                                   unread inputs
``make LANES=2 views``                             every view written in 52 min, most of it the two gate-level
                                                   runs for power; standard cells 12.58 mW sustained, 0.955 mW
                                                   idle, 7.59% against the limit of 15%
``make LANES=2 power-estimate power-views-bad``    7.59%, passed; both broken activity files refused
=================================================  ============================================================

The four-state testbench read the ID register against a one-lane value and failed at two lanes
until it took the lane count from ``TNR_LANES``.

The sustained figure is below the one-lane block's 15.64 mW (release 2.0), although the derivative
has more cells. Both runs last 260,004 cycles. Why the two-lane workload draws less was not examined.

CI
--

``make LANES=2 ci-early ci-floorplan`` on an empty build folder took 2 min 14 s (synthesis,
floorplan and placement, the early run and the floorplan check), with six threads. In ``make ci`` it
runs after the 125 MHz grade's placement, beside the simulations.

Layout of the two-lane RTL
--------------------------

The RTL with the alternating state line mapping and the write queue synthesized to 42,337 cells
(8,104 registers, 62 clock gates), 880 more than before, with 720,170 um2 of standard cells by the
LEF sizes. The floorplan check would have put it at 52.2% of the first outline, which is within
its tolerance, but the outline was derived again by the rule:

.. code-block:: text

   standard cells 720,169.834 um2, 7 macros 1,848,949.829 um2, 2,569,119.662 um2 in all
   core at 52%: 4,940,615 um2, 3:2 at 480.12 rows

     rows   sites              core (um)   ratio     used
      480   5,673    2723.04 x  1814.40  1.5008  51.999%  kept, nearer 3:2
      481   5,661    2717.28 x  1818.18  1.4945  52.001%

   top and bottom margins 3 rows (11.34 um), die 2755.62 x 1837.08 um, 5,062,294 um2
   side margins 32.58 um: west 34 sites (16.32 um), east 16.26 um

The flow through the ECO took 3 min 57 s. Placement, worst setup paths by unit, ideal clocks:

.. code-block:: text

   unit                      slack/ns   failing under 0.5 endpoints  worst path
   u_smoother                   1.386         0         0      3321  u_st_line1.u_macro/B_DOUT[0] -> u_smoother.g_port[3].capture[0]$_DFF_P_/D
   u_matcher                    1.432         0         0      5134  u_col_prof1.u_macro/A_DOUT[4] -> u_matcher.capture_a1[4]$_DFF_P_/D
   u_profile                    1.432         0         0       651  u_col_prof1.u_macro/A_DOUT[4] -> u_profile.capture1[4]$_DFF_P_/D
   u_motion                     1.438         0         0       899  u_regs.motion_shift[3]$_DFFE_PP0P_/Q -> u_motion.weight[6]$_DFF_P_/D
   u_raw_skid                   1.457         0         0       181  u_smoother.record_height[0][0]$_DFFE_PP0P_/Q -> u_raw_skid.s_ready$_DFF_PP0_/D

The paths that the queue and ``smooth`` drive into the state macros keep +2.79 ns (``u_st_line1``
B_MEN) and +3.19 ns (``u_st_line0`` B_WEN) there. The trunk now has three repeaters over 1,478 um,
because the pin placer put ``clk`` at x 1,953.12 um in the south-east window, 195 um east of its
place in the first layout. Four macros took a clock
driver of their own (column profiles 407.0 and 403.5 um away before, scaled-difference memories
235.4 and 233.4 um), and no macro clock was moved. Global routing started with 3,397 tracks of
overflow and cleared it, with the tightest area at (2,117, 662) um at 93%, in the smoother's corner
beside ``u_st_line1``. Detailed routing went from 303 violations to none, and the ECO put in 111 and
47 hold buffers. Sign-off's timing checks passed every item:

.. code-block:: text

   setup, slow corner
   1.4555 clk u_col_prof0.u_macro -> u_matcher.capture_a0[31]$_DFF_P_
   1.4571 clk u_col_prof0.u_macro -> u_matcher.capture_b0[30]$_DFF_P_
   1.4583 clk u_col_prof0.u_macro -> u_matcher.capture_a0[30]$_DFF_P_
   1.4614 clk u_col_prof0.u_macro -> u_matcher.capture_a0[29]$_DFF_P_
   1.4629 clk u_col_prof1.u_macro -> u_matcher.capture_a1[0]$_DFF_P_

   hold, fast corner
   0.0880 clk u_matcher.write_data[5]$_DFFE_PP0P_ -> u_row_prof.u_macro
   0.0881 clk u_matcher.write_data[7]$_DFFE_PP0P_ -> u_row_prof.u_macro
   0.0902 clk u_smoother.plan_a_c9[7]$_DFF_P_ -> u_st_line0.u_macro
   0.0916 clk u_smoother.plan_a_c9[8]$_DFF_P_ -> u_st_line0.u_macro
   0.0921 clk u_smoother.plan_b_c9[2]$_DFF_P_ -> u_st_line0.u_macro

=============================  ========================  ========================
figure                         locked RTL                two-lane RTL
=============================  ========================  ========================
cells, macros included         41,457                    42,337
die                            2,749.95 x 1,833.30 um    2,755.62 x 1,837.08 um
setup, slow (sign-off)         +1.500 ns                 +1.455 ns
hold, fast (sign-off)          +0.081 ns                 +0.088 ns
hold, slow (sign-off)          +0.227 ns                 +0.213 ns
first-route overflow           4,716 tracks              3,397 tracks
mean clk arrival, slow         1.872 ns                  1.958 ns
register clock skew            0.211 ns                  0.212 ns
standard-cell area, final      902,769 um2               907,126 um2
=============================  ========================  ========================

On this layout the floorplan check, the early run (52 s), the scan shift simulation (8,104 flops,
2,282 shifts), the four-state simulation, the hand-off layout check and equivalence of the placed
netlist with the RTL passed, and the bad cases of the scan, four-state and hand-off layout checks
failed as they must. ``make LANES=2 views`` took 39 min and gave 12.15 mW of standard-cell power
in the sustained run and 0.947 mW idle, 7.79% against the limit of 15%, and ``power-views-bad``
refused both broken activity files. The hand-off timing check failed:

.. code-block:: text

   FAIL model in a top func slow: s_raw_tvalid hold: 0.5476 ns against 0.8073 (-0.2598, at most 0.001 more and 0.25 less)
   FAIL model in a top scan_shift slow: s_raw_tvalid hold: 0.5476 ns against 0.8073 (-0.2598, at most 0.001 more and 0.25 less)

The timing model reads the hold of ``s_raw_tvalid`` 0.26 ns below the flat block at the slow
corner, against the 0.25 ns that the check allows. The same figure was 0.2205 ns in release 2.0
and 0.2364 ns on the first two-lane layout. Its bad twin failed too, because its optimistic case
then finds two failures where it expects one. Neither was mended, and the cause was not
examined.

The one-lane builds were made again with the changed scripts (``make synth``, ``make eco`` and
``make GRADE=125 eco``), on the RTL of release 2.0 and again on the two-lane RTL. Both synthesized
netlists and both final DEFs are byte for byte those of release 2.0 each time. In the 125 MHz grade's tree step the taps stand 497 to 1,464 um from their macros, as
released.

Not run on this layout: the whole sign-off, with its DRC, LVS, antenna, grid, IR drop, power,
bench, gate-level, mutant and equivalence checks, the kit's extra DRC rules and the whole ``make
ci``. The layout was not carried further, because the two waiting words of the write queue were
then written as two registers (commit 0c10022). The whole sign-off of the RTL with that change is
the run record First whole sign-off of the two-lane derivative.
