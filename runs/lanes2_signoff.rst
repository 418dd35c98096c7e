First whole sign-off of the two-lane derivative
===============================================

``make LANES=2 signoff-grade`` ran in a clean clone of commit 52d8466, the derivative's frozen RTL
and outline, with ``SIGNOFF_THREADS=10`` and ``FLOW_THREADS=8``, beside the kit's extra DRC rules
on release 2.0's layouts. It rebuilt the derivative from synthesis to the ECO and the hand-off
views in 47 minutes and ran the whole sign-off (``--record``) in 28 minutes, then the project's
own checks. It is a run of the derivative alone, not the release run of release 2.1, which must
build all three builds from one clean checkout.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1355 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
           note: all: set aside by rule, without proof, and redrawn: 31.
   PASS  lvs          11 of 11 items passed, 1370 s
   PASS  drc          3 of 3 items passed, 1505 s
   PASS  rtl          7 of 7 items passed, 1659 s
   SIGNOFF OPEN maxixe_tnr_lanes2 (not signed off): 28 passed; open: mutants; not applicable:
   frozen, rebuilt, levels, faults, record

Every check passed but the mutant figure in control logic, 13 of 20 against 14, whose seven
survivors are those of the one-lane draw and stand in ``signoff/pending``
(``maxixe_tnr_lanes2:mutants:control``). The draw over all modules caught 26 of 30 with survivor
31 set aside, so its 'tool:' row was not needed in this run.

.. list-table:: Figures of the run
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - setup slack, slow corner
     - +1.309 ns
   * - hold slack, fast corner (slow corner)
     - +0.082 ns (+0.233 ns)
   * - cells, synthesized (placed)
     - 42,330 (50,492)
   * - die, core
     - 2,755.62 x 1,837.08 um, 2,723.04 x 1,814.40 um
   * - placed utilization
     - 55.7%
   * - static IR drop, worst rail
     - 0.017% (0.21 mV)
   * - DRC, LVS, router violations
     - 0 markers, passed, 0
   * - line overhead, state latency, shift
     - 13 cycles, 12 cycles, 1 cycle per row and column
   * - width-decrease wait
     - 0 cycles
   * - coverage
     - 99.45% of lines, 98.92% of branches
   * - mutants
     - 86.7% over all modules, 65% in control logic
   * - sign-off's power of the workload
     - 19.58 mW

Worst setup paths at the slow corner (``timing/func/slow_1p08V_125C/setup.rpt``):

.. code-block:: text

   1.3086 u_smoother.record_height[0][0] -> u_raw_skid.s_ready
   1.3182 u_smoother.record_height[0][0] -> u_ref_skid.s_ready
   1.4245 u_st_line1.u_macro -> u_smoother.g_port[1].capture[6]
   1.4257 u_st_line1.u_macro -> u_smoother.g_port[1].capture[1]
   1.4259 u_st_line1.u_macro -> u_smoother.g_port[1].capture[12]

The input permission into the TREADY registers comes first, as in the one-lane block, and the
reads of ``u_st_line1`` follow. No macro read lacked ``MACRO_READ_SLACK``, so no macro clock was
moved ahead. Worst hold paths at the fast corner (``timing/func/fast_1p32V_m40C/hold.rpt``):

.. code-block:: text

   0.0823 g_lane[1].u_noise_gain.scaled[7] -> u_sd_line1.u_macro
   0.0847 u_smoother.g_queue.wait_older[26] -> u_st_line0.u_macro
   0.0851 u_matcher.write_lane[0] -> u_row_prof.u_macro
   0.0862 u_matcher.write_lane[0] -> u_row_prof.u_macro
   0.0863 u_matcher.write_lane[0] -> u_row_prof.u_macro

Project checks. The scan shift simulation passed (8 chains, 8,104 flops, 2,282 shifts), and so did
the four-state simulation (19 control outputs known at 13,882 samples), the power check (idle
standard cells 8.46% of the sustained run's) and the hand-off layout checks, and each bad input
failed as it must. The floorplan check failed on its die-area item alone, because the derivative's
locked limits hold no die-area goal yet (``check_floorplan_lanes2/die_area``). The hand-off timing
check failed on the setup of ``s_raw_tvalid`` through the models at the slow corner, 2.9490 ns
against 3.0013 ns in the flat block, 0.0524 ns less where the check allows 0.05 ns, in both modes
(``check_handoff_timing_lanes2/s_raw_tvalid``). Every other port kept within the check's bounds,
and the hold of the same input through the models read 0.2322 ns less than the flat block, within
its 0.25 ns. Its bad twin failed too, as a side effect: each broken view must fail on exactly one item,
and the optimistic model failed on its own item (``scan_out[6]`` hold) and on the same
``s_raw_tvalid`` setup. ``make`` therefore ended with an error. Both are listed in ``signoff/pending``.

Not run here: the kit's extra DRC rules on this layout, which follow in a session of their own, and
the release run of all three builds.
