Clock tree from a root in the middle of the die
===============================================

``clk`` enters in the south channel between ``u_col_prof1`` and ``u_st_line1``. The tree is built in
three parts, each by its own script:

* ``flow/clock_root.tcl`` (before global placement) fixes the five root clock gates, the top-level
  ``u_cg_*`` instances on the ``clk`` port, in a row at the middle of the die, with each enable
  register in the row above its gate. Synthesis stores these enables inverted (they reset high),
  so the inverter behind each register is fixed beside its gate as well.
* ``flow/clock_trunk.tcl`` (before the tree) carries ``clk`` from its pin north up the channel and
  along the middle row to a root buffer (``clock_root``, ``sg13g2_buf_16``) below the gates, through
  six ``sg13g2_buf_8`` repeaters at most 250 um apart. The trunk is kept out of the tree builder's
  reach, and the builder then grows the tree below the root with clusters of eight sinks at most.
* ``flow/clock_repair.tcl`` (after the tree) delays ``pclk`` to the mean arrival of ``clk``, reads
  the constraints again with the tree built, reports the macro clocks and repairs setup and hold at
  both corners with a hold margin of 0.1 ns.

Runs
----

Left alone with the trunk, the tree builder copied the root buffer and the last three repeaters and
put ten inverter levels ahead of the trunk. Given each clock net by name, it balanced each net on
its own but not the branches behind the clock gates against each other: register clocks then
arrived from 2.1 to 5.4 ns, setup slack fell to 0.05 ns, and hold took 2,191 buffers. With the trunk
and root marked untouchable, the builder balances through the gates, and that tree is kept.

==========================  ==============  ==============  ==============
Tree                        Stock, trunk    Named nets      Trunk fixed
                            rebuilt                         (kept)
==========================  ==============  ==============  ==============
Levels, port to register    41              up to 20 a net  36
Register clock latency      2.53-3.23 ns    2.10-5.40 ns    2.55-3.24 ns
Setup slack after repair    +1.64 ns        +0.05 ns        +1.65 ns
Hold buffers                not counted     2,191           342
==========================  ==============  ==============  ==============

Figures are at the slow corner with placement parasitics.

Macro clocks
------------

The builder takes every macro clock from its root-gated branch, ahead of the leaf gates that clock
the capture registers, so each macro sees its clock 0.35 to 0.66 ns before its capture registers
(``4_macro_clocks.rpt``). The read path then keeps over 1.5 ns.

.. code-block:: text

   clock pin                          arrival   capture     slack
   u_col_prof1.u_macro/A_CLK            2.987     3.321     1.507
   u_st_line0.u_macro/A_CLK             2.676     3.323     2.111

Root gates
----------

The root gates take their clock at 1.29 to 1.99 ns and their enable registers at the registers'
common latency of about 3.2 ns, so the enable path gives up about 2 ns of the tree. It still keeps
7.0 ns or more on the routed layout.

pclk against clk
----------------

The first sign-off run failed hold in shift mode, where the tester shifts both clocks from one edge.
``pclk``'s tree was 0.7 ns deep against 3.3 ns for ``clk``, so paths between the two domains and
the end of chain 0 missed:

.. code-block:: text

   fail hold/scan_shift/slow_1p08V_125C: -2.1108 ns (at least 0), u_apb_bridge.req_toggle$_DFFE_PP0P_/Q to u_regs.u_request_sync.stage1$_DFF_P_/D; 28 of 14015 endpoints miss, by 53.46 ns in all
   fail output_hold/scan_shift/slow_1p08V_125C: -1.2876 ns (at least 0), u_apb_bridge.req_wdata[0]$_DFFE_PP_/Q to scan_out[0]; 1 of 145 endpoints miss, by 1.288 ns in all

Delay cells (``sg13g2_dlygate4sd3_1``) are now added at the ``pclk`` port, one at a time, until its
registers arrive within 0.1 ns of the mean of ``clk``'s:

.. code-block:: text

   [INFO FLW-0945] pclk gets 4 delay cells: mean arrival 3.299 ns against 3.330 ns for clk.

==================================  =================  =================
Sign-off, shift mode                Before             After
==================================  =================  =================
Worst hold, slow                    -2.111 ns (28)     met
Worst output hold, slow             -1.288 ns (1)      met
Worst hold, fast                    -0.917 ns          -0.003 ns (1)
==================================  =================  =================

The last endpoint (``u_regs.ack_toggle`` to ``u_apb_bridge.u_ack_sync.stage1``) is left to the ECO
round in shift mode (first_route.rst).

Not checked
-----------

Clock-pin slew at the typical corner and the spread of the port registers around the mean arrival
are sign-off's clocks check, which has not been run. The tree holds 1,777 buffers and inverters,
most of them below the root gates. Their share of the idle power is not measured yet.
