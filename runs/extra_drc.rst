The kit's extra DRC rules
=========================

The whole sign-off run leaves the kit's extra DRC rules out, as a release does above 10,000 cells,
because two of their six parts had not ended after 92 minutes on this die. They were run once on
the layout of commit 83ffe2d (the frozen outline with the new vertical search), from a
configuration of their own (``make signoff-extra``, ``--only drc``, ``patience = 8``) in a folder
of their own, beside the rest of the work. The DEF of that layout is the same file, byte for byte,
as the one that the clean rebuilds of the third and fourth whole runs produced, so the result holds
for the final layout. The GDS files differ only in their time stamps.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 16568 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
         note: density was not checked

The run checks the main deck as the whole run does, and the extra rules in six parts, each on one
core over the whole die (flat mode). No part found a marker.

=====  ==============================================  ==========  ========
part   rules                                           minutes     markers
=====  ==============================================  ==========  ========
0      194 front-end rules (wells, active, gate, ...)  104         0
1      LU.a                                            12          0
2      LU.d                                            10          0
3      LU.d1                                           10          0
4      LU.c, LU.c1                                     271         0
5      93 rules (metal slits and others)               5           0
=====  ==============================================  ==========  ========

Part 4, the latch-up rules LU.c and LU.c1, took 4 hours 31 minutes on its own and set the run's
length of 4 hours 36 minutes. A run of the extra rules therefore fits into a working session only
when it starts at its beginning.

An earlier run on the signed-off layout of 4eda9be, started at the same time, gave the same result
for parts 0, 1, 2, 3 and 5 (0 markers, part 0 in 104 minutes), and was stopped after its part 4 had
run for 2 hours 42 minutes, so that the fourth whole run had the machine nearly to itself.

The density rules were not run, and the layout has no metal fill.

Release 2.0
-----------

The extra rules were started on the final layouts of both grades of release 2.0, each in a clone
of its own with a copy of the layout (``make signoff-extra`` and ``make GRADE=125 signoff-extra``,
2 jobs each), beside the release run and the rest of the work. The layouts came from a build of
03f3dba's flow, and their DEF files are the same, byte for byte, as those of the release run of
81caeab:

.. code-block:: text

   039bc6984f11a4afda2abd0fb632a2a93341c17d7f746cfd258ed1e62abb164b  100 MHz, eco/6_final.def
   c017b80e598e78e84e2f5a2ec1ab73724fe4eaa8001db7e35d7a84bd096101ba  125 MHz, eco/6_final.def

The main deck's parts in these runs (wells, front end and back end) found no marker on either
layout, as the release run's DRC check did. The extra rules themselves run in one process on one
core in this version of the command, and on neither layout had they ended after 4 hours 32 minutes
(started at 14:39, still running at 19:11), when the working session had to end. No result of the
extra rules exists for release 2.0: the check was not completed, and it is listed as open in the
README. It must be run again from the start, on a machine left to it for at least six hours.

Release 2.0, second attempt
---------------------------

The extra rules were started again on the same two layouts at the start of the next working
session, at 19:36, each in a clean clone of 81caeab with a copy of the release build's final DEF,
GDS and netlist (DEF sha256 039bc698... and c017b80e..., as above), with ``make signoff-extra`` and
``make GRADE=125 signoff-extra`` at 2 jobs each. The rest of the machine's load stayed at 12 cores
or fewer while they ran.

The main deck's parts ended early and found no marker on either layout: wells at 19:51, front end
at 19:58 and back end at 20:04, each report with 0 items. The extra rules, one process on one core
for each layout, were still running at 01:09, after 5 hours 26 minutes and 326 minutes of processor
time each, and had written nothing to their log, which the deck fills only at its end. The working
session had to end then, which ends the runs. Release 2.0 therefore still has no result of the
extra rules. They are to be started again at the start of the next session, with the derivative's
final layout beside them.

Release 2.1
-----------

At the start of the next session, at 01:38, the extra rules were started again on release 2.0's
two layouts, in the same clones of 81caeab (DEF sha256 039bc698... and c017b80e..., which the
release run of 2.1 rebuilt byte for byte), with ``make signoff-extra`` and ``make GRADE=125
signoff-extra`` at 2 jobs each. The derivative's final layout followed at 02:00 in a clone of
73eca9c (``make LANES=2 signoff-extra``), from the build of run record Port buffers of the two-lane
derivative, whose final DEF (sha256 7b3a937f...) the release run of 2.1 gave again byte for byte.
A first start at 01:38 on the derivative's earlier layout of commit 52d8466 was stopped when that
layout was replaced. The rest of the machine's load stayed at about 12 cores or fewer (the load
average, the three DRC processes included, peaked at 13.0 while CI ran beside the release run).

The main deck's parts (wells, front end and back end) again found no marker, by 02:08 on the
one-lane layouts and by 02:36 on the derivative's. The extra rules, one process on one core for each
layout, were still running at 06:40, after 5 hours 2 minutes on the one-lane layouts and 4 hours 45
minutes on the derivative's, with nothing written to their logs. They were stopped then, because the
working session had to end.

In this version of the command the extra rules run as one process, on one core, over the whole
die. Their six parts took 6 hours 52 minutes together on one core on release 1.0.1's layout (table
above), more than the six hours that a working session leaves for a run that must end before its
work lands, against the command's own guide of over an hour with the extra rules for a die of 3 x
3 mm. The command therefore cannot give this result within a session, and the three configurations
of the extra rules stand in ``signoff/pending`` with a 'tool:' row each. No stand-in of the extra
rules has been run: the kit's deck run by the project in tiles would be that stand-in, and was not
written.

Release 2.1, second attempt
---------------------------

At the start of the next session, at 07:08, the extra rules were started again on all three
layouts, in the same clones and with the same commands as in section Release 2.1 (``make
signoff-extra``, ``make GRADE=125 signoff-extra`` and ``make LANES=2 signoff-extra``, 2 jobs
each). The main deck's parts again found no marker: wells, front end and back end ended by 07:41
on the one-lane layouts and by 07:47 on the derivative's, each report with 0 items. The extra
rules then ran on, one process on one core for each layout, with nothing written to their logs.
Their processes had started at 07:16 and 07:17, after the GDS was prepared. At 12:03, after 4
hours 46 minutes of processor time each at one full core, they were still running and had written
nothing, and they were stopped so that the work could land within the session. Release 2.0 and
the derivative therefore still have no result of the command's extra rules. At this rate, and by
the 6 hours 52 minutes that the parts took together on release 1.0.1's layout, a run needs about
seven hours on one core.

A stand-in: the kit's deck in tiles
-----------------------------------

Since the command cannot give the extra rules' result within a session, ``make extra-drc`` (with
``GRADE=125`` or ``LANES=2`` for the other builds) runs the smallest check that stands in for it,
``scripts/extra_drc.py``:

- the kit's whole deck, ``sg13g2_maximal.drc``, with the switches that the command's run of the
  extra rules passes (recommended rules included, flat mode, one thread) and the latch-up and
  filler rules switched on by name, so the main deck's rules run again beside the extra ones;
- on the build's final GDS, with the kit's seven macros taken out first, as the command takes
  them as black boxes;
- cut into a grid of tiles of at most 700 um a side, each with a border of 40 um, wider than the
  reach of every rule whose layers the layout holds (20 um for the latch-up rules, 30 um for the
  metal slit rules); each tile runs in a process of its own, ``EXTRA_DRC_JOBS`` (8) side by side;
- a marker counts on the tile whose inner area holds the middle of its box. A marker that fits in
  the borders of two tiles counts once, a longer one on each tile that holds the middle of its
  part there, and the cut shapes at a border's outer edge, which give false markers there, never
  count;
- the check fails on any counted marker, on a tile whose run fails, times out or writes no report,
  on a report item whose place it cannot read, where a tile's report and its log disagree on the
  number of markers, where a tile's log does not name exactly the 272 rules that the deck
  outputs, and on a layout that holds a layer of the rules that reach further than the border
  (passivation, MIM, edge seal, pad opening, LBE).

Its bad inputs (``make extra-drc-bad``, in CI) come from the generator
``tests/cases/extra_drc/make_bad_layout.py`` and a deck written for the purpose:

- a Metal1 plate of 40 x 40 um without a slit across the line between two tiles, and a cell
  named like a kit macro holding a Metal1 line of 0.1 um. The check fails with exactly one marker,
  Slt.c.M1 at (480, 300; 520, 340), and none from the black box;
- the same layout with a passivation opening, which the check refuses;
- the same layout with ``tests/cases/extra_drc/stopping.drc``, a deck that stops with an error,
  on which every tile fails.

A time-out, a missing report, a report that its log contradicts and a missing rule have no bad
input of their own.

The check ran on the final GDS files of the release run of release 2.1 (commit 73eca9c; DEF
sha256 039bc698..., c017b80e... and 7b3a937f..., the layouts of release 2.0 and of the
derivative), by ``make EXTRA_DRC_JOBS=4 extra-drc`` and its ``GRADE=125`` and ``LANES=2``
forms, side by side, from a clone of commit f3e16ea whose ``build/`` was the release run's:

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 48

   * - layout
     - run
     - markers
     - time
   * - 100 MHz
     - 10:19 to 11:07
     - 0
     - 47 min 17 s; tiles 8.3 to 31.1 min
   * - 125 MHz
     - 10:19 to 11:07
     - 0
     - 48 min 2 s; tiles 8.6 to 30.3 min
   * - two-lane derivative
     - 10:19 to 11:14
     - 0
     - 54 min 29 s; tiles 10.2 to 29.2 min

The three ran beside each other, 12 tile runs in all, and beside the command's three runs above,
at a load average of about 15. The tiles of the middle row that hold most of the logic (1_1, 2_1
and 3_1) set each run's length. The 100 MHz run's report, cut::

   deck: .../rule_decks/sg13g2_maximal.drc (every rule, recommended rules included, flat mode, one thread a tile)
   layout: .../build/flow/results/ihp-sg13g2/maxixe_tnr/eco/6_final.gds, top cell maxixe_tnr, die 2659.23 x 1772.82 um
   black box: RM_IHPSG13_1P_1024x64_c2_bm_bist, 1 instances taken out
   black box: RM_IHPSG13_2P_1024x32_c2_bm_bist, 6 instances taken out
   tiles: 12 of at most 700 um a side, border 40 um, 4 side by side; cut in 13 s
   tile_0_0: inner (0, 0) to (664, 590) um, 272 rules, 0 markers counted, 71 in the border left to a neighbour, 8.3 min
   ...
   tile_3_1: inner (1994, 590) to (2659.23, 1181) um, 272 rules, 0 markers counted, 1553 in the border left to a neighbour, 31.1 min
   ...
   markers counted: 0; 2837 s in all
   PASS extra DRC rules (stand-in)

No marker counted on any layout. Every marker that the tiles' reports hold lies in a border.

Runs of commit 3c0242f, the first form of the script, without the rule-set and layer checks and
with the latch-up and filler switches left at the deck's defaults (which switch them on), had
given the same verdict on the same layouts at 8, 4 and 8 tiles side by side: 0 markers in 36, 48
and 32 minutes. A reading of their reports apart from the check found every marker (14,405 at 100
MHz, 14,328 at 125 MHz, 24,786 on the derivative) within 2 um of a cut line, where the cut shapes
give them, and every tile's log named 272 rules.

This is the project's stand-in, not the command's verdict: the three 'tool:' rows stay in
``signoff/pending``. What it does not cover as the command would:

- the macros' metal and what merges with it. Spacing and shorts to it are checked by the
  command's main deck, which found no marker, but the extra and recommended rules on shapes that
  touch the macros' pins or lie over their outlines are not checked by either;
- rules that reach further than the border: the pad rules (150 um), the MIM area rule and the
  LBE rules (50 um and an area bound). The three layouts hold none of their layers, and the check
  refuses a layout that does;
- the deck's operations on whole polygons larger than a border (extents, interaction), which a
  cut can change. The one traced (the extents ``X2_Extent``, into LU.a) can only add markers;
  the others were not traced;
- the density rules, which neither the command nor the stand-in ran.

Release 2.2
-----------

The command's extra rules were not started on release 2.2's layouts, because at about seven hours
on one core they take longer than a working session. The stand-in ran in the release clone on the
final GDS of each build, with 2 tiles side by side for the one-lane grades and 3 for the
derivative, beside the release run's sign-off and simulations:

.. code-block:: text

   100 MHz   markers counted: 0; 7364 s in all
             PASS extra DRC rules (stand-in)
   125 MHz   markers counted: 0; 7400 s in all
             PASS extra DRC rules (stand-in)
   two lanes markers counted: 0; 5405 s in all
             PASS extra DRC rules (stand-in)

The three 'tool:' rows stay.
