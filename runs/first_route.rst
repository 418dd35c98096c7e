First routed layout and its ECO rounds
======================================

The design of the outline, grid, scan and clock records was routed on Metal2 to Metal5 (Metal1
for pin access), with global-route capacity derated by 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5 (``flow/route_layers.tcl``). Plain fill cells go in before detailed routing
(``flow/route_fill.tcl``), since the kit's decap cells break Metal1 spacing. The whole flow from
synthesis to GDS took under three minutes on eight threads.

Routing
-------

Global routing started with 3,266 tracks of overflow and cleared it in its sixth pass. The routing
layers are 12% used, and the tightest area (around 850, 390 um, in the south channel west of
``u_col_prof1``) is at 88% of what detailed routing can fill. After the repairs at global route,
setup slack was +1.74 ns and hold slack +0.10 ns, so detailed routing was started. It found 208
violations in its first pass and none after the sixth. The antenna repair then put in 29 diodes,
and the last check found no antenna violation.

The GDS is merged from the final DEF with the kit's layer map. Pins stand on each metal's pin
datatype (2) with their labels on datatype 25, which the kit's decks read, so no copy to another
datatype is needed.

Sign-off
--------

Sign-off's slack and electrical checks were run on the routed DEF (``--only slack,electrical``).
After the scan-output buffers and the ``pclk`` delay (scan_stitch.rst, clock_tree.rst), one
endpoint was left, in shift mode, between the two clock domains, which the functional timing of the
flow does not see:

.. code-block:: text

   fail hold/scan_shift/fast_1p32V_m40C: -0.002654 ns (at least 0), u_regs.ack_toggle$_DFFE_PP_/Q to u_apb_bridge.u_ack_sync.stage1$_DFF_P_/D; 1 of 14015 endpoints miss, by 0.002654 ns in all

ECO rounds
----------

``flow/eco.tcl`` repairs the routed database in two rounds, each on freshly extracted parasitics:
the functional constraints for setup and hold, then the shift-mode constraints for hold alone. Each
round routes again only the nets whose pins were added, removed or moved, then refills. The result
is a variant of its own (``eco``), and the views and the picture are taken from it.

======================  ==============  =============  ==============
Round                   Hold endpoints  Hold buffers   Nets rerouted
======================  ==============  =============  ==============
functional              88              1,544          2,631
shift                   11              231            426
======================  ==============  =============  ==============

Both detailed routes ended with no violation. The functional round spent 1,544 buffers on 88
endpoints, which were all within 0.1 ns of their hold check. The hold margin of the flow can be set
so that routing leaves fewer of them to the ECO.

================================  =================  =================
Figure                            Routed             After the ECO
================================  =================  =================
Setup slack (sign-off)            +1.738 ns          +1.700 ns
Hold slack (sign-off)             -0.003 ns          +0.132 ns
Sign-off slack items              38 of 39           39 of 39
Sign-off electrical items         19 of 19           19 of 19
Router violations                 0                  0
Standard cells                    36,824             38,603
Standard-cell area                698,789 um2        712,159 um2
================================  =================  =================

Not checked
-----------

Only the slack and electrical checks of sign-off were run. DRC and LVS with the kit's decks, the
strict antenna deck, static IR drop with the testbench's activity, power, and the clocks check have
not been run on this layout.
