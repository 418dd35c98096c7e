Outline frozen
==============

Until RTL freeze the floorplan derived the die from each synthesis's cell area, at 52% and 3:2
(run record Outline exactly 3:2). The locked limits now hold the die area to the outline at freeze,
so any later change of the RTL would have moved the die and broken that goal. The floorplan of the
second whole sign-off run (clean rebuild of 4eda9be) had derived::

   [INFO FLW-0907] Design 2384913 um2, core 2620.800 x 1750.140 um (463 rows, 1.49748), 51.996% used, die 2659.230 x 1772.820 um.

that is 535,963 um2 of synthesized cells and 1,848,950 um2 of macros. The flow now sets these boxes
as they stand (die 0, 0 to 2,659.23, 1,772.82 um, core 19.20, 11.34 to 2,640.00, 1,761.48 um), and
the derivation stays in the specification (section Outline). The rule of the old outline script,
repeated on the same inputs, gave the same boxes, and the signed-off routed DEF passes the new
check exactly.

The floorplan check gained the item ``die``. It fails when the die or the core measured from the
rows differs from the frozen boxes by more than half the manufacturing grid, when the die area is
over the limit (read from the limits file) and when the flow's settings lack the boxes. It was seen
to fail on the case ``floorplan_die_size`` (the old 2,712 x 1,808 um die, three items), which CI
runs as ``ci-floorplan-die``.

Placement of the RTL with the new vertical search (commit 83ffe2d) in the frozen outline:

==========================  =======================
point                       figure
==========================  =======================
synthesized cells           29,171, 543,298 um2
utilization at floorplan    52.2%
after placement             55.3%
die area                    4,714,336 um2 (limit 4,714,400)
early sign-off check        4 passed (lock, constrained, exceptions, sdc)
==========================  =======================

The utilization now follows the cells, and the check still asks for 50 to 54% of synthesized
cells and macros in the core, beyond which the outline would have to be derived again.
