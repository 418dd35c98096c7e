Scan chains stitched by location
================================

Every flip-flop is swapped for its scan twin after the floorplan, and ``flow/scan_chains.tcl``
stitches the eight chains right after global placement, before the placement repairs, so that the
repairs buffer the new scan nets and ``scan_en`` like any other net.

Order and balance
-----------------

The flip-flops are taken in a serpentine over bands of seven rows (26.46 um, about the mean spacing
of the flip-flops), from the south edge to the north, and the order is cut into eight equal parts.
The 67 flip-flops of the APB bridge on ``pclk`` lie together in the south-west, so they are left out
of the serpentine and close chain 0 behind the only lockup latch, ``scan_chain0_lockup``
(``sg13g2_dllrq_1``, ``RESET_B`` on its own tie cell, ``GATE_N`` on the clock of the last ``clk``
flip-flop before it). ``clk`` and its gated branches count as one clock. Where a chain would end on the
first stage of a synchronizer, the nearest other flip-flop before it is moved to the end.

The scan inputs reach the first flip-flop through a buffer at the pin. Each scan output is driven
by an AND of the last flip-flop and ``test_mode`` (``sg13g2_and2_2``), followed by a buffer at the
port, so it stays low in functional operation as the RTL had it.

=======  ==================  ==================  ==============
Chain    Scan flip-flops     Clocks              Lockup latch
=======  ==================  ==================  ==============
0        844                 clk, then pclk      position 778
1 to 7   844 or 845          clk                 none
=======  ==================  ==================  ==============

.. code-block:: text

   [INFO FLW-0922] Chain 0: 845 cells from scan_in[0] to scan_out[0].
   [INFO FLW-0922] Chain 1: 844 cells from scan_in[1] to scan_out[1].

The order of each chain is written to ``scan_chains.rpt`` in the flow's report folder, one line a
cell with its chain, its position from the scan input, its instance name as the netlist writes it,
its role (flop or lockup) and its clock. The scan shift simulation reads it from there.

``scan_en`` gets its own tree of buffers and inverters from the placement repairs, with a fanout
of eight at most. The flow times shift paths for hold with ``scan_en`` left free after the
clock tree, so they are repaired together with the functional paths.

Checks
------

The floorplan check on the routed DEF passes every chain item: 8 chains of 844 to 845 flip-flops,
all 6,754 scan flip-flops on a chain, none ending on a synchronizer's first stage, each running from
its scan input to its scan output. The first sign-off run (slack and electrical only) failed the
port buffer item on the eight scan outputs, which the AND drove straight; the buffer behind each AND
mended it. The shift simulation through the chains has not been run yet.
