First whole sign-off run
========================

``make signoff`` ran on a clean clone of commit 84ad2e1: every stage from synthesis to the ECO
layout was rebuilt, then the sign-off command ran every check in both modes at the slow, typical
and fast corners (``--record``), and the project's own checks followed. The verdict was
SIGNOFF FAIL with 21 checks passed. Every failure had one of two causes, and neither was a fault of
the layout.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      24 of 25 items passed
           fail pending/*: nothing fails under the pending row maxixe_tnr:gatesim: remove the row
   OPEN  structure    4 of 6 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_chain0_lockup
           fail unread_input: 25 unread inputs not listed under [[allow]] what = "unread_input"
   OPEN  rtl          4 of 6 items passed
           fail registers: 448 of 6740 registers' next states differ from the RTL
           fail macros: 6 of 2182 macro inputs differ from the RTL
   SIGNOFF FAIL maxixe_tnr (not signed off): 21 passed; failed: gatesim, equiv, crossings,
   power, ir, parasitics; open: rtl, structure

Causes and fixes
----------------

The open list still held rows from an earlier layout whose clock-trunk buffers and nets shared
names, so the final netlist did not load. That was mended before this run (commit ccece22), so
gatesim, equiv, crossings, power, ir and parasitics passed their own items and failed only on the
stale rows. The rows were removed (commit 4eda9be).

The structure check asked for the lockup latch of chain 0 and the 25 input bits that the block
never reads (PENABLE, the byte-address bits, the upper write-data bits and the reference format's
zero fields) to be listed with a reason. Both are now listed under ``[[allow]]``.

The RTL check paired 448 registers of the motion unit and the smoother with the wrong pipeline
stage. Sign-off's RTL reader flattens an unpacked array into one vector whose bit k is element k
only when the array is declared descending, while synthesis names each register by its element.
The stage arrays were declared ascending from their first stage (``valid [2:8]``,
``compute_valid [9:16]``), so every pairing was shifted, and what those registers feed (the
weight table's load, the state skid, six macro enables) differed in turn. The equivalence checker,
which pairs registers by function, had proved the placed netlist equal to the RTL. The arrays are
now declared descending (commit afcbb0c); the design is unchanged.

Figures
-------

=============================  =====================  =========================================
Figure                         Value                  Note
=============================  =====================  =========================================
setup slack                    +1.466 ns              func, slow corner
hold slack                     +0.052 ns              func, fast corner
clock skew, latency            0.239 ns, 1.873 ns     port skew 0.112 ns
clock slew at registers        58.6 ps                typical corner, limit 150 ps
die, core                      2,659.23 x 1,772.82,   um, 3:2
                               2,620.80 x 1,750.14
standard-cell area             699,277 um2            36,185 placed cells, 55.6% utilization
synthesized cells              28,702                 27,156 logic cells
router violations, DRC         0, 0                   main deck, without the kit's extra rules
power (workload)               32.61 mW               typical corner, 9.69 mW in the macros
static IR drop                 0.04%                  fed over every TopMetal1 pin shape
coverage                       99.4% lines,           bars 90%
                               99.1% branches
mutants                        90% (all),             bars 85% and 70%
                               70% (control)
=============================  =====================  =========================================

Not run or not judged
---------------------

The kit's extra DRC rules were left out (``[decks] extra_rules = false``): on this die two of their
six parts had not ended after 92 minutes in an earlier run, and the other four found nothing. The
density rules were not checked. The static drop is fed over every TopMetal1 pin shape with ideal
supplies, so it shows little of what the chip's own grid will add. The project's scan shift
simulation and four-state check passed, and each failed as intended on its bad input.
