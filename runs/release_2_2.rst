Release 2.2
===========

Release 2.2 is built from commit f5f8d85. It keeps the three builds of release 2.1, the 100 MHz
grade, the 125 MHz grade and the two-lane derivative, with the smoother's exact state line room
at both lane counts (run record Exact state line room) and a workload run with traffic over its
whole window (run record Idle and full-load power reports, section Traffic over the whole window).
The RTL of all three builds changed, so each has a new layout.

Release run
-----------

The machine had been replaced and ``build/`` was empty. In a fresh clone of f758d47 ``make views``
ran for the three builds side by side, with 4 flow threads each. The flows took 8 minutes each
and the gate-level power runs about 48 minutes (workload) and 30 minutes (idle) each, beside the
sign-off. ``make signoff-run`` (10 jobs) then judged each build in turn as soon as its layout
stood, and ``make -k signoff-checks`` ran the project's own checks of each beside the next build's
sign-off. These are the steps of ``make signoff``, in another order and without its ``rm -rf``
of the flow folders, which were new. The sign-off runs ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 315 s
   PASS  power        4 of 4 items passed, 771 s
   PASS  ir           2 of 2 items passed, 1167 s
   PASS  lvs          11 of 11 items passed, 1813 s
   PASS  drc          3 of 3 items passed, 1838 s
   OPEN  mutants      0 of 2 items passed, 1899 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: ...]
           fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent) [open: ...]
   SIGNOFF OPEN maxixe_tnr (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

   PASS  slack        39 of 39 items passed, 384 s
   PASS  power        4 of 4 items passed, 523 s
   PASS  ir           2 of 2 items passed, 1172 s
   PASS  lvs          11 of 11 items passed, 1864 s
   PASS  drc          3 of 3 items passed, 1921 s
   OPEN  mutants      0 of 2 items passed, 1989 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: ...]
           fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent) [open: ...]
   SIGNOFF OPEN maxixe_tnr_125 (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The derivative's first run in the clone, on the layout of f758d47, ended SIGNOFF OPEN as well,
with its control draw passing (14 of 20, the frame height mutant proved equivalent), but its
floorplan check failed on the item ``port_cells``:

.. code-block:: text

   FAIL  port_cells   scan_in[6]: its first cell load_slew15157 (sg13g2_buf_2) lies 720.0 um from the pin, over 100 um
   FAIL  port_cells   scan_in[7]: its first cell scan_in7_buffer (sg13g2_buf_2) lies 1305.4 um from the pin, over 100 um

Both buffers stood beside their pins after placement. The setup repair after the clock tree,
which removed 964 buffers, took the buffer of ``scan_in[6]`` away, so the port drove a slew
buffer 720 um inside, and moved that of ``scan_in[7]`` 1.2 mm along the south edge. Commit f5f8d85
marks each port's single buffer dont_touch before that repair, in the builds that set
``PORT_BUFFER_DISTANCE`` (``flow/port_buffers_keep.tcl``, 265 buffers kept). The one-lane builds
skip the step, and their final DEF files rebuilt from f5f8d85 in the working tree are
byte-identical to the clone's (sha256 207828b5... and 218799ce...), so their runs above stand. The
clone was brought to f5f8d85 and the derivative rebuilt from its clock tree, with its views and
power runs, and judged again:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 262 s
   PASS  power        4 of 4 items passed, 788 s
   PASS  ir           2 of 2 items passed, 1148 s
   OPEN  mutants      1 of 2 items passed, 1649 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: ...]
           control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)
   PASS  lvs          11 of 11 items passed, 1842 s
   PASS  drc          3 of 3 items passed, 1976 s
   SIGNOFF OPEN maxixe_tnr_lanes2 (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which has no lock folder beside it. ``signoff
lock`` in the working tree of the same commit ended ``LOCK PASS`` (0 of 3 locked files missing or
changed). It ended SIGNOFF OPEN on the mutant figure over all modules alone. Its control draw
met the bar, 14 of 20 with the frame height mutant proved equivalent, so nothing failed under the
derivative's 'tool:' control row in this run.

The project's own checks passed on all three builds, and each bad input failed as it must:
``SCAN PASS`` (8 chains, 7,141 flops, and 8,104 in the derivative), ``XCHECK PASS`` at each lane
count, ``POWER PASS`` (idle 4.70%, 4.99% and 4.52% of the sustained run, limit 15%),
``FLOORPLAN PASS`` on all three, ``HANDOFF PASS`` for the slow, typical and fast SPEF of each
build, and ``check-handoff-timing: passed`` on all three. The release 2.0 netlist comparison is no
longer part of ``make signoff``, because the one-lane RTL differs from release 2.0's by the mend.

================================  ===============  ===============  ===============
Figure                            100 MHz          125 MHz          two lanes
================================  ===============  ===============  ===============
setup slack, slow corner          +1.753 ns        +0.117 ns        +1.567 ns
hold slack, fast (slow) corner    +0.084 ns        +0.082 ns        +0.078 ns
                                  (+0.251 ns)      (+0.222 ns)      (+0.224 ns)
cells synthesized                 31,542           31,589           42,395
cells placed, fill aside          38,659           39,105           50,366
cell area                         742,351 um2      746,865 um2      906,674 um2
utilization, placed               56.5%            56.6%            55.8%
static IR drop                    0.045%           0.063%           0.043%
power (sign-off's workload run)   46.61 mW         58.43 mW         55.01 mW
sustained power, typical          39.78 mW         49.84 mW         47.25 mW
idle over sustained, cells        4.70%            4.99%            4.52%
================================  ===============  ===============  ===============

Against release 2.1 the 100 MHz grade gains 0.034 ns of setup slack and the 125 MHz grade loses
0.144 ns, on the same input permission path from the smoother's frame record into the skids'
TREADY registers (``u_smoother.record_height[0][1]`` to ``u_raw_skid.s_ready``, +0.117 ns). The
100 MHz grade's worst path is a column profile read into the matcher (``u_col_prof0.u_macro`` to
``u_matcher.capture_a0[30]``, +1.753 ns). Synthesis gives 31,542 cells at 100 MHz against 31,566
in release 2.1, and the difference was not traced to its parts. The power figures rose
because the workload now has traffic over its whole window.
