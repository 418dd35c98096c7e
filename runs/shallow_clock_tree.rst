Shallow clock tree and a lean ECO
=================================

The tree of the run "Clock tree from a root in the middle of the die" was 36 levels deep, with
1,777 buffers and inverters and 2.55 to 3.24 ns of latency. Every figure below comes from the RTL of
commit 4cd4088 (unchanged at 7d385b3) and one placement of it, with the flow of 7d385b3 and the
changes described here.

Cause
-----

The tree was read branch by branch from the port to each register (cells between the points named,
gates not counted):

========================  ==========  =========
Segment                   Before      After
========================  ==========  =========
port to root gate         13 to 19    3 to 5
root gate to leaf gate    11 to 16    1 to 5
leaf gate to register     2 to 8      1 to 4
root gate to register     12 to 18    3 to 7
port to skid gate         24 to 25    8 to 9
port to register          27 to 36    7 to 12
========================  ==========  =========

Three things made it deep. The buffer distance of 100 um given to the tree builder was below what
it accepts, so it raised it to 151 um, failed to keep even that, and built the tree from inverter
pairs, which count two levels for each buffer stage. The root net carried the five root gates
together with the ten skid gates and 27 always-on registers spread over the die, so the builder
spanned the whole die from the root first and left the root gates seven levels below the root
buffer, although they stand beside it. Every branch was then padded to the deepest one (the
matcher's ring gate, 1,755 registers), so 142 cells sat on the always-on branch for 27 registers,
and the ten levels between ``u_cg_match`` and ``u_matcher.u_ring_gate`` were padding as much as
distance. The trunk added 0.94 ns on its own, in six ``sg13g2_buf_8`` repeaters 208 um apart.

The gates themselves were not the cause. Each root gate and leaf gate drives exactly one buffer,
the top of its own tree.

Fix
---

The buffer distance is no longer set (``flow/config.mk``). The builder then uses buffers only, hangs
the root gates directly on the root buffer and builds each branch below its gate, so the planned
structure of trunk, root, root gates, branch trees, leaf gates and registers comes out with no
padding level above a gate. The trunk (``flow/clock_trunk.tcl``) uses two ``sg13g2_buf_16``
repeaters at most 650 um apart in place of six ``sg13g2_buf_8``.

The root-gate enable registers reset high, so synthesis stores them inverted, and an inverter
stands between each register and its gate. That inverter is kept and stays fixed beside its gate
(``flow/clock_root.tcl``), in the row above which the register is fixed.

Each setting was tried alone from the same placement, at the clock-tree stage:

==========================  =======  ========  ==============  =========  ============  =======
Tree                        Levels   Buffers   Latency (ns)    Skew (ns)  Hold buffers  Setup
                                                                                        (ns)
==========================  =======  ========  ==============  =========  ============  =======
distance 100 um (before)    36       1,777     2.55 to 3.24    0.69       342           +1.653
no distance                 17       1,196     1.76 to 2.34    0.58       269           +1.338
no distance, skew 0.3 ns    19       1,289     2.01 to 2.27    0.26       291           +1.364
no distance, trunk 400 um   14       1,182     1.52 to 2.08    0.56       177           +1.627
no distance, trunk 650 um   12       1,194     1.37 to 1.93    0.55       135           +1.704
==========================  =======  ========  ==============  =========  ============  =======

Latency and skew here include the SRAM clock pins, which are taken early on purpose. A bound on skew
cost 93 buffers and 0.25 ns of latency and was left out, because the registers alone lie within
0.18 ns of each other on the routed layout. The last row is kept.

The root gates now take their clock at 0.43 ns (``u_cg_profile`` 0.57, ``u_cg_config`` 0.76) and
their enable registers at 1.78 ns, so the enable path loses 1.35 ns of the tree, against about 2 ns
before:

.. code-block:: text

   0.353    2.137 ^ u_flow_ctrl.cg_lane_en$_DFF_PP1_/Q (sg13g2_sdfrbpq_1)
   0.065    2.202 v _23041_/Y (sg13g2_inv_1)
   0.000    2.202 v u_cg_lane.u_cell/GATE (sg13g2_slgcp_1)
   ...
   0.121   10.388 ^ clock_root/X (sg13g2_buf_16)
   0.000   10.388 ^ u_cg_lane.u_cell/CLK (sg13g2_slgcp_1)
            7.735   slack (MET)

The always-on part of the tree (trunk, root and the branch to the skids, the always-on registers and
the root-gate enables) fell from 142 to 50 cells. At the typical corner, with the flow's extraction
and the clock toggling every cycle, these cells draw 0.44 mW against 0.84 mW before. This is an
estimate of the cells alone, without the clock pins that they drive.

Hold margin and ECO
-------------------

The ECO's first round put 1,544 buffers on 88 endpoints, all of them SRAM data inputs that already
met hold by over 0.05 ns. It ran with the flow's margin of 0.1 ns, and the repair pads endpoints
that meet hold narrowly up to that margin. The flow keeps 0.1 ns, spent before routing where a hold
buffer needs no rerouting, and the routed database keeps +0.060 ns of hold by its own extraction.
The ECO now has a margin of its own, 0.03 ns (``ECO_HOLD_SLACK_MARGIN``), which covers the
difference from sign-off's extraction.

======================  ==============  =============  ==============
Round                   Before          After
======================  ==============  =============  ==============
functional              1,544 buffers   75 buffers     150 nets routed again
shift                   231 buffers     2 buffers      4 nets routed again
======================  ==============  =============  ==============

Sign-off
--------

Sign-off's clocks, slack and electrical checks ran on the ECO's DEF, from a copy of the
configuration whose files name the ECO's output:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 115 s
   PASS  slack        39 of 39 items passed, 116 s
   PASS  clocks       16 of 16 items passed, 193 s
   port_skew/func/slow_1p08V_125C/clk: 0.070557 ns (at most 0.5), u_state_skid.m_data[49]$_DFF_PP0_/CLK at 1.607, mean 1.678; 0 of 284 port registers over
   slew/func/typ_1p20V_25C: 61.256 ps (at most 150), g_lane[0].u_recursion.update[11]$_DFF_P_/CLK; 0 of 6755 pins over

==================================  ==================  ==================
Figure                              Before              After
==================================  ==================  ==================
Tree levels, port to register       36                  12
Clock buffers and inverters         1,777               1,194
Mean register clock arrival, slow   3.047 ns            1.678 ns
Register clock skew, slow           0.232 ns            0.178 ns
Port register skew (limit 0.5 ns)   0.104 ns            0.071 ns
Clock pin slew, typical             not measured        61 ps
Setup slack (sign-off)              +1.700 ns           +1.796 ns
Hold slack (sign-off)               +0.132 ns           +0.064 ns
Standard cells after the ECO        38,603              35,936
Standard-cell area after the ECO    712,159 um2         694,291 um2
==================================  ==================  ==================

Sign-off's clocks check was never run on the old tree, so its arrivals in the table were read from
the routed layout of the old settings (before its ECO) with the flow's extraction, taking each
register's midpoint of early and late arrival as sign-off does. The same reading of the new layout
gives 1.714 ns and 0.071 ns, close to sign-off's. The skid registers of the old tree were therefore
within 0.11 ns of the mean at every corner, not 0.38 to 0.56 ns early, and the port skew was never
at risk.

Decks
-----

Sign-off's DRC and LVS ran on the ECO's GDS (``--only drc,lvs``), with the kit's main and extra
rules. The strict copy of the kit's antenna deck, which counts a diode only once the metal up to
the layer being checked joins it to the gate, ran on the same GDS.

=================================  ================================================
Deck                               Result
=================================  ================================================
LVS                                pass, 11 of 11 items (SRAMs compared at their pins)
DRC, front end, back end, wells    no marker
DRC, extra rules                   no marker in four of six parts, two stopped
Antenna, strict copy               no marker in any of the 31 rules (19 minutes)
=================================  ================================================

Not checked
-----------

Two of the six parts of the kit's extra DRC rules had not ended after 92 minutes on one thread
each, and the run was stopped, so sign-off's drc item has no verdict on this layout. Idle and
sustained power were not measured with the testbench's activity, so the saving of the shorter
always-on branch stands only as the estimate above.
