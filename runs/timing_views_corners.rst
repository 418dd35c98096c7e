Timing views by corner
======================

The hand-off SPEF and both Liberty models came from one extraction at nominal RC, while sign-off
scales the capacitance by 1.12 at the slow and by 0.88 at the fast corner. The slow model and the
SPEF therefore read up to 0.156 ns more setup slack on ``shift_x`` and ``shift_y`` than sign-off
saw (run record Hand-off constraints and timing views). The models also left the block's 5% derates
out of their clock-to-output arcs, so a chip that applied no derate to them read its outputs up to
0.155 ns optimistic at the slow corner, and there was no model of scan shift.

Parasitics
----------

The flow's SPEF is the layout program's own extraction with the kit's rules. Sign-off extracts the
same layout with OpenROAD's extraction and the same rules, and the two differ net by net, from 7%
less to 54% more capacitance, with 299.3 pF of wire in all against 289.8 pF. The layout program
also has no command to scale the extracted capacitance. ``make views`` now runs OpenROAD on the
final DEF for each corner (``flow/parasitics.tcl``), extracts with the kit's rules and scales the
capacitance by the corner's factor, with resistance as extracted:

======  ======  ================  ===========================================================
corner  factor  wire capacitance  against the sign-off run's SPEF
======  ======  ================  ===========================================================
slow    1.12    324.62 pF         every net's capacitance within 1e-5 (rounding of the scaled
                                  values), resistance the same
typ     1.0     289.84 pF         identical below the header
fast    0.88    255.06 pF         as slow
======  ======  ================  ===========================================================

The hand-off SDC of each mode is now written with each corner's SPEF read for its own corner, so
its stated arrivals are those of the sign-off parasitics. The session picked new reference pins,
``u_regs.gain_table[390]$_DFFE_PP0P_/CLK`` for ``clk`` and ``u_apb_bridge.req_wdata[5]$_DFFE_PP_/CLK``
for ``pclk``, which lie at most 2.8 ps from the pins that sign-off picked for each corner (5.8 ps
before).

Models
------

Each model is written in a session of its own for one mode at one corner, from that corner's SPEF
and the mode's hand-off SDC without drivers: ``maxixe_tnr_func_slow.lib``,
``maxixe_tnr_func_fast.lib``, ``maxixe_tnr_scan_shift_slow.lib`` and
``maxixe_tnr_scan_shift_fast.lib``. The layout program writes the setup and hold arcs with the
derates of the constraints, but its clock-to-output and clock tree arcs were the same with and
without ``set_timing_derate``. Its clock-to-output arcs come in pairs, the early one marked by an
``sdf_cond``. ``scripts/bound_model.py`` scales the early arcs by 0.95 and the late ones by 1.05,
the minimum clock tree path by 0.95 and the maximum by 1.05, taking the factors from the SDC that
the model was written from. A timer takes the earlier of two parallel arcs for hold and the later
for setup, so a top that applies no derate to the model sees the block's variation. OpenSTA's own
``write_timing_model`` was tried as well and writes no derate into any arc, so it was not used.

In a top the chip's driver sees the whole capacitance of the net behind each data input lumped at
the pin, which slows it more than the block's RC net does. That kept the models pessimistic for
setup but made them optimistic for hold, up to 31 ps on ``s_raw_tdata[12]`` (0.165 pF of wire to
its input buffer), 21 ps on ``s_ref_tvalid`` and 18 ps on ``scan_in[5]`` at the slow corner with
the project's ``sg13g2_buf_4`` drivers. The script therefore also sets the lower end of every data
input's capacitance range to 0, which the timer uses for hold. The clock pins keep theirs, because
an earlier clock at the model would give its input hold checks time.

Check
-----

``make check-handoff-timing`` reads the SPEF of each corner in the readback and times each of the
four models against the flat block at its own mode and corner. The flat block keeps the derates of
the constraints, and the model in a top keeps them only on the drivers at its inputs
(``set_timing_derate -early 1.0 -late 1.0`` on the instance).

======================================  =======================  ===============================
comparison                              tolerance                reason
======================================  =======================  ===============================
hand-off parasitics against sign-off's  1 ps                     the same extraction (was 200 ps
(same SDC, same timer)                                           on the timing as handed off)
as handed off against sign-off          40 ps                    ideal clock ports, up to 35 ps
                                                                 on ``scan_out[0]``
model in a top, setup                   2 ps more, 50 ps less    rounding of the scaled arcs,
                                                                 and the lumped input nets
model in a top, hold                    10 ps more, 250 ps less  the delay calculation of the
                                                                 layout program on ``scan_out``,
                                                                 and the unloaded input drivers
model against the flat block in the     3 ps                     both in the layout program,
layout program, without drivers                                  which wrote the models
======================================  =======================  ===============================

The other tolerances are those of the earlier record. Results against the sign-off run of the final
layout (``release_rc``), in ns:

==========  ======  ====================  ====================  ====================  ====================
mode        corner  less the pin gap      clock ports ideal     hand-off parasitics   as handed off
==========  ======  ====================  ====================  ====================  ====================
func        slow    +0.0000               +0.0055               -0.0000               +0.0079
func        typ     +0.0000               +0.0033               +0.0000               +0.0041
func        fast    -0.0000               +0.0020               -0.0000               +0.0029
scan_shift  slow    +0.0000               -0.0326 scan_out[0]   +0.0000               -0.0350 scan_out[0]
scan_shift  typ     +0.0000               -0.0207 scan_out[0]   +0.0000               -0.0198 scan_out[0]
scan_shift  fast    +0.0000               -0.0129 scan_out[0]   -0.0000               -0.0138 scan_out[0]
==========  ======  ====================  ====================  ====================  ====================

==========  ======  =========  =======================  ====================  ===============
mode        corner  own timer  model in a top, least    model in a top, most  reset bounds
==========  ======  =========  =======================  ====================  ===============
func        slow    -0.0028    -0.1943 s_raw_tdata[12]  +0.0010 shift_x[3]    +1.8896 presetn
                               hold                     setup
func        fast    -0.0018    -0.0503 s_raw_tvalid     +0.0007 shift_x[3]    +0.7837 presetn
                               hold                     setup
scan_shift  slow    -0.0028    -0.1943 s_raw_tdata[12]  +0.0076 scan_out[6]   +1.6525 rst_n
                               hold                     hold
scan_shift  fast    -0.0018    -0.0503 s_raw_tvalid     +0.0019 scan_out[2]   +0.7104 rst_n
                               hold                     hold
==========  ======  =========  =======================  ====================  ===============

The least setup difference in a top is -0.0324 ns (``s_raw_tdata[12]``) at the slow corner. The
``scan_out`` outputs in scan shift read up to 7.6 ps more hold slack through the model than flat,
from one stage: the layout program gives the ``sg13g2_and2_2`` in front of ``scan_out6_buffer`` an
output slew of 0.0538 ns where OpenSTA gives 0.0393 ns, and the buffer 0.1493 ns of delay against
0.1420 ns. The model carries the layout program's delay, so this part is a difference of the two
timers that the model cannot remove. Every other port reads at most 2 ps more.

Bad inputs
----------

The bad inputs of the earlier record are unchanged, with the models now named by mode and corner. A
new case, ``nominal``, rebuilds the old views: the flow's nominal SPEF read as the slow one, and a
functional slow model written from it without ``scripts/bound_model.py``. The check fails on it
with 1,579 failures, among them:

.. code-block:: text

   FAIL func slow: shift_x[5] setup: 2.7974 ns with the hand-off parasitics against 2.6380 with sign-off's (+0.1594, tolerance 0.001)
   FAIL model in a top func slow: shift_y[6] hold: 1.0015 ns against 0.8645 (+0.1370, at most 0.01 more and 0.25 less)

and its model in a top reads up to 0.1551 ns more setup slack than the flat block (``pready``).

What was not checked
--------------------

The typical corner has no model. The ``minimum_period`` and pulse-width arcs of the models, and the
exceptions other than the reset bounds, are not compared, and 43 to 58 ports of each mode and corner
still have no sign-off port slack to compare. The models were checked with the project's
``sg13g2_buf_4`` drivers only. A stronger chip driver sees less of the input net and a weaker one
more, and the unloaded inputs keep hold pessimistic for any driver, while setup stays pessimistic
only as long as the lumped capacitance is at least what the driver sees.

Later change
------------

The ``scan_out`` hold figures above meant that the scan shift models were optimistic against the
block's own sign-off, so ``scripts/bound_model.py`` now bounds every clock-to-output arc by the
flat block. It times the flat netlist in OpenSTA with the corner's SPEF and the mode's hand-off SDC
(input delays left out, so that only register-launched paths count) and reads the early and late
arrival at each output for each transition. It looks each arc's table up at an ideal clock pin and
the SDC's 20 fF plus the pin's own capacitance, and lowers an early table that is later than the
flat arrival, or raises a late table that is earlier, by the difference. The four models were
rebuilt from the layout of release 1.0.1. The layout program's step of the model rule was run by
hand with the rule's own command at 4 threads, so that no stage of the layout could start. With
the earlier script the written models gave release 1.0.1's models byte for byte, and with the new
one:

.. code-block:: text

   maxixe_tnr_func_slow.lib: 93 early tables lowered to the flat arrivals, by up to 0.0006 ns (m_state_tdata[45] cell_fall)
   maxixe_tnr_func_slow.lib: 12 late tables raised to the flat arrivals, by up to 0.0010 ns (shift_x[3] cell_rise)
   maxixe_tnr_func_fast.lib: 144 early tables lowered to the flat arrivals, by up to 0.0003 ns (shift_y[4] cell_fall)
   maxixe_tnr_func_fast.lib: 10 late tables raised to the flat arrivals, by up to 0.0010 ns (shift_x[3] cell_fall)
   maxixe_tnr_scan_shift_slow.lib: 111 early tables lowered to the flat arrivals, by up to 0.0111 ns (scan_out[2] cell_rise)
   maxixe_tnr_scan_shift_slow.lib: 14 late tables raised to the flat arrivals, by up to 0.0010 ns (shift_x[3] cell_rise)
   maxixe_tnr_scan_shift_fast.lib: 160 early tables lowered to the flat arrivals, by up to 0.0023 ns (scan_out[6] cell_rise)
   maxixe_tnr_scan_shift_fast.lib: 10 late tables raised to the flat arrivals, by up to 0.0010 ns (shift_x[3] cell_fall)

``make check-handoff-timing HANDOFF_SIGNOFF=build/signoff/release_rc`` then passed with the model
in a top held to 1 ps more setup and hold slack than the flat block (2 ps and 10 ps before), and
the layout program's own reading of a model to 10 ps less and 3 ps more (3 ps either way before).
The most slack that a model reads beyond the flat block, in ns, over every port but the reset
bounds:

==========  ======  ======================  =======================  ======================  ======================
mode        corner  setup, release 1.0.1    hold, release 1.0.1      setup, bounded          hold, bounded
==========  ======  ======================  =======================  ======================  ======================
func        slow    +0.0010 ``shift_x[3]``  +0.0006                  +0.0005 ``scan_in[4]``  +0.0000
                                            ``m_state_tdata[45]``
func        fast    +0.0007 ``shift_x[3]``  +0.0003 ``shift_y[4]``   +0.0002 ``pwdata[0]``   +0.0000
scan_shift  slow    +0.0010 ``shift_x[3]``  +0.0076 ``scan_out[6]``  +0.0005 ``scan_in[4]``  +0.0000
scan_shift  fast    +0.0007 ``shift_x[3]``  +0.0019 ``scan_out[2]``  +0.0002 ``pwdata[0]``   +0.0000
==========  ======  ======================  =======================  ======================  ======================

Every output now reads at most 0.006 ps more than flat, which is the rounding of the tables to six
digits. What is left are the inputs' setup arcs, which the layout program writes with the derates
and the script leaves alone, so the check allows 1 ps. The least slack in a top is unchanged. The
layout program reads the bounded ``scan_out[6]`` hold 7.7 ps below its own flat timing at the slow
corner, which is the gap between the two timers on that output.

Timed with the release 1.0.1 models and the new tolerances, the check fails 14 times, each on the
hold of a scan output:

.. code-block:: text

   FAIL model in a top scan_shift slow: scan_out[6] hold: 1.5749 ns against 1.5672 (+0.0076, at most 0.001 more and 0.25 less)
   FAIL model in a top scan_shift fast: scan_out[2] hold: 0.4610 ns against 0.4592 (+0.0019, at most 0.001 more and 0.25 less)

``make check-handoff-timing-bad`` gained the case ``optimistic``, the bounded slow scan shift model
with the early arcs of ``scan_out[6]`` 2 ps later, which fails on that hold alone. The case
``nominal`` now fails 1,626 times. The bound holds at an ideal clock pin and 20 fF only. A chip
that drives the clock pin with a real slew or loads an output otherwise moves along the layout
program's slope of the table, which was not compared with the flat block. The sign-off run was not
repeated, because the layout and the sign-off inputs are unchanged.
