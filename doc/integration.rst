===============================
Maxixe-TNR integration notes
===============================

Maxixe-TNR sits between the offset and gain correction block, the
frame-store DMA and defect analysis. It is delivered as one hard block,
``maxixe_tnr``, on IHP SG13G2 with its own standard cells, seven SRAM macros
and power grid. The chip supplies two free-running clocks and two resets,
connects the four streams, the shift output, APB and the test ports, and
feeds the block's TopMetal1 supply pins from a TopMetal2 grid.

The block comes in two speed grades, ``clk`` at 100 MHz and at 125 MHz
(section Speed grades), and as a two-lane derivative (section Two-lane
derivative). The figures in these notes belong to the routed
layout of commit ef131bb, which signed off in the fourth whole sign-off run
(run record Fourth whole sign-off run), and to the hand-off views built from
it, unless the text names a release. Each table, or the
text beside it, says where its figures come from. What is seen at the ports and registers is
specified in the Maxixe-TNR interface document.


Outline and layers
==================

The block is a rectangle with its origin at the lower-left corner. The
layout's boundary and the outline of ``maxixe_tnr.lef`` (CLASS BLOCK, origin
at 0, 0) are the same rectangle, and no shape of the block lies outside it.
The notes assume orientation R0, in which raw pixels enter on the west side,
the DMA streams and the shift are on the north side, filtered pixels leave
on the east side, and APB, clocks, resets and test are on the south side.

.. list-table:: Outline, from ``maxixe_tnr.lef`` and the routed layout
   :header-rows: 1
   :widths: 20 40 40

   * - box
     - lower left (um)
     - upper right (um)
   * - outline
     - 0, 0
     - 2,659.23, 1,772.82
   * - core (rows and macros)
     - 19.20, 11.34
     - 2,640.00, 1,761.48

The standard-cell rows and the SRAM macros stay inside the core, so the
block keeps 19.20 um on the west side, 19.23 um on the east side and
11.34 um on the north and south sides between its edge and its cells. The
block has no supply ring. Its margin holds only the wires that run from the
pins inwards, and the block needs no halo from the chip's cells.

Over the outline the chip owns TopMetal2 alone. Its router must stay out of
the outline on Metal1 to TopMetal1, because the block was signed off with no
foreign wire inside it. ``maxixe_tnr.lef`` blocks each of these layers over
the whole outline, with the signal pins and the TopMetal1 supply pins as the
only openings (run record Hand-off layout views), so a router that honours
the obstructions needs no blockage of the chip's own.

.. list-table:: Layers, from the fourth whole sign-off run (routing check) and ``maxixe_tnr.lef``
   :header-rows: 1
   :widths: 16 56 28

   * - layer
     - in the block
     - chip over the block
   * - Metal1
     - cell pins and supply rails (0.44 um), no signal wire
     - nothing
   * - Metal2
     - signals (532.5 mm), pins on the north and south edges
     - nothing
   * - Metal3
     - signals (685.8 mm), pins on the west and east edges
     - nothing
   * - Metal4
     - signals (528.8 mm), SRAM supply pins
     - nothing
   * - Metal5
     - signals (454.8 mm), supply straps
     - nothing
   * - TopMetal1
     - supply straps, which are the block's supply pins
     - nothing
   * - TopMetal2
     - nothing
     - supply straps, signals and TopVia2 onto the supply pins

Pins
----

Every signal pin is a rectangle 0.20 um wide and 0.72 um deep on the
block's edge, on Metal2 at the north and south edges and on Metal3 at the
west and east edges. The chip's router must reach each pin from outside the
outline on the pin's layer. Pin centres lie on the block's track grid, a
0.48 um pitch in x for Metal2 and a 0.42 um pitch in y for Metal3 from the
origin, and neighbouring pins are at least 0.96 um (Metal2) and 0.84 um
(Metal3) apart. Where the chip's Metal2 and Metal3 tracks have other pitches
or offsets, its router reaches these pins off track. The LEF gives each
pin's antenna data.

The pins are grouped in six windows between the macro halos. The windows
and their pin counts agree with the Maxixe-TNR specification (section Pins),
and ``maxixe_tnr.lef`` agrees with the routed layout pin by pin. Inside a
window the bits of a bus are not in index order, because the pins were
placed by wire length, so the LEF is the reference for each bit.

.. list-table:: Pin windows of the routed layout, along the edge from the origin
   :header-rows: 1
   :widths: 18 12 26 12 32

   * - window
     - layer
     - span (um)
     - pins
     - ports
   * - west
     - Metal3
     - y 1,059.69 to 1,336.11
     - 36
     - raw pixels in
   * - north, west gap
     - Metal2
     - x 744.69 to 896.96
     - 52
     - reference in
   * - north, east gap
     - Metal2
     - x 1,761.44 to 1,914.08
     - 67
     - state out, shift out
   * - east
     - Metal3
     - y 436.71 to 1,336.11
     - 36
     - filtered out
   * - south, west gap
     - Metal2
     - x 744.69 to 946.40
     - 83
     - APB with ``pclk`` and ``presetn``
   * - south, east gap
     - Metal2
     - x 1,711.89 to 1,914.08
     - 20
     - ``clk``, ``rst_n`` and the test ports

.. list-table:: Pin centres, from ``maxixe_tnr.lef``
   :header-rows: 1
   :widths: 30 26 44

   * - port
     - window
     - centre along the edge (um)
   * - ``s_raw_tdata[31:0]``
     - west
     - y 1,066.38 to 1,126.02
   * - ``s_raw_tvalid``, ``s_raw_tready``
     - west
     - y 1,111.74 and 1,118.46
   * - ``s_raw_tuser``, ``s_raw_tlast``
     - west
     - y 1,095.78 and 1,089.90
   * - ``s_ref_tdata[47:0]``
     - north, west gap
     - x 745.44 to 896.16
   * - ``s_ref_tvalid``, ``s_ref_tready``
     - north, west gap
     - x 887.52 and 886.56
   * - ``s_ref_tuser``, ``s_ref_tlast``
     - north, west gap
     - x 881.76 and 847.20
   * - ``shift_y[6:0]``
     - north, east gap
     - x 1,762.08 to 1,768.80
   * - ``shift_x[6:0]``
     - north, east gap
     - x 1,767.84 to 1,775.52
   * - ``shift_valid``
     - north, east gap
     - x 1,774.56
   * - ``m_state_tdata[47:0]``
     - north, east gap
     - x 1,785.12 to 1,878.24
   * - ``m_state_tvalid``, ``m_state_tready``
     - north, east gap
     - x 1,776.48 and 1,801.44
   * - ``m_state_tuser``, ``m_state_tlast``
     - north, east gap
     - x 1,805.28 and 1,823.52
   * - ``m_filt_tdata[31:0]``
     - east
     - y 740.46 to 830.34
   * - ``m_filt_tvalid``, ``m_filt_tready``
     - east
     - y 841.26 and 842.10
   * - ``m_filt_tuser``, ``m_filt_tlast``
     - east
     - y 828.66 and 829.50
   * - ``paddr[11:0]``
     - south, west gap
     - x 745.44 to 938.40
   * - ``pwdata[31:0]``
     - south, west gap
     - x 748.32 to 945.12
   * - ``prdata[31:0]``
     - south, west gap
     - x 861.60 to 946.08
   * - ``pclk``, ``presetn``
     - south, west gap
     - x 900.00 and 868.32
   * - ``psel``, ``penable``, ``pwrite``
     - south, west gap
     - x 908.64, 747.36 and 936.48
   * - ``pready``, ``pslverr``
     - south, west gap
     - x 909.60 and 912.48
   * - ``clk``, ``rst_n``
     - south, east gap
     - x 1,712.16 and 1,733.28
   * - ``test_mode``, ``scan_en``
     - south, east gap
     - x 1,713.12 and 1,714.08
   * - ``scan_in[7:0]``
     - south, east gap
     - x 1,715.04 to 1,913.76
   * - ``scan_out[7:0]``
     - south, east gap
     - x 1,719.84 to 1,727.52


Supply
======

The block's supply pins are the vertical TopMetal1 straps of its grid, with
VDD and VSS alternating every 37.8 um. Below them the grid has Metal1 rails,
Metal5 straps across the core and Metal5 straps over every macro
(Maxixe-TNR specification, section Power grid).

.. list-table:: Supply pins, from ``maxixe_tnr.lef``
   :header-rows: 1
   :widths: 10 14 10 10 10 24 22

   * - net
     - layer
     - width
     - pitch
     - count
     - strap centres, x (um)
     - span, y (um)
   * - VDD
     - TopMetal1
     - 4.0 um
     - 75.6 um
     - 34
     - 70.60 to 2,565.40
     - 11.12 to 1,761.70
   * - VSS
     - TopMetal1
     - 4.0 um
     - 75.6 um
     - 35
     - 32.80 to 2,603.20
     - 11.12 to 1,761.70

The chip connects the pins with horizontal TopMetal2 straps across the
block, each joined by TopVia2 to the TopMetal1 pins of its net that it
crosses. All 34 VDD and 35 VSS pins must be joined, because the block's drop
below was computed with all of them fed.

Over the block the chip may draw TopMetal2 (supply straps and signal wires)
and TopVia2 onto the block's TopMetal1 pins of the matching net. It must draw
nothing on TopMetal1 or below and no other via. Its TopMetal2, straps and
rings included, must keep the kit's rule TM2.bR, which asks 5 um between two
TopMetal2 lines where one of them is wider than 5 um and they run side by
side for over 50 um.

Static IR drop
--------------

The static drop of each rail must stay within 2% of the supply, and the
drops of the chip's grid and of the block add. The whole run of release 1.1
computed the block's part (IR check) at 1.20 V with the power of its workload
run, 28.34 mW, and with an ideal supply over the whole length of each
TopMetal1 pin. The rest of the 2% (24 mV) is left to the chip, from its
supply to the pins and along the TopMetal1 pins between its vias.

.. list-table:: Static drop of the block, whole run of release 1.1
   :header-rows: 1
   :widths: 12 30 28 30

   * - rail
     - worst drop in the block
     - share of the 2% limit
     - left to the chip
   * - VDD
     - 0.321 mV (0.027%)
     - 1.3%
     - 23.68 mV (1.973%)
   * - VSS
     - 0.443 mV (0.037%)
     - 1.8%
     - 23.56 mV (1.963%)

The release run of release 2.2, whose workload carries traffic over its
whole window, gave a worst drop of 0.539 mV (0.045%) at 100 MHz with the
sign-off run's 46.61 mW, and 0.761 mV (0.063%) at 125 MHz with 58.43 mW,
which leaves the chip 23.24 mV (run record Release 2.2).


Clocks
======

.. list-table:: Clocks, from the constraints of each mode
   :header-rows: 1
   :widths: 12 18 18 52

   * - clock
     - functional
     - scan shift
     - domain
   * - ``clk``
     - 10 ns (100 MHz grade), 8 ns (125 MHz grade)
     - 40 ns
     - everything but the APB bridge
   * - ``pclk``
     - 20 ns
     - 40 ns
     - APB bridge

``clk`` and ``pclk`` are asynchronous, and the chip needs no phase or
frequency relation between them, because every crossing goes through a
toggle handshake with two-flop synchronizers (Maxixe-TNR specification,
section Crossing). The block gates its own branches, so the chip delivers
both clocks ungated. Both must run whenever a reset is asserted, because the
resets release through synchronizers and the minimum reset lengths count
clock cycles.

Speed grades
------------

Both grades are built from the same RTL, in the same outline, with the same
pins, macros, power grid and scan chains, and differ only in the period of
``clk`` that the flow and the sign-off take. The chip integrates one of
them by its hand-off views: ``build/views/`` for 100 MHz and
``build/grade_125/views/`` for 125 MHz, each with its own GDS, LEF, netlist,
SPEF, Liberty models, constraints and power reports. The LEF views of the
two grades give the same outline, pins and obstructions. The figures below
come from the release run of release 2.2 (run record Release 2.2).

.. list-table:: The grades in release 2.2
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 100 MHz
     - 125 MHz
   * - ``clk`` period
     - 10 ns
     - 8 ns
   * - pixels a second at ``LANES`` = 1
     - 100 million
     - 125 million
   * - state latency, 13 cycles
     - 130 ns
     - 104 ns
   * - setup slack, slow corner
     - +1.753 ns
     - +0.117 ns
   * - hold slack, fast corner
     - +0.084 ns
     - +0.082 ns
   * - power of the sustained run, typical corner (hand-off reports)
     - 39.78 mW (22.85 standard cells, 16.93 macros)
     - 49.84 mW (28.65 standard cells, 21.19 macros)
   * - power of the idle run
     - 1.08 mW, 4.70% of the standard cells' sustained power
     - 1.43 mW, 4.99% of the standard cells' sustained power
   * - static IR drop, worst rail
     - 0.045%
     - 0.063%
   * - mean ``clk`` register arrival, slow corner
     - 1.835 ns
     - 1.979 ns
   * - macro clocks, slow corner (flow's estimate)
     - on the tree with their registers
     - 1.40 to 1.51 ns, ahead of their capture registers

What the chip gains at 125 MHz is a quarter more pixel rate and a state
latency of 104 ns instead of 130 ns. What it pays is power: the sustained
run at typical takes 1.25 times the 100 MHz grade's power, because the same
work is done in less time, while the idle power rises with the clock of the
branches that stay on. The port budgets of the interface document are the
same nanoseconds in both grades, so at 125 MHz the block keeps 2 ns less of
each port's period inside: 2.2 ns at the DMA ports, 3.7 ns at the raw input
and 3.2 ns at the filtered output, with the 0.3 ns uncertainty. Each reset
pin must reach its synchronizer within 8 ns, and the APB crossing is bounded
by 8 ns.

At 125 MHz every SRAM macro is clocked ahead of the registers that capture
its reads, from a buffer high up its gated branch, and the capture
registers of the column profiles and of the motion and smoother ports take
their clock through one to three delay cells (Maxixe-TNR specification,
section Timing budgets). This stays inside the block: the port registers
keep their place on the tree. The clock arrival that the port budgets count
from is the mean over each build's own registers, 1.979 ns at 125 MHz
against 1.835 ns at 100 MHz at the slow corner in release 2.2, and each
build's hand-off SDC states its own (section Liberty models). In release 2.2 the port registers lie
within 0.107 ns of that mean (0.131 ns at 100 MHz). In release 2.0 the spread
over all registers was 0.905 ns at the slow corner against 0.179 ns at
100 MHz. In scan shift the ``pclk`` registers follow the ``clk`` mean by
0.44 ns at the slow corner,
where three delay cells at the ``pclk`` port overshoot, which the lockup
latch of chain 0 absorbs (section Scan shift).

Clock latency
-------------

The table gives the clock arrival at the registers, measured from the edge
at the block's clock pin, midway between the early and late arrival of the
5% derates. The mean and the port skew come from the clock check of the
fourth whole sign-off run, and the range over all registers from the
register arrivals of its timing runs. The port skew is the largest distance
of a port register's arrival from the mean, over 284 port registers of
``clk`` and 63 of ``pclk``.

.. list-table:: Register clock arrival, fourth whole sign-off run
   :header-rows: 1
   :widths: 22 14 26 12 14 12

   * - corner
     - ``clk`` mean (ns)
     - ``clk`` range, skew (ns)
     - ``clk`` port skew (ns)
     - ``pclk`` mean (ns)
     - ``pclk`` port skew (ns)
   * - slow, 1.08 V, 125 C
     - 1.840
     - 1.713 to 1.940, 0.227
     - 0.085
     - 2.015
     - 0.006
   * - typical, 1.20 V, 25 C
     - 1.173
     - 1.082 to 1.227, 0.145
     - 0.065
     - 1.252
     - 0.006
   * - fast, 1.32 V, -40 C
     - 0.795
     - 0.725 to 0.826, 0.101
     - 0.049
     - 0.835
     - 0.005

The 67 ``pclk`` registers lie within 0.012 ns of each other at each corner.
The port budgets of the interface document are external delays referred to
the mean arrival of the port's clock. The chip's tree must therefore deliver
``clk`` and ``pclk`` to the block's pins earlier than to the chip's
registers at the other end of each interface, by the mean arrival of the
corner. The arrival falls from 1.840 to 0.795 ns between the slow and the
fast corner, so the chip balances its tree at each corner that it signs off,
with the clock tree arcs of the Liberty views or flat with the netlist.

Each hand-off SDC names one register clock pin of each clock as its
reference, the register nearest the mean, and states that pin's early and
late arrival at the slow, typical and fast corners in its first lines. The
port delays in it are referred to that pin.

Scan shift
----------

In scan shift the tester drives ``clk`` and ``pclk`` from one edge at 40 ns
(25 MHz). Delay cells at the ``pclk`` port bring the ``pclk`` registers
close to the mean arrival of ``clk``, 0.175 ns later at the slow corner,
0.080 ns at the typical and 0.040 ns at the fast corner. The only shift path
between the two clocks is chain 0's step through its lockup latch, which
kept 18.76 ns of setup slack and 20.11 ns of hold slack with both pins
driven from one edge (fourth whole sign-off run, scan shift mode, worst
corner of each), so a skew between the two pins in shift must stay well
below those margins.


Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the APB bridge. Each
asserts asynchronously at any time and releases through a two-flop
synchronizer, so the release takes effect after two edges of its clock. Both
resets must be asserted after power-up with both clocks running, and the two
can be released in either order. Both resets together follow the longer of
the two minimum lengths. A shorter ``presetn`` is still safe, and only the
first access after it waits longer. Each reset pin has 10 ns to reach its
synchronizer's first stage.

.. list-table:: Resets, from the Maxixe-TNR specification, section Resets
   :header-rows: 1
   :widths: 14 22 28 36

   * - reset
     - domain
     - minimum length
     - alone
   * - ``rst_n``
     - ``clk``, everything but the APB bridge
     - 4 ``clk`` cycles
     - Configuration, status, counters, profile sets and shift return to
       reset. Beats in the skids and the pipeline are lost, every TREADY and
       TVALID is low, and the next frame is a first frame. The bridge keeps
       running, and an access that reaches the registers during the reset
       completes with PSLVERR and no effect.
   * - ``presetn``
     - ``pclk``, the APB bridge
     - 4 ``pclk`` cycles containing at least 4 ``clk`` cycles
     - The ``clk`` domain and the streams are not touched. PREADY, PSLVERR
       and PRDATA are held at 0. An access whose request had already
       reached the registers is performed once, and one that had not is
       dropped.

No access is ever performed twice or invented. An access whose setup phase
starts in the first ``pclk`` cycle after ``rst_n`` rises is always
performed.

A typical start is:

1. Assert both resets with both clocks running, and hold them for their
   minimum lengths.
2. Release them.
3. Write the shadow configuration (width, height, tables, kernel), set
   CTRL.COMMIT, and set CTRL.ENABLE.
4. Start the raw and reference streams. The first frame takes the commit.

After a reset of the ``clk`` domain alone, software must write the
configuration again, and the correction block and the DMA must restart the
streams at a frame start.


Streams at the ports
====================

Frame-store DMA
---------------

The DMA pairs reference beats with raw beats. For each raw beat it offers
the reference beat of the same pixel positions, in the same order and with
the same TUSER and TLAST, and it must not hold the reference back until the
raw beat has been accepted. A gap on the reference stream inside a line
stops the whole pipeline like a gap on the raw stream.

The DMA applies the shift. Each ``shift_valid`` strobe reports the motion
between the last two frames, and the DMA applies it to the reference of the
first frame whose fetch starts after the strobe. Reference pixel (x, y) is
then the stored state at (x - ``shift_x``, y - ``shift_y``), and its valid
bit is 0 where that position lies outside the stored frame. The shift is
stale by one or two frames by then, which is correct because the
manipulator and the conveyor move at constant speed. The first frame after a
reset, after ENABLE rises or after a change of width or height has no
comparable previous profiles and reports 0, 0 with the normal strobe. The
block ignores the reference of a first frame.

The DMA takes the state back. While the outputs are ready, the state beat of
each raw beat leaves within 13 cycles of the raw beat's acceptance, later by
the length of any gap of either input inside the line, so the DMA can pair
returned state with the reference address in a short queue. At most 14
reference beats are inside the block at any time: two in the reference skid,
one in each of the ten stages up to the state skid, and two in the state
skid. When the DMA holds ``m_state_tready`` low
the block stops, and no state beat is lost.

Changes of frame size
---------------------

Every wait of the block is taken at its input ports, at a line's first
beat, and the correction block and the DMA see it as ``s_raw_tready`` and
``s_ref_tready`` held low. With every stream flowing a line takes W/LANES
cycles, and the built block has ``LANES`` = 1. The smoother produces the
filtered stream behind the input after a width decrease and catches up in
the input's gaps, so a change of frame size no longer makes the input wait
for the old frame's last filtered row (Maxixe-TNR specification, section
Smoother and drain). The other reasons for a low TREADY are listed in the
Maxixe-TNR interface document (section Streams).

.. list-table:: Frames back to back, every stream flowing, ``LANES`` = 1 (Maxixe-TNR specification, section Line period)
   :header-rows: 1
   :widths: 40 60

   * - case
     - wait beyond W/LANES
   * - frames narrower than 2,016 pixels, any sizes
     - none in the testbench's runs, at most a few cycles once where a
       decrease leaves the smoother as far behind as the state line
       memories hold
   * - a frame of 2,016 pixels or more, then any frame
     - 13 cycles on its last line, while its last units flush
   * - a frame of 2,016 pixels or more after a narrower frame
     - at most 2,048 - W + 7 cycles on its row 0, 18 from 2,014 to 2,016

A change of height adds no wait. The largest wait of any undisturbed line
in the testbench's runs at ``LANES`` = 1 is 20 cycles (``+test=widths_long``
of ``make sim-widths``), and the listed runs' figure is in the README's table
of targets.

The correction block therefore needs no buffer for a change of frame size
at ``LANES`` = 1 beyond the 50 cycles that the line bound allows. The DMA
sees the same waits on ``s_ref_tready``.

The filtered stream may lag the input. After a width decrease it still
carries the wider frame's last rows while the narrower frame enters, up to
2,048 pixels less the width of the narrower frame, 1,920 from 2,048 to 128,
and defect analysis receives each filtered beat that much later than the
state beat of the same pixel. A hold of the filtered stream adds to the lag
until the state line memories are full, after which the input waits at the
next line start. The lag shrinks only where the input leaves gaps, and the
filtered stream of a frame ends later than its state stream by the lag. The
filtered stream keeps its order, TUSER on each frame's first beat and TLAST
on each line's last.

The two-lane derivative behaves in the same way with units of two pixels.
Its filtered stream lags the input by up to (2,048 - W)/2 cycles after a
decrease to width W, 960 from 2,048 to 128, and the narrower frame's rows
do not wait for the drain of the wider one, so the line bound holds after
every change of size (section Two-lane derivative).

The shift strobe of a frame pulses for one cycle, 3 cycles after the frame's
last beat is taken at the profile stage, which is the skid head. With the
outputs ready it comes 5 cycles after the frame's last pixel is accepted,
whatever the sizes of the frames before and after it (Maxixe-TNR
specification, section Strobe). An output stall that holds the frame's last
beat in the skid head delays the strobe by the stall's length (Maxixe-TNR
design review, finding 17).


Scan and test mode
==================

Every flip-flop is a scan flip-flop on one of eight chains, 7,141 in all.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The chains were
stitched by location after a first global placement (run record Scan chains
stitched by location), and the scan shift simulation of the final layout
passed through all eight (Maxixe-TNR README, section Status).

.. list-table:: Chains of the final layout
   :header-rows: 1
   :widths: 18 18 64

   * - chain
     - scan flip-flops
     - clocks
   * - 0
     - 892
     - ``clk``, then the 67 ``pclk`` flip-flops of the APB bridge behind
       the lockup latch ``scan_chain0_lockup`` at position 826, the only one
   * - 2, 5
     - 892
     - ``clk``
   * - 1, 3, 4, 6, 7
     - 893
     - ``clk``

.. list-table:: Test ports by mode
   :header-rows: 1
   :widths: 22 26 26 26

   * - port
     - functional
     - scan shift
     - capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``scan_in[7:0]``
     - static, for example tied low
     - chain data
     - static
   * - ``scan_out[7:0]``
     - 0
     - chain data
     - last flop of each chain
   * - ``clk``, ``pclk``
     - 10 and 20 ns, asynchronous
     - 40 ns, from one edge
     - one of the two pulsed
   * - ``rst_n``, ``presetn``
     - functional resets
     - held deasserted
     - changed only between patterns

With ``test_mode`` high the reset synchronizers pass the reset pins straight
through, every clock gate is open, and each ``scan_out`` follows the last
flop of its chain. ``scan_en`` selects the scan input of all scan flops. In
shift each port of the block has 10 ns of the 40 ns period outside it.

Paths between ``clk`` and ``pclk`` flip-flops are timed only as asynchronous
crossings, so a capture cycle must pulse only one of the two clocks, or the
pattern generator must mask the flops that capture across them. No chain
ends on the first stage of a synchronizer. The SRAM macros are not covered
by scan, and their BIST inputs are held at 0 inside the block, so the chip
has no memory test access through this block.


Timing views
============

``make`` builds the views below from a clean checkout, and
``make check-handoff-timing`` and ``make check-handoff-layout`` check them.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 34 22 44

   * - view
     - corner
     - contents
   * - ``maxixe_tnr.gds``
     -
     - the final layout with the SRAM layouts merged in
   * - ``maxixe_tnr.lef``
     -
     - outline, 294 signal pins, VDD and VSS pins on TopMetal1,
       obstructions over the whole outline on Metal1 to TopMetal1, none
       on TopMetal2
   * - ``maxixe_tnr_func_slow.lib``, ``maxixe_tnr_scan_shift_slow.lib``
     - slow, 1.08 V, 125 C
     - timing model of the functional and of the scan shift mode
   * - ``maxixe_tnr_func_fast.lib``, ``maxixe_tnr_scan_shift_fast.lib``
     - fast, 1.32 V, -40 C (SRAM model at -55 C)
     - timing model of the functional and of the scan shift mode
   * - ``maxixe_tnr.v``
     -
     - routed netlist without fill cells, with the SRAM macros as
       instances, the clock tree, the scan chains and the hold buffers
   * - ``maxixe_tnr_slow.spef``, ``maxixe_tnr_typ.spef``,
       ``maxixe_tnr_fast.spef``
     - slow, typical, fast
     - parasitics of the routed netlist at each corner
   * - ``maxixe_tnr_func.sdc``, ``maxixe_tnr_scan_shift.sdc``
     - all corners
     - constraints of each mode as plain SDC
   * - ``maxixe_tnr_power_sustained.rpt``, ``maxixe_tnr_power_idle.rpt``
     - typical, 1.20 V, 25 C
     - power of the sustained and the idle run

Liberty models
--------------

Each Liberty model gives setup, hold and clock-to-output arcs referred to
the ``clk`` and ``pclk`` pins, the minimum and maximum clock tree path from
each clock pin, and the pin capacitances, for one mode at one corner. Each
was written from the routed layout with that corner's SPEF and the mode's
hand-off SDC without its driving cells, so the chip's drivers and loads
apply through the model's tables. They leave out path exceptions that name
an end or through point, which can make an arc tighter than the block's
sign-off timing. The scan shift models time the shift paths at 40 ns with
``scan_en`` and ``test_mode`` at 1, which is what the chip's test timing
needs of ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``.

The models carry the block's on-chip variation. Every arc holds the 5%
early and late derates of the block's constraints, the clock-to-output and
clock tree arcs as a pair of an early and a late arc, of which a timer takes
the earlier for hold and the later for setup. The chip must apply no derate
to a model instance, or the block is derated twice.

The clock-to-output arcs are also bounded by the block's flat timing in the
sign-off timer. The layout program that writes the models calculates the
slew of some gates otherwise than the sign-off timer, so an arc could give a
later hold arrival or an earlier setup arrival than the flat block. Each
early arc is therefore no later, and each late arc no earlier, than the flat
arrival at its output for the same clock edge and transition, taken with an
ideal clock pin, the 20 fF load of the hand-off SDC and the corner's SPEF.
Where an arc was optimistic its whole table was moved by the difference, by
up to 11.1 ps for hold (``scan_out[2]`` rising, scan shift, slow corner) and
1.0 ps for setup (``shift_x[3]``), as the models were rebuilt in the run
record Timing views by corner (section Later change). At other loads and
clock slews each table keeps the slope that the layout program gave it.

A data input's capacitance is that of the whole net behind the pin, up to
0.165 pF (``s_raw_tdata[12]``, whose input buffer stands far from the pin).
A chip driver that sees it lumped is slower than into the block's RC net,
which is pessimistic for setup and optimistic for hold. For hold the models
therefore give every data input a capacitance of 0 (the lower end of its
capacitance range), so that the chip's driver is timed unloaded. This
costs up to 0.194 ns of hold slack at the slow corner and 0.050 ns at the
fast corner on the inputs behind the longest nets, and up to 0.032 ns of
setup slack at the slow corner, against the flat block with the same
drivers.

The hand-off SDC refers its port delays to the reference pin, and the
Liberty arcs to the clock pin. Sign-off counts a ``-max`` delay from the
reference pin's late arrival and a ``-min`` delay from its early arrival,
for inputs and outputs alike, and the SDC states both arrivals at every
corner in its first lines. Referred to the edge at the block's clock pin, an
input's delay becomes its budget plus that arrival, and an output's delay
its budget less that arrival. For example, the reference pin of ``clk``
arrives at 1.693 ns (early) and 1.872 ns (late) at the slow corner, so a raw
input may arrive 4.0 + 1.872 = 5.872 ns after the ``clk`` edge at the pin,
and a state output must be at its pin 5.5 - 1.872 = 3.628 ns before the
next edge at the pin.

``make check-handoff-timing`` does this conversion and times each model in a
top without derates against the flat block with the block's derates, at the
model's own mode and corner. Through the models no arc of release 1.1's
build reads more than 0.7 ps more slack than the flat block (an input's setup
arc, ``scan_in[7]`` at the fast corner), in both modes at both corners, and
the check allows 1 ps more for setup and hold. On release 1.0.1's layout
every output read within 0.01 ps and the inputs' setup arcs up to 0.5 ps
more (run record Timing views by corner, section Later change).

The reset inputs are bounded in the block's constraints by a maximum delay
of 10 ns to their synchronizers with the clock latency ignored, which a
model cannot express. Their recovery arcs count from the clock pin and read
0.71 to 1.89 ns more slack than that bound, so the chip must hold ``rst_n``
and ``presetn`` to the bound itself or time them flat.

The hand-off SDC drives every data input with ``sg13g2_buf_4`` and loads
every output with 20 fF, as sign-off did. Its clock ports have no driving
cell, because the chip's tree drives them and the stated arrivals and the
models take them as ideal, while sign-off drove them with ``sg13g2_buf_4``
too (up to 5.5 ps on the functional ports and 35 ps on ``scan_out[0]`` in
scan shift, which ends on a ``pclk`` register). A weaker driver or a
heavier load at the chip slows the ports and must be timed at the chip.

Flat timing
-----------

To time the block flat, read ``maxixe_tnr.v`` with the kit's cell and SRAM
Liberty files of the corner, the SPEF of that corner (under the instance's
path at the chip), and the hand-off SDC of the mode, with propagated clocks.
The SPEF has no net for the 128 unused ``B_DOUT`` outputs of the four line
memories and for 25 input bits that drive no load (2 of ``paddr``,
``penable``, 16 of ``pwdata`` and 6 of ``s_ref_tdata``).

Each SPEF was extracted with the kit's RC rules, as sign-off extracts, and
the capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast
corner, as sign-off scales it: 324.6 pF of wire at slow, 289.8 pF at
typical and 255.1 pF at fast. With sign-off's drivers on the clock ports,
flat timing with them reads every port slack of the sign-off run to within
0.1 ps once the gap between the stated reference pin and sign-off's own is
taken off, which is at most 2.8 ps. With the ideal clock ports of the
hand-off SDC the ports move as stated above (run record Timing views by
corner). The block's margins are the sign-off slacks of release 1.1,
+1.717 ns setup at the slow corner and +0.123 ns hold at the fast corner.

Power
-----

The power reports are estimates at the typical corner with the flow's
extraction and the kit's typical SRAM models. The figures below are those of
the hand-off reports of release 2.2's layouts of both grades, built by its
release run (run record Release 2.2), measured as in run record Idle and
full-load power reports. The clock network is the timer's clock group of tree
buffers, delay cells and clock gates with the nets that they drive, and is
counted in the standard cells. The sustained run sends 128 x 128 frames with
random gaps and backpressure on all four streams over its whole window of
260,000 cycles, and the idle run has the same length with no frame and APB
quiet. The activity comes from a simulation without delays, so glitches are
not counted.

.. list-table:: Power at the typical corner, release 2.2
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - grade
     - run
     - standard cells
     - of which clock network
     - macros
     - total
   * - 100 MHz
     - sustained
     - 22.852 mW
     - 8.402 mW
     - 16.927 mW
     - 39.779 mW
   * - 100 MHz
     - idle
     - 1.073 mW
     - 0.583 mW
     - 0.005 mW
     - 1.078 mW
   * - 125 MHz
     - sustained
     - 28.650 mW
     - 10.664 mW
     - 21.187 mW
     - 49.837 mW
   * - 125 MHz
     - idle
     - 1.430 mW
     - 0.853 mW
     - 0.005 mW
     - 1.434 mW

Standard-cell power in idle is 4.70% of the sustained run's at 100 MHz and
4.99% at 125 MHz, against the limit of 15%. In idle the root clock gates stop every branch, and only the
skid control, the wake-up logic, the synchronizers and the root-gate
registers are clocked. A valid beat or an APB request wakes the block with
no software action. The power check of the sign-off run, whose figure feeds
the IR drop above, simulates the same workload and reads the registers'
internal power differently, which gives 46.61 mW at 100 MHz and
58.43 mW at 125 MHz (run record Idle and full-load power reports, section
Comparison with the sign-off power figure).


Two-lane derivative
===================

``maxixe_tnr_lanes2`` is the same block with two pixel lanes at 100 MHz,
for a detector read at a higher frame rate. It has the ports, streams,
registers, modes, clocks, resets, port budgets and pin sides of the
one-lane block, so a chip integrates it in the same way from its own
hand-off views in ``build/lanes2/views/``. The ID register reads lane count
2. The figures below come from the release run of release 2.2 and the
views of that build (run record Release 2.2).

.. list-table:: The derivative against the 100 MHz grade
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - one lane, release 2.2
     - two lanes, release 2.2
   * - pixels a second
     - 100 million
     - 200 million
   * - line of W pixels, every stream flowing
     - W cycles
     - W/2 cycles
   * - state latency
     - 13 cycles (130 ns)
     - 12 cycles (120 ns), at most 13
   * - die
     - 2,659.23 x 1,772.82 um
     - 2,755.62 x 1,837.08 um
   * - synthesized cells
     - 31,542
     - 42,395
   * - placed utilization
     - 56.5%
     - 55.8%
   * - setup slack, slow corner
     - +1.753 ns
     - +1.567 ns
   * - hold slack, fast corner
     - +0.084 ns
     - +0.078 ns
   * - static IR drop, worst rail
     - 0.045%
     - 0.043%
   * - power of the sustained run, typical corner (hand-off reports)
     - 39.78 mW (22.85 standard cells, 16.93 macros)
     - 47.25 mW (27.17 standard cells, 20.07 macros)
   * - power of the idle run
     - 1.08 mW, 4.70%
     - 1.23 mW, 4.52% of the standard cells' sustained power

The sustained run sends 128 x 128 frames over its whole window at each lane
count's own rate, 12 frames completed at one lane and 18 at two in 260,000
cycles, so the derivative's figure is the power of a two-lane block at the
workload's mix of gaps and backpressure.

The outline is 3.6% wider and taller than the one-lane block's, derived by
the same rule from the derivative's own synthesis, and the macros, pin
windows, power grid and clock trunk follow the one-lane plan fitted to it
(Maxixe-TNR specification, section Two-lane derivative). The pin windows
keep their edges and order and grow with the gaps between the macros.

After a width decrease the filtered stream lags the input by up to
(2,048 - W)/2 cycles at width W, and the line bound of W/2 + 50 cycles
holds after every change of frame size (section Changes of frame size).

In the derivative each data port's first cell, its port buffer or a hold
cell in front of it, stands within 100 um of its pin (89.5 um at most in the
build of run record Port buffers of the two-lane derivative, which the
floorplan check holds on the final layout), so the port's
load in the Liberty models is a short wire and one cell, and the models
read every port within 0.024 ns of the flat block. ``scan_en`` and
``test_mode`` have no port buffer, because both are constant in both modes,
and ``scan_en``'s pin drives about 0.8 mm of wire. The port registers stand
with their units, not at the pins.


Not run and open points
=======================

* The density rules were not run, and the layout has no metal fill on any
  layer. The chip's fill must cover the outline while keeping clear of the
  block's shapes, and the density rules must be checked on the chip. Fill
  inside the outline adds wire capacitance that the block's sign-off did not
  see, which the slacks above must cover.
* The kit's extra DRC rules are not part of the whole sign-off run. They ran
  apart on the layout of commit 83ffe2d, whose DEF is the same file as the
  final one of that time, and found no marker in any of their six parts. On
  the final layouts of release 2.0 and of the derivative the sign-off
  command's run of them does not end within a working session and has no
  result. The project's stand-in, the kit's whole deck run in tiles, found no
  marker on any of release 2.1's or release 2.2's three layouts; it leaves the spacing to the
  macros to the main deck, which passes (run record The kit's extra DRC
  rules).
* The SRAM macros are black boxes in DRC and LVS, which check them only at
  their edges.
* The scan shift mode was not searched for clock-domain crossings, and no
  capture mode was timed. The capture paths are the functional ones, timed
  at the grade's period with ``test_mode`` at 0.
* IR drop is static only, and power was estimated at the typical corner
  only.
* The proof of the netlist against the RTL rests 214 of 23,740 compare
  points, bits of the noise-gain product, on 20,000 random cycles.
* An output stall that holds a frame's last beat delays its strobe by the
  stall's length (section Streams at the ports), and the requirement's bound
  of 70 cycles per row and column after the last pixel is then missed.
