Second whole sign-off run: SIGNOFF PASS
=======================================

The layout was rebuilt from a clean clone of commit 4eda9be (``make views``), the RTL with the
stage arrays declared descending and the sign-off configuration with the lockup latch and the
unread inputs listed, and the sign-off command then ran every check in both modes at the slow,
typical and fast corners. The checkout was commit e1737d4, which adds only records and the README.
The record check compared the run's figures with ``runs/signoff.csv`` of the first whole run.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS maxixe_tnr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals the first run's (setup +1.466 ns, hold +0.052 ns, 699,277 um2 of cells,
32.61 mW), because the declaration change left the netlist as it was and only let the RTL check
pair its registers. The RTL check passed with 315 of 22,579 compare points, the bits of the
noise-gain product, resting on 20,000 random cycles rather than a proof. Mutants were caught at
87% over all modules and 70% in control logic.

What the run did not judge
--------------------------

The kit's extra DRC rules and the density rules were not run. The static drop (0.04%) is fed over
every TopMetal1 pin shape with ideal supplies, so the chip's own grid will add to it. The scan shift
mode was not searched for crossings, and glitch power is left out of the power figure. The
project's own checks (scan shift simulation, four-state check, idle against sustained power,
floorplan and scan checker) ran on this layout after the sign-off run.
