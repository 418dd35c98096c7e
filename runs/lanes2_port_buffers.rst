Port buffers of the two-lane derivative
=======================================

The first whole sign-off of the derivative (run record First whole sign-off of the two-lane
derivative) failed the project's hand-off timing check on one input: through the Liberty models in
a top, ``s_raw_tvalid`` read 2.9490 ns of setup at the slow corner against 3.0013 ns in the flat
block, 0.0524 ns less where the check allows 0.05 ns.

Cause
-----

The port buffers that the flow puts on every data port are placed with the rest of the logic, and
global placement pulls each of them towards the port's loads. In the final DEF of commit 52d8466
the buffer of ``s_raw_tvalid`` stood 1,397 um from its pin (Manhattan distance from the pin to the
buffer's centre), near the die's centre; ``scan_in[4]`` (1,279 um), ``s_ref_tvalid`` (1,161 um)
and ``m_state_tready`` (939 um) followed, and 125 port buffers stood farther than 100 um. The
port then drives that wire itself. The flat block times the wire as distributed RC behind the
top's driver, while the model, which holds only the block's own arcs, gives the port one lumped
pin capacitance, so the driver in the top is slower through the model. The same effect sets the
hold of that input through the models 0.2322 ns below the flat block, within the 0.25 ns allowed
but close to it. Release 2.0's 100 MHz layout has the same pattern (``s_raw_tvalid`` 1,173 um,
``s_ref_tvalid`` 1,034 um) and stays within the check's bounds.

Change
------

``flow/port_buffers.tcl`` runs before the first repair of the placement stage
(``PRE_RESIZE_TCL``). Each port whose net has one instance pin, a ``sg13g2_buf_*`` cell, and
whose buffer global placement left farther than ``PORT_BUFFER_DISTANCE`` from the pin gets that
buffer moved to the core's edge beside the pin; detailed placement legalizes it, and the repair
that follows sizes the buffer for the wire that it now drives. Clock ports are left to the clock
root. ``PORT_BUFFER_DISTANCE`` is 100 um for the derivative and unset for the one-lane builds,
whose placement then stays that of their release. The step writes
``reports/.../3_port_buffers.rpt`` with each moved buffer, its distance and its new place.

Run
---

The derivative was rebuilt from its floorplan to the ECO with ``make LANES=2 FLOW_THREADS=8 eco``
on commit 2602e29 with this change (the content of the commit that adds this record), starting
from the synthesis of commit 52d8466, which the change does not touch. The step moved 125 port
buffers. Then ``make LANES=2 views``, the sign-off's parasitics and timing alone
(``signoff run signoff/maxixe_tnr_lanes2.toml --only parasitics,timing -j 4``, all four parts
passed) and ``make LANES=2 check-handoff-timing``, which passed:

.. code-block:: text

   timing models, worst difference in ns
   mode       corner  checks  clock-port delays, flat         model, own timer                model in a top                  most slack in a top             latency-free bounds
   func       slow       510  +0.0007 m_state_tready setup    -0.0009 shift_x[0] setup        -0.0238 s_ref_tdata[33] hold    +0.0004 scan_in[3] setup        +2.2090 presetn setup
   func       fast       510  +0.0000 prdata[10] setup        -0.0005 pslverr setup           -0.0079 s_ref_tvalid hold       +0.0002 s_raw_tlast setup       +0.9369 presetn setup
   scan_shift slow       526  -0.0007 m_filt_tdata[19] setup  -0.0114 scan_out[6] hold        -0.0238 s_ref_tdata[33] hold    +0.0004 scan_in[3] setup        +1.8683 presetn setup
   scan_shift fast       526  +0.0000 prdata[10] setup        -0.0031 scan_out[4] hold        -0.0079 s_ref_tvalid hold       +0.0002 s_raw_tlast setup       +0.8018 presetn setup

   check-handoff-timing: passed

The largest gap of a model in a top fell from 0.2322 ns (hold) and 0.0524 ns (setup) to 0.0238 ns.

.. list-table:: Figures against commit 52d8466's layout
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - commit 52d8466
     - with port buffers at the pins
   * - placed worst setup of ``u_flow_ctrl`` (from ``s_ref_tvalid``)
     - +1.722 ns
     - +1.026 ns
   * - placed worst setup of ``u_state_skid`` (from ``m_state_tready``)
     - +2.788 ns
     - +2.121 ns
   * - sign-off setup slack, slow corner
     - +1.309 ns
     - +1.447 ns
   * - sign-off hold slack, fast corner (slow corner)
     - +0.082 ns (+0.233 ns)
     - +0.081 ns (+0.238 ns)

The inputs' own paths lose 0.7 ns at placement, because the wire now lies behind the buffer, and
keep more than 1 ns. The worst setup paths at the slow corner are now the column profile's reads:

.. code-block:: text

   1.4474 u_col_prof0.u_macro -> u_matcher.capture_a0[31]
   1.4487 u_col_prof0.u_macro -> u_matcher.capture_a0[30]
   1.4581 u_col_prof0.u_macro -> u_matcher.capture_a0[26]
   1.4621 u_col_prof0.u_macro -> u_matcher.capture_a0[29]
   1.4680 u_st_line1.u_macro -> u_smoother.g_port[3].capture[2]

In the final DEF every data port's first cell stands within 100 um of its pin: the moved buffer,
or a hold cell that a repair of the tree or route stage put in front of it (89.5 um at most, on
``s_ref_tdata[24]``). ``scan_en`` and ``test_mode`` are under case analysis, so port buffering
gives them no buffer. ``scan_en`` already fed a repair inverter 796 um away and both reset
synchronizer stages at placement, so the step, which takes only nets with one port buffer, passed
over it. Its pin now drives a hold buffer of the tree stage's repair at 787 um and that inverter.
Both ports are constant in both modes, so no timing figure depends on them (design review,
findings 48 and 49).

Both one-lane grades were rebuilt with the change from synthesis (``make FLOW_THREADS=8 eco`` and
``make GRADE=125 FLOW_THREADS=8 eco``). The 100 MHz netlist and final DEF are byte for byte those
of release 2.0 (sha256 64f0dfb4... and 039bc698...), and so is the 125 MHz final DEF (sha256
c017b80e...).

Not run here: the rest of the whole sign-off, the power views' checks, the kit's extra DRC rules
and the release run, which builds all three builds again from one clean checkout.
