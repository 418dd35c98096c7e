Third whole sign-off run: mutants under the bar
===============================================

The layout was rebuilt from a clean clone of commit 4c547d8 (``make signoff``): the vertical search
inside its frame, the frozen outline, the bench with the bound checks and the tie frames, and
``patience = 4`` in the sign-off configuration. Every check passed but one.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF FAIL maxixe_tnr (not signed off): 28 passed; failed: mutants

Setup slack is +1.577 ns at the slow corner and hold slack +0.064 ns at the fast corner, with
700,525 um2 of placed cells, 29.84 mW on the workload, a static drop of 0.04% and the die area at
4,714,336 um2 (goal at most 4,714,400). The project's own checks passed on the same build: scan
shift through eight chains of 844 or 845 flops, the four-state check, idle power at 6.23% of
sustained, and the floorplan check, die included.

The fifth survivor over all modules was ``u_profile.write_valid`` without its reset, which the
check sets aside when its analysis ends (run record Mutant runs). Its proof was cut at its limit in
this run, as in one earlier run, although ``patience = 4`` was set. The next whole run had no other
job beside it but one DRC process of the extra rules.
