One-lane grades against release 2.0
====================================

The state line mapping of the two-lane derivative changed ``rtl/tnr_smoother.sv`` and the top, and
the build settings gained the lane count. Every change to the RTL lies in logic that ``LANES`` = 1
does not elaborate, so the one-lane grades must synthesize to the netlists of release 2.0
(81caeab) and lay out to its layouts.

``make check-release-netlist`` takes the sources of 81caeab from the repository, synthesizes them
in a folder of their own with the grade's settings, and compares that netlist with the grade's
netlist of the current RTL, first by the equivalence checker, register by register from the first
clock, and then as text. ``make signoff`` runs it for both one-lane grades. On commit 142ac5c
(the RTL of the derivative's layout) both grades passed:

.. code-block:: text

   RELEASE PASS: the 100 MHz netlist equals release 2.0 (81caeab) in text and register by register
   RELEASE PASS: the 125 MHz netlist equals release 2.0 (81caeab) in text and register by register

The equivalence checker's verdict was EQUIVALENT in mode strict, register by register, with the
seven macros compared at their pins and glitches on clocks and resets not looked for. The netlists
are byte-identical (sha256 64f0dfb4... at 100 MHz and 8125de8f... at 125 MHz).
``make check-release-netlist-bad`` turns the first ``sg13g2_nand2_1`` of the grade's netlist into
a ``sg13g2_nor2_1`` and must get NOT-EQUIVALENT, which it did at both grades.

With the flow scripts of the derivative, whose new steps act only where ``MACRO_DRIVER_DISTANCE``
and ``MACRO_TAP_DISTANCE`` are set (two lanes), ``make eco`` and ``make GRADE=125 eco`` rebuilt the
final layouts of both grades on the RTL of commit 525d9e4 with six threads. Their final DEFs were
byte-identical to release 2.0's (sha256 039bc698... at 100 MHz and c017b80e... at 125 MHz), so
the released layouts, figures and sign-off results of release 2.0 stand for both grades. The
release itself ran with eight threads, and only these two thread counts were compared.
