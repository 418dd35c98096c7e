Outline exactly 3:2
===================

The first floorplan took its outline from ``CORE_UTILIZATION`` and ``CORE_ASPECT_RATIO`` alone.
The core then came out near 3:2, and the die, which adds the same margin on every side, did not:
2,716.97 x 1,817.98 um is 1.4945.

The outline is now worked out by ``flow/outline.tcl`` before the floorplan is initialized. It sums
the area of the synthesized cells and macros in the database, divides it by the utilization, and
tries the two row counts on either side of the ideal 3:2 height. Each gets the whole number of sites
that gives 52%, and the one whose core lies nearer 3:2 is kept. The vertical margins are whole rows
of at least ``CORE_MARGIN``, and the die width is exactly 1.5 times the die height, so the core sits
centred on the site grid between side margins that come out slightly wider. An odd die height in
database units, or a side margin under ``CORE_MARGIN``, stops the floorplan.

The synthesized design that this run placed has 28,871 cells, 6,754 of them registers, and
2,385,007 um2 of cells and macros.

.. code-block:: text

   [INFO FLW-0907] Design 2385007 um2, core 2620.800 x 1750.140 um (463 rows, 1.49748), 51.998% used, die 2659.230 x 1772.820 um.

==========================  =======================  =======================
Figure                      Before                   After
==========================  =======================  =======================
Die                         2,716.97 x 1,817.98 um   2,659.23 x 1,772.82 um
Die width over height       1.4945                   1.5000
Core                        2,696.64 x 1,795.50 um   2,620.80 x 1,750.14 um
Core width over height      1.5019                   1.4975
Margins (left, bottom)      10.08, 11.34 um          19.20, 11.34 um
Utilization at floorplan    52.1%                    52.0%
==========================  =======================  =======================

The row height (3.78 um) and site width (0.48 um) leave no core of exactly 3:2 near 52%: the
nearest whole-row cores are 1.4975 (463 rows) and 1.5040 (462 rows). The floorplan check passes
the outline, utilization, keep-out, pin and macro items on the placed and the routed DEF.

The synthesized area moves with each change of the RTL, so the outline is recomputed at every
floorplan. The figures above belong to the RTL of this run and will be fixed once the RTL is frozen.
