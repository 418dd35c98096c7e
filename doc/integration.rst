===============================
Maxixe-TNR integration notes
===============================

Maxixe-TNR sits between the offset and gain correction block, the
frame-store DMA and defect analysis. It is delivered as one hard macro,
``maxixe_tnr``, on IHP SG13G2 with its own standard cells, seven SRAM macros
and power grid. The chip provides two clocks and two resets, connects the
four streams, the shift output and APB, routes TopMetal2 over the block and
feeds its supply straps.


Delivered views
===============

.. list-table:: Hand-off
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - GDS
     - the layout with the SRAM macros merged in
   * - LEF
     - outline, pins on the die edge, supply pins on TopMetal1 and routing
       obstructions on Metal1 to TopMetal1
   * - Liberty
     - timing models at the slow (1.08 V, 125 C) and the fast (1.32 V,
       -40 C) corner, with the clock insertion delay of the block
   * - netlist and SPEF
     - the routed netlist with the macros as instances, and its extracted
       parasitics
   * - SDC
     - the block's constraints for the functional and the scan shift mode
   * - power reports
     - standard-cell and macro power of the idle run and of the sustained
       run

The port budgets of the Maxixe-TNR interface document are external delays
referred to the mean clock arrival at the block's registers. The Liberty
models give the path from each clock pin to that arrival, so the chip's tree
must deliver ``clk`` and ``pclk`` to the pins earlier by that amount.


Clocks
======

``clk`` and ``pclk`` run at the periods given in the Maxixe-TNR
specification, section Clocks and resets. They need no phase or frequency
relation, because every crossing between them goes through a toggle
handshake with two-flop synchronizers. Both clocks must run while either
reset is asserted, since the resets are released through synchronizers and
the handshake state is cleared by clocking it. In scan shift the tester
drives both clocks from one edge at the scan period, and ``pclk`` is delayed
inside the block to the mean register arrival of ``clk`` (1.68 ns at the
slow corner on the routed layout) so that the two domains meet in shift.


Resets
======

``rst_n`` resets the core and ``presetn`` the APB bridge. Each may be
asserted at any time, with no relation to either clock, and must stay low
for at least its minimum length (Maxixe-TNR specification, section Clocks
and resets). The two can be released in either order.

A typical start is:

1. Assert both resets with both clocks running, and hold them for their
   minimum lengths.
2. Release them. The core's release takes effect after two ``clk`` edges.
3. Write the shadow configuration (width, height, tables, kernel), set
   CTRL.COMMIT, and set CTRL.ENABLE.
4. Start the raw and reference streams. The first frame takes the commit.

A reset of the core alone clears the configuration, the profile sets and the
shift, and drops the beats in flight. Software must then write the
configuration again, and the DMA must restart the streams at a frame start.
A reset of the bridge alone leaves the core running.


Frame-store DMA
===============

The DMA has three duties towards the block.

It pairs reference beats with raw beats. For every raw beat it offers the
reference beat of the same pixel positions, in the same order and with the
same TUSER and TLAST, and it must not hold the reference back until the raw
beat has been accepted. A gap on the reference stream inside a line stops
the whole pipeline like a gap on the raw stream.

It applies the shift. Each ``shift_valid`` strobe reports the motion between
the last two frames. The DMA applies the reported shift to the reference of
the first frame whose fetch starts after the strobe. Reference pixel (x, y)
is then the stored state at (x - ``shift_x``, y - ``shift_y``), and its
valid bit is 0 where that position lies outside the stored frame. The shift
is stale by one or two frames by then, which is correct because the
manipulator and the conveyor move at constant speed. After a height
decrease the strobe of a shorter frame can come more than a frame late
(Maxixe-TNR specification, section Strobe), and the shift applied is then
older still. After a change of frame size the stored frame has the old
size, and positions outside it are marked invalid in the same way. The block
ignores the reference of a first frame.

It takes the state back. While the outputs are ready, the state beat of
each raw beat leaves within the 13-cycle bound of the Maxixe-TNR
specification (section Stages), in every case, so the DMA can pair returned
state with the reference address in a short queue. At most 14 reference
beats are inside the block at any time: two in the reference skid, one in
each of the ten stages up to the state skid, and two in the state skid. When
the DMA holds ``m_state_tready`` low the block stops, and no state beat is
lost.

Every wait of the block is taken at its input ports, before a beat is
accepted. The line period stays within W/LANES + 50 cycles for consecutive
frames of one size. Only a width decrease lengthens a frame boundary: the
first beat of the new frame's second row waits until the old frame's last
filtered row has left. The DMA and the correction block see the wait as
TREADY held low, and its size is given in the Maxixe-TNR specification
(section Smoother and drain). A height change costs nothing, and the shift
strobe comes a few cycles after each frame's last pixel whatever the sizes
of the frames around it.


Test
====

``test_mode`` must be held at 0 in functional operation, and ``scan_en``
with it. ``scan_out`` then stays at 0.

In test mode the reset pins reach the flops directly, every clock gate is
open, and ``scan_en`` selects shift. The eight chains hold 844 or 845 flops
each. Chain 0 ends with the 67 ``pclk`` flops of the APB bridge behind a
lockup latch, the only one, and the tester must drive both clocks from one
edge during shift. Paths between
``clk`` and ``pclk`` flops are timed only as asynchronous crossings, so a
capture cycle must pulse only one of the two clocks, or the pattern
generator must mask the flops that capture across them. The resets must stay
deasserted during shift and change only between patterns.


Power
=====

The block must keep its standard-cell power in idle (clocks running, no
frame, APB quiet) within the fraction of its sustained power that the
Maxixe-TNR specification gives (section Idle power). The sustained run
applies random gaps and backpressure on all four streams, and the idle run
has the same length with no frame. In idle the root clock gates stop every
branch, and only the skid control, the wake-up logic, the synchronizers and
the root-gate registers are clocked. A valid beat or an APB request wakes
the block with no software action. The delivered power reports give both
figures.

.. list-table:: Power estimate of the routed layout, typical corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - standard cells
     - macros
     - total
   * - workload
     - 16.810 mW
     - 9.714 mW
     - 26.524 mW
   * - idle
     - 0.988 mW
     - 0.005 mW
     - 0.992 mW

These are estimates from the routed layout of commit 4cd4088 at the typical
corner (1.20 V, 25 C), with the flow's extraction and the kit's typical SRAM
models. The idle figure is 5.87% of the workload's. The four line memories
take 2.39 to 2.43 mW each in the workload. The figures of the signed-off
netlist at the delivered corners will replace them.


Outline, pins and supplies
==========================

The die is a rectangle of 2,659.23 x 1,772.82 um, exactly 3:2, derived
from the synthesized area and fixed with the RTL (Maxixe-TNR specification,
section Floorplan). Raw pixels enter on the west side, the DMA streams and
the shift leave and enter on the north side, filtered pixels leave on the
east side, and APB, clocks, resets and test are on the south side. Signals
use Metal2 to Metal5, and the pins lie on the die edge on Metal2 (north and
south) and Metal3 (west and east).

The supply pins are the vertical TopMetal1 straps of the grid, 4 um wide,
with VDD and VSS alternating every 37.8 um over the whole width (Maxixe-TNR
specification, section Power grid). The block's own grid uses Metal1 rails
and Metal5 straps below them. TopMetal2 is free over the block and belongs
to the chip, whose horizontal TopMetal2 straps connect to the TopMetal1 pins
through vias.

The block's static IR drop limit holds from its TopMetal1 pins to every cell.
The chip's own drop up to those pins adds to it, so the chip-level limit must
be shared out between the chip's grid and the block's.
