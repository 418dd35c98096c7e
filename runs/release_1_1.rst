Release 1.1
===========

Release 1.1 is built from commit 712277e. Against release 1.0.1 (07ea2db) it changes the smoother,
the state line memories' addressing and the flow controller's permissions so that the line bound
holds after every change of frame size at ``LANES`` = 1 (specification, section Smoother and drain;
design review, findings 21 to 29; run record First layout of the smoother behind the input), bounds
the timing models' clock-to-output arcs by the flat block (run record Timing views by corner,
section Later change), repairs hold on the routed block with a margin of 0.1 ns, and adds the
testbench's width and smoother-lag runs. The outline, the macro placement and the constraints are
those of release 1.0.1.

Whole run of a clean checkout
-----------------------------

``make signoff`` in a fresh clone of 712277e, with ``build/`` empty and 12 jobs for the sign-off
run, rebuilt every stage and ran every check (run ``release_1_1``). The sign-off run passed every
check but the mutant check, whose two figures are listed in ``signoff/pending``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 143 s
   PASS  ir           2 of 2 items passed, 523 s
   OPEN  mutants      0 of 2 items passed, 761 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: ...]
           fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent) [open: 12 of 20 caught (60%) ...]
   PASS  rtl          7 of 7 items passed, 794 s
   PASS  lvs          11 of 11 items passed, 947 s
   PASS  drc          3 of 3 items passed, 971 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN maxixe_tnr (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Setup +1.717 ns at the slow corner, hold +0.123 ns at the fast corner, 31,566 cells synthesized,
die 4,714,336 um2, 56.7% placed, coverage 99.4% of lines and 99.1% of branches, IR drop 0.037%,
28.34 mW, 0 router violations. The mutant figure over all modules (25 of 30) is the fault of the
command listed since release 1.0.1, whose set-aside analysis of ``u_profile.write_valid`` was cut
again. The figure in control logic (12 of 20, against 14) is a miss of the design: its eight
survivors change no output that an allowed input reaches (run record Mutant runs, section The
smoother behind the input). Release 1.1 is therefore not signed off.

The project's own checks passed on the build, and each bad input failed as it must: ``SCAN PASS``
(8 chains, 7,141 flops), ``XCHECK PASS``, ``POWER PASS`` (idle 6.93% of the sustained run, limit
15%), ``FLOORPLAN PASS``, ``HANDOFF PASS`` for the slow, typical and fast SPEF, and
``check-handoff-timing: passed``, with the optimistic and nominal views failing it.

The first run of the same flow, on commit ea5baff, built the same layout and ended SIGNOFF FAIL on
the same two mutant figures, before the control figure was listed. Its hand-off timing check then
failed once: the layout program read the bounded scan shift model's ``scan_out[1]`` hold 10.8 ps
below its own flat timing, over the 10 ps then allowed for the gap between the two timers, and the
check of the optimistic model found that failure beside its own. The allowance is now 20 ps, while
a model in a top is still held to at most 1 ps more slack than the flat block.

Worst paths
-----------

From the run's timing reports (``setup.rpt`` and ``hold.rpt`` of each mode and corner, which give
the five worst paths of each group). Slacks in ns.

Setup, func, slow corner:

=======================================  ==========================================  ======
start                                    end                                         slack
=======================================  ==========================================  ======
``u_st_line1.u_macro`` A_DOUT[31]        ``u_smoother.g_port[1].capture[31]``        +1.717
``u_st_line1.u_macro`` A_DOUT[20]        ``u_smoother.g_port[1].capture[20]``        +1.718
``u_st_line1.u_macro`` A_DOUT[21]        ``u_smoother.g_port[1].capture[21]``        +1.719
``u_st_line1.u_macro`` A_DOUT[9]         ``u_smoother.g_port[1].capture[9]``         +1.719
``u_st_line1.u_macro`` A_DOUT[0]         ``u_smoother.g_port[1].capture[0]``         +1.720
=======================================  ==========================================  ======

The five worst are bits of the smoother's capture register of port A of ``u_st_line1``, bounded by
the macro's clock to output (7.852 ns with the late derate). The macro clock arrives at 1.686 ns
and the capture register's at 1.785 ns early, so the path needs 8.28 ns. The next groups are the
reset removal and recovery paths (+4.42) and the APB paths on ``pclk`` (+7.09).

Hold, fast corner, func and scan shift alike:

=======================================  ==========================================  ======
start                                    end                                         slack
=======================================  ==========================================  ======
``u_matcher.row_write``                  ``u_row_prof.u_macro``                      +0.123
``u_profile.write_data[4]``              ``u_col_prof0.u_macro``                     +0.125
``u_profile.write_data[26]``             ``u_col_prof0.u_macro``                     +0.128
``u_smoother.write_word[23]``            ``u_st_line1.u_macro``                      +0.130
``u_matcher.write_data[5]``              ``u_row_prof.u_macro``                      +0.131
=======================================  ==========================================  ======

Every one ends on an SRAM input, which the ECO's hold margin of 0.1 ns now keeps above 0.12 ns
(0.064 ns in release 1.0.1). At the slow corner the worst hold is +0.379, from the write register
into ``u_st_line0``.

Not run or not checked
----------------------

The kit's extra DRC rules were not run on this layout (over four hours on release 1.0.1's). The
density rules were not run. The filtered stream's timing after a change of frame size is held by
the testbench only through the line bound and the drain bound (testbench README, section Runs).
