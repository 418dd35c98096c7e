Release 2.1
===========

Release 2.1 is built from commit 73eca9c. It adds the two-lane derivative ``maxixe_tnr_lanes2``
(``LANES`` = 2, ``clk`` at 10 ns, outline of its own) to the two one-lane grades of release 2.0,
which it leaves as released (specification, section Two-lane derivative; run records One-lane
grades against release 2.0, First whole sign-off of the two-lane derivative and Port buffers of
the two-lane derivative).

Whole run of a clean checkout
-----------------------------

``make signoff`` in a fresh clone of 73eca9c, with ``build/`` empty, 8 threads for the flow and 10
jobs for each sign-off run, rebuilt the three builds one after the other and ran the sign-off and
the project's own checks on each (runs ``release_2_1``, ``release_2_1_125`` and
``release_2_1_lanes2``, 4 hours 35 minutes in all), beside the kit's extra DRC rules on the three
final layouts. All three sign-off runs passed every check but the mutant check, whose figures are
listed in ``signoff/pending``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 183 s
   PASS  ir           2 of 2 items passed, 789 s
   PASS  lvs          11 of 11 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 1271 s
   OPEN  mutants      0 of 2 items passed, 1312 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: the ...]
           fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent) [open: 12 of 20 c...]
   SIGNOFF OPEN maxixe_tnr (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

   PASS  slack        39 of 39 items passed, 239 s
   PASS  ir           2 of 2 items passed, 785 s
   PASS  lvs          11 of 11 items passed, 1220 s
   PASS  drc          3 of 3 items passed, 1285 s
   OPEN  mutants      0 of 2 items passed, 1289 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: the ...]
           fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent) [open: 12 of 20 c...]
   SIGNOFF OPEN maxixe_tnr_125 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

   PASS  slack        39 of 39 items passed, 260 s
   PASS  ir           2 of 2 items passed, 1119 s
   OPEN  mutants      0 of 2 items passed, 1429 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: the ...]
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent) [open: 13 of 20 c...]
   PASS  lvs          11 of 11 items passed, 1577 s
   PASS  drc          3 of 3 items passed, 1742 s
   SIGNOFF OPEN maxixe_tnr_lanes2 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed on all three builds, and each bad input failed as it must, but
for the derivative's floorplan check, which fails on its die-area item alone because the
derivative's locked limits hold no die-area goal yet (``check_floorplan_lanes2/die_area`` in
``signoff/pending``). ``SCAN PASS`` (8 chains, 7,141 flops, and 8,104 in the
derivative), ``XCHECK PASS`` at each lane count, ``POWER PASS`` (idle 6.71%, 6.57% and 8.28% of the
sustained run, limit 15%), ``FLOORPLAN PASS`` on both one-lane grades, ``HANDOFF PASS`` for the
slow, typical and fast SPEF of each build, and ``check-handoff-timing: passed`` on all three. The
derivative's hand-off timing check, which failed in its first whole sign-off, passes with the port
buffers beside their pins (run record Port buffers of the two-lane derivative). The ``make``
target ended with an error, from the derivative's floorplan check alone.

The one-lane grades came out as in release 2.0. Their synthesized netlists are those of release 2.0
byte for byte and equivalent to them register by register (``check-release-netlist``, whose bad twin
with one gate changed was found NOT-EQUIVALENT, as it must be), their final DEF files are
byte-identical to release 2.0's (sha256 039bc698... and c017b80e...), and every figure that their
sign-off runs write to ``runs/signoff.csv`` equals release 2.0's. The derivative's final DEF (sha256
7b3a937f...) is the one that the build of run record Port buffers of the two-lane derivative gave.

================================  ===============  ===============  ===============
Figure                            100 MHz          125 MHz          two lanes
================================  ===============  ===============  ===============
setup slack, slow corner          +1.719 ns        +0.261 ns        +1.447 ns
hold slack, fast (slow) corner    +0.082 ns        +0.087 ns        +0.081 ns
                                  (+0.271 ns)      (+0.251 ns)      (+0.238 ns)
cells synthesized                 31,566           31,497           42,330
cells placed, fill aside          38,769           39,022           51,130
cell area                         743,608 um2      741,934 um2      914,888 um2
utilization, placed               56.5%            56.5%            55.9%
static IR drop                    0.037%           0.043%           0.022%
power (sign-off's workload run)   28.29 mW         34.26 mW         20.41 mW
sustained power, typical          23.31 mW         28.16 mW         16.56 mW
idle over sustained, cells        6.71%            6.57%            8.28%
register clock skew, slow         0.179 ns         0.905 ns         0.192 ns
router violations, DRC markers    0, 0             0, 0             0, 0
coverage, lines and branches      99.4%, 99.1%     99.4%, 99.1%     99.45%, 98.92%
mutants, all and control          83.3%, 60%       83.3%, 60%       83.3%, 65%
line overhead, state latency      18, 13 cycles    18, 13 cycles    13, 12 cycles
================================  ===============  ===============  ===============

In the derivative's mutant draw over all modules the analysis of survivor 31 was cut, as in the
one-lane draws, so it caught 25 of 30 where its first whole sign-off caught 26 with that survivor
set aside. Its control draw has the seven survivors of the one-lane draw.

Worst paths
-----------

From the runs' timing reports (``setup.rpt`` and ``hold.rpt`` of each mode and corner). Slacks in
ns.

Setup, func, slow corner:

==========  ====================================  ==========================================  =======
build       start                                 end                                         slack
==========  ====================================  ==========================================  =======
100 MHz     ``u_st_line1.u_macro`` A_DOUT[31]     ``u_smoother.g_port[1].capture[31]``        +1.719
125 MHz     ``u_smoother.record_height[0][1]``    ``u_ref_skid.s_ready``                      +0.261
125 MHz     ``u_smoother.record_height[0][1]``    ``u_raw_skid.s_ready``                      +0.296
125 MHz     ``u_row_prof.u_macro`` A_DOUT[6]      ``u_matcher.row_capture[6]``                +0.317
2 lanes     ``u_col_prof0.u_macro`` A_DOUT[31]    ``u_matcher.capture_a0[31]``                +1.447
2 lanes     ``u_col_prof0.u_macro`` A_DOUT[30]    ``u_matcher.capture_a0[30]``                +1.449
2 lanes     ``u_st_line1.u_macro``                ``u_smoother.g_port[3].capture[2]``         +1.468
==========  ====================================  ==========================================  =======

Hold, fast corner:

==========  ====================================  ==========================================  =======
build       start                                 end                                         slack
==========  ====================================  ==========================================  =======
100 MHz     ``u_matcher.write_lane[0]``           ``u_row_prof.u_macro``                      +0.082
100 MHz     ``u_matcher.row_addr[0]``             ``u_row_prof.u_macro``                      +0.084
125 MHz     ``u_profile.write_data[12]``          ``u_col_prof1.u_macro``                     +0.087
125 MHz     ``u_profile.read_issued``             ``u_profile.u_capture_gate.u_cell``         +0.088
2 lanes     ``u_smoother.plan_a_c9[7]``           ``u_st_line0.u_macro``                      +0.081
2 lanes     ``u_smoother.g_queue.wait_older[5]``  ``u_st_line0.u_macro``                      +0.083
==========  ====================================  ==========================================  =======

At 100 and 125 MHz the worst paths are those of release 2.0, path by path. In the derivative
the column profile's reads into the matcher come first, then the state line reads, and the input
permission into the skids' TREADY registers, which limited its first whole sign-off (+1.309 ns),
no longer shows among the worst. Its thinnest hold paths end on the state line macro's inputs, from
the smoother's read plan and the queue's waiting words. No macro clock was moved at 100 MHz in
either build, and the derivative's tree gave the two scaled-difference memories a clock driver
each, 46.0 and 51.8 um from their pins (specification, section Two-lane derivative).

Not run here: the kit's extra DRC rules, which were started apart on the same three layouts and
had not ended when the working session had to stop (run record The kit's extra DRC rules); the
density rules and metal fill.
