The derivative's die-area goal and port cells
=============================================

Release 2.1's run (run record Release 2.1) left one of the project's own checks failing: the
derivative's floorplan check had no die-area bound to hold, because the derivative's locked limits
hold no die-area goal, and ``make LANES=2 signoff-floorplan`` ended with an error. Nothing in the
locked files has changed since, so commit 6f37b07 puts the goal where the project can keep it:

- ``signoff/maxixe_tnr_lanes2.toml`` gains ``[[goal]] figure = "die_area_um2"``, ``max =
  5062300``, the frozen outline of 2,755.62 x 1,837.08 um (5,062,294 um2) rounded up to 100 um2
  as the one-lane limits round theirs. Sign-off judges it with its other goals on every run;
- the floorplan check reads the die-area goals of every file that ``--limits`` names, the locked
  limits and the build's sign-off configuration, and holds the lower bound. Its bad input in CI
  (``ci-floorplan-goal-bad``) adds a third file with a goal of 5,062,000 um2, and the check then
  fails on the die area alone;
- the pending row ``check_floorplan_lanes2/die_area`` is gone.

Commit 520d357 adds the item ``port_cells`` to the floorplan check (design review, finding 48):
every signal port but ``clk``, ``pclk``, ``scan_en`` and ``test_mode`` must reach one first cell,
within ``PORT_BUFFER_DISTANCE`` of its pin (Manhattan, middle of pin to middle of cell), where
the flow's port buffer step sets that distance (100 um, the derivative only). Since commit
f3e16ea an output that reaches no cell fails, and so does an input that reaches none unless the
sign-off configuration lists it as unread; the over-bound die area is reported as item
``die_area``, as a missing bound is. Its bad inputs in CI (``ci-floorplan-port-bad``) move the
first cell of ``s_raw_tvalid`` to the middle of the derivative's placed die, and take the driver
of ``m_filt_tvalid`` off its net, and the check then fails on that port alone.

The check reads only the files that ``--limits`` names, not the files that they include, so the
make targets name the locked limits and the configuration both. It passes over a die-area goal
that has no upper bound, and fails on a file that it cannot read or parse.

Neither commit changes an input of the flow: the RTL, constraints, flow settings and scripts are
those of 73eca9c, so the release run's layouts stand. The checks ran on them, in a clone whose
``build/`` was the release run's build folder: the floorplan check from 520d357 and again from
f3e16ea, the whole sign-off from 520d357.

The floorplan check
-------------------

``make signoff-floorplan``, ``make GRADE=125 signoff-floorplan`` and ``make LANES=2
signoff-floorplan``, each on its build's final DEF (sha256 039bc698..., c017b80e... and
7b3a937f...), passed every item from both commits. The lines that changed, from f3e16ea::

   100 MHz   PASS  die_area     die area 4,714,336 um2 (at most 4,714,400, signoff/maxixe_tnr.limits.toml)
             note  port_cells   not bound: PORT_BUFFER_DISTANCE is not set for this build
   125 MHz   PASS  die_area     die area 4,714,336 um2 (at most 4,714,400, signoff/maxixe_tnr_125.limits.toml)
             note  port_cells   not bound: PORT_BUFFER_DISTANCE is not set for this build
   LANES=2   PASS  die_area     die area 5,062,294 um2 (at most 5,062,300, signoff/maxixe_tnr_lanes2.toml)
             note  port_cells   scan_en has no port buffer and reaches 2 cells
             note  port_cells   test_mode has no port buffer and reaches 9 cells
             note  port_cells   25 inputs listed as unread reach no cell: paddr[0], paddr[1], penable, pwdata[16], ...
             PASS  port_cells   265 ports, the farthest first cell 89.5 um from its pin (s_ref_tdata[24], hold16241, sg13g2_dlygate4sd2_1), at most 100 um
             FLOORPLAN PASS

The 25 inputs that reach no cell are those that the sign-off configuration lists as unread. On
the derivative's placed DEF of the same build the farthest first cell is the port buffer of
``s_ref_tdata[24]``, 92.4 um from its pin.

The derivative's whole sign-off
-------------------------------

``signoff run signoff/maxixe_tnr_lanes2.toml -j 4`` from the clone of 520d357, on the release
run's layout, at 08:46 to 09:32, beside the kit's extra DRC rules (run record The kit's extra DRC
rules), ended::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   OPEN  mutants      0 of 2 items passed, 2763 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   figures: ... die_area_um2=5.0623e+06 ... power_mw=20.413 period_ns=10 setup_slack_ns=1.4474 hold_slack_ns=0.080707 ...
   SIGNOFF OPEN maxixe_tnr_lanes2 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every other check passed, as in the release run, with the same figures (the record check holds
them to ``runs/signoff.csv``). The mutant rows are those of the release run, and survivor 31's
analysis was cut again (25 of 30), as the 'tool:' row ``maxixe_tnr_lanes2:mutants:all`` describes.
