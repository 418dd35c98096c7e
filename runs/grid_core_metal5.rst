Power grid with Metal5 straps across the core
=============================================

The first power grid put Metal5 straps (2.0 um wide, 151.2 um pitch) across the whole core beside
the TopMetal1 straps, with the Metal1 rails joined straight to TopMetal1. The grid generator stopped
on the full-size floorplan:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 487.4000) - (2706.2400, 502.9600) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (10.0800, 563.0000) - (2706.2400, 578.5600) on Metal1 for nets: VSS
   ...
   [ERROR PDN-0179] Unable to repair all channels.

Each remaining channel is the band of rails under one Metal5 strap. The via stack from a rail to
TopMetal1 passes through Metal5, so wherever a strap of the other net covers a rail the stack cannot
be built, and the generator found no layer to repair the gap. Moving the straps onto the rails (a strap
pair 1.78 um apart, either net first) still left 17 channels, each for both nets.

The core grid now carries Metal1 rails and TopMetal1 straps only (4.0 um wide at 75.6 um), and
Metal5 carries supply over the macros, where it crosses their Metal4 supply pins. Metal5 in the core
stays free for signals.

=========================  ==================  ==================
Grid                       core Metal5 straps  without them
=========================  ==================  ==================
channels left on Metal1    35                  0
check_power_grid VDD, VSS  not reached         every shape joined
macro supply pins reached  not reached         all (VDD!, VDDARRAY!, VSS!)
=========================  ==================  ==================

Static IR drop has not been computed for either grid. It needs the power of a placed design with
activity, which comes once the testbench can write it.

The straps were later restored between the rails, where they leave the rails' via stacks alone
(grid_core_metal5_gap.rst).
