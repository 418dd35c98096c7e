Metal5 straps across the core, between the rails
================================================

The earlier record (grid_core_metal5.rst) dropped the core's Metal5 straps after the grid generator
failed to join the rails under them. The cause is the geometry of the rails' via stacks, and the
straps are back.

Cause
-----

Metal5 runs horizontally on this kit, along the Metal1 rails, which lie 3.78 um apart with a gap of
3.34 um between them. The rails reach TopMetal1 in one via stack at each TopMetal1 strap, and each
stack has a Metal5 landing of its own on the rail. The 2.0 um straps sat in a gap between two rails
and left less room beside those landings than the Metal5 spacing rules want, so the grid generator
dropped every stack of the rails next to a strap. Such a rail joins nothing along the whole width of
the core, and the generator reports the band around it as a channel that it cannot repair:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 476.0600) - (2706.7200, 491.6200) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Placing a strap over a rail of its own net, with a Metal1 to Metal5 connection, built a grid, but
that connection is a via wall under the whole strap on Metal2 to Metal4, which closes the core to
upright wiring at every strap. It was not kept.

Fix
---

Each core strap now lies in the middle of a gap between two rails, 1.2 um wide, and joins only
TopMetal1. The rails still climb straight to TopMetal1, and no rail loses a stack. The offset
(20.19 um) puts the first strap in the middle of a gap, and the pitch of 151.2 um (40 rows) puts
every other one there too, so VDD and VSS alternate every 75.6 um. The macro grid is unchanged.

The strap width was then checked on the same floorplan. The room left between a strap and the
nearer rail decides it, with a limit between 0.87 and 0.88 um:

===========  ====================  ===============
Width (um)   Room to the rails     Channels left
===========  ====================  ===============
0.8          0.88 and 1.66 um      0
1.2          1.07 um each side     0 (kept)
1.4          0.97 um each side     0
1.6          0.87 um each side     35
1.8          0.77 um each side     17
2.0          0.67 um each side     17
===========  ====================  ===============

==============================  =======================  =======================
Core grid                       Before                   After
==============================  =======================  =======================
Metal1 rails                    0.44 um, every row       0.44 um, every row
Metal5 straps                   none                     1.2 um, 75.6 um apart
TopMetal1 straps (supply pins)  4.0 um, 75.6 um apart    4.0 um, 75.6 um apart
Channels left                   0                        0
==============================  =======================  =======================

The routed design's own drop analysis, with vectorless power and every TopMetal1 strap as a source,
reads 1.5 mV on VDD (0.12%). That figure says little, because sign-off feeds the grid from its
block pins, and the static IR drop with the testbench's activity has not been run.
