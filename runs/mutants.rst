Mutant runs
===========

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and the
testbench runs must catch 85% and 70% of them. Both runs below used the sign-off command's default
draw, ``--only bench,mutants``, on Verilator builds of the RTL.

============================  ===================  ===================  ==========================
Run                           All modules          Control logic        RTL and bench
============================  ===================  ===================  ==========================
first, after the bench        21 of 30 (70%)       13 of 20 (65%)       4cd4088
after better tests            26 of 30 (87%)       15 of 20 (75%)       4cd4088, bench of 0d9b099
with the frame-start hold     passed               passed               e5ef895, bench of c459f63
vertical search in the frame  25 of 30 (83%)       15 of 20 (75%)       83ffe2d, bench of 310b26d
with the tie frames           25 of 30 (83%)       15 of 20 (75%)       83ffe2d, bench of 54f5147
same, check alone             26 of 30 (87%)       15 of 20 (75%)       83ffe2d, bench of 54f5147
whole run of 4c547d8          25 of 30 (83%)       15 of 20 (75%)       4c547d8
whole run of ef131bb          26 of 30 (87%)       15 of 20 (75%)       ef131bb
CI, clean clone of c2e04db    25 of 30 (83%)       15 of 20 (75%)       c2e04db
CI, clean clone of 904a599    25 of 30 (83%)       15 of 20 (75%)       904a599
CI, check in its own call     26 of 30 (87%)       15 of 20 (75%)       904a599, CI of this commit
release bars, whole run       26 of 30 (87%)       15 of 20 (75%)       42bb910
APB bench, check alone        25 of 30 (83%)       15 of 20 (75%)       42bb910, bench of 5148540
same, check alone at -j 2     26 of 30 (87%)       15 of 20 (75%)       42bb910, bench of 5148540
release bars, final build     26 of 30 (87%)       15 of 20 (75%)       2d525a6
clean checkout, four runs     25 of 30 (83%)       15 of 20 (75%)       2d525a6
CI, clean clone               25 of 30 (83%)       15 of 20 (75%)       4fe2586, item pending
CI, clean clone               25 of 30 (83%)       15 of 20 (75%)       f44133e, item pending
check alone, patience 1       25 of 30 (83%)       15 of 20 (75%)       77577cd, clean clone
check alone, patience 4       25 of 30 (83%)       15 of 20 (75%)       77577cd, clean clone
check alone, patience 16      25 of 30 (83%)       15 of 20 (75%)       77577cd, clean clone
check alone, patience 12      25 of 30 (83%)       15 of 20 (75%)       77577cd, clean clone
same, second clone            25 of 30 (83%)       15 of 20 (75%)       77577cd, clean clone
same, third clone             26 of 30 (87%)       15 of 20 (75%)       77577cd, clean clone
CI, clean clone               26 of 30 (87%)       15 of 20 (75%)       e870ed5
CI, clean clone, patience 12  26 of 30 (87%)       15 of 20 (75%)       406faf0
whole run, release 1.0.1      26 of 30 (87%)       15 of 20 (75%)       07ea2db, clean checkout
CI bench, clean clone         25 of 30 (83%)       12 of 20 (60%)       ea5baff, beside the flow
whole run, release 1.1 build  25 of 30 (83%)       12 of 20 (60%)       ea5baff, clean checkout
============================  ===================  ===================  ==========================

Cause and fix
-------------

The first run's survivors showed what the bench did not look at. The shift outputs were read only at
the strobe, so a mutant that let them change between strobes survived: the bench now checks them in
every cycle. A shortened line-tail flush survived because no run paused the inputs after a line's
last beat with the outputs ready: a backpressure frame now does, and every state beat's latency is
checked there. A stuck bit of the vertical search's last row survived at heights of 128 and 2,048,
whose H - 33 has no zero in its low bits: the matcher run now has 128 x 136 frames with near ties.
The strobe time is now checked against the specification's table, which caught a mutant of the
horizontal result's valid bit.

After the vertical search redesign
----------------------------------

The rewritten matcher brought new mutants into the draw. The first run on it caught 25 of the 30
drawn over all modules, under the bar of 85%. One survivor was a real gap: bit 4 of the magnitude
stuck in the vertical search's equality test, which breaks the rule that -s wins a tie with +s for
every ``|s|`` below 16. No run had an exact tie at the least sum. The matcher run now has a periodic
scene moved by (s, s) at s = 12, 19 and 32, whose -s and +s sums tie, and the mutant fails there::

   BENCH FAIL: shift of frame 22: got (-12, 12), expected (-12, -12)

The same run still caught only 25 of 30, because ``u_profile.write_valid`` without its reset, which
only moves the column macro's pins while it is idle, now counted as a survivor. The check sets such
a mutant aside and redraws it once its analysis shows that nothing else changes. The analysis ends
in a property proof with a limit of 14 s of processor time. Over ten runs of the check on the
redesigned RTL, the proof ended in about 10 s in six: the first run after the redesign (25 of 30,
with the tie mutant still alive), and five with the tie frames, which reached 26 of 30 (a run of the
check alone with ``patience = 4``, the fourth whole run, CI on a clean clone of c99fe46, and two
runs of the check alone at six and twelve jobs). In the other three (the check at eight jobs and the
default patience, the third whole run, and CI on a clean clone of c2e04db, both with ``patience =
4``) the same proof started from a different model of the same netlist and was cut at its limit, so
the figure over all modules was 25 of 30 and the check failed. CI on a clean clone of 904a599 failed
the same way. Every failure came from a call that ran the mutant check together with other checks,
and every call of the mutant check alone passed (four of four, the last one CI's, which now calls it
on its own). The netlists, the mutated design and the model that the proof's input is cut from were
the same files in passing and failing runs, so the difference arises inside the check, and neither
patience nor the number of jobs explains it. The four other survivors cannot be told from the design
by any input that the specification allows (below), so the figure over all modules stands exactly at
the bar, and a run of the check beside others fails about one time in two. Whether a call of its own
always passes is not known.

With the APB checks added to the bench (5148540), the release bars' whole run on the signed-off
build had passed at 26 of 30 before them, and a call of the check alone at six jobs, beside four
single-thread timing sessions of the hand-off check, was cut again (25 of 30). Its proof command
runs under a limit of 20 s of processor time (``prlimit --cpu=20``) and left an empty log. A second
call alone at two jobs, on the same files and with little else on the machine, set the mutant aside
and passed in 898 s. A call of its own therefore does not always pass either, and CI may fail there
on an unchanged design.

The release runs of 2d525a6 (run record Release 1.0) and CI on clean clones of 4fe2586 and f44133e went the
same way: the release bars' run set the mutant aside, and the four sign-off runs of the clean checkouts
(at 12, 10, 8 and 4 jobs) and CI's calls of their own (4fe2586, f44133e) did not. The mutated
design, the models and the proof netlist had the same checksums in passing and failing runs. The
figure over all modules is therefore listed in ``signoff/pending`` as a fault of the sign-off
command, and CI holds the check's own output to at least 25 caught with every survivor one of the
five explained below (``scripts/check_mutant_survivors.py``, seen failing on a table with an
unlisted survivor in ``make ci``).

Patience and the analysis's time limit
--------------------------------------

The sign-off command's help says that this analysis may not finish on a large design, and that
``patience`` multiplies every tool's time-out. The set-aside analysis of survivor 25 ends in a
property proof whose command line (``mutants/proofs/spread25.log.cmd``) sets its processor time
with ``prlimit --cpu``. It was read in calls of the check alone on clean clones of 77577cd, the
three at patience 1, 4 and 16 side by side at four jobs each, and three at patience 12 side by
side at three jobs each:

========  ===================  ========================  ========================================
patience  set-aside analysis   proof that no output      survivor 25
                               changes
========  ===================  ========================  ========================================
1         14 s                 20 s                      cut, 25 of 30
4         14 s                 20 s                      cut, 25 of 30
12        14 s                 20 s                      cut twice (25 of 30), set aside once in
                                                         11.70 s (26 of 30)
16        14 s                 20 s                      cut, 25 of 30
========  ===================  ========================  ========================================

Patience does not reach either limit. The analysis's input was captured while the checks ran: it
was the same file in all four captured calls, cut and passing (``spread25.blif``, MD5
80b46adf9a70a45676d2b6304e484fc1). The earlier reading in this record, that a cut proof started from
a different model, was therefore wrong, and the progress lines in a cut proof's log are only what
it printed before it was stopped. So was the reading of the release runs of 2d525a6 (run record
Release 1.0): there too the set-aside analysis ran first and was cut at 14 s, and the proof under
20 s that followed, with its empty log, is the check's sequential proof that the mutant changes no
output, which cannot succeed for a mutant that moves the RAM's pins. Run by hand with a limit of 1,800 s, the captured file was proved
in 9.53 and 11.70 s of processor time on a machine with little else running, and in 20.26 s while
three other mutant checks and two simulations ran. The proof thus needs 10 to 20 s of processor
time, depending on the load beside it, against a fixed limit of 14 s.

With a margin of two on the longest time, the proof would need about 41 s. If the limit followed
patience from its 14 s at 4, patience 12 would have given 42 s, so 12 was the setting tried on the
three clean clones above. It left the limit at 14 s, and one call of three set the survivor aside.
The configuration keeps ``patience = 4``, and the item stays in ``signoff/pending`` as a fault of
the command with these figures. In the failing calls the limit was 14 s of processor time.

CI ran on clean clones of e870ed5 and of 406faf0, the second with ``patience = 12`` set in the clone
only, each with an empty home folder and beside the flow and power simulations of the release run.
Both set the survivor aside (proofs of 8.25 and 10.73 s, limit 14 s in both) and passed. The mutant
check took 359 and 342 s of CI's 9.5 and 9.1 minutes.

A whole run ends SIGNOFF OPEN when the proof is cut. When it is not, the check passes, and the
sign-off command only prints a note that nothing fails under the pending row, as in the whole run
of a clean checkout of 07ea2db, which ended SIGNOFF PASS (run record Release 1.0.1):

.. code-block:: text

   note: nothing fails under the pending row maxixe_tnr:mutants:all in signoff 1.6d: remove the row if its fault is mended

Survivors left
--------------

The survivors of the last run and the reason that no allowed input shows each of them are listed
in the testbench README, section Surviving mutants. ``u_profile.s1_valid``,
``u_matcher.v_compare_zero`` and ``u_flow_ctrl.cg_config_en`` without their reset load their reset
values on the first clock edge of a reset of at least four cycles. The band limits and the
profile's height loaded one cycle off are read only from row 33 on. ``u_profile.in_frame`` feeds
only the profile's busy flag. ``v_compare_end`` inverted, or raised at every pair, lets the vertical
result's flag rise early, while the strobe also waits for the frame's end, which comes at least 31
lines after the last pair. A stuck ``h_shift`` bit is masked by valid bits while no search runs.

The smoother behind the input
-----------------------------

Release 1.1's RTL rewrote the smoother and changed the flow controller's permissions, which brought
new expressions into both draws. The check caught 25 of 30 over all modules and 12 of 20 in control
logic, in a call of its own on a clean clone of ea5baff beside the flow (724 s) and in that commit's
whole run (938 s). Both calls left the same survivors.

Over all modules, survivors 6, 25 and 31 are those of release 1.0.1, 31 now being
``u_profile.write_valid`` without reset, whose set-aside analysis was cut as before. Survivors 18
and 29 are new: the read enables of the state line memories with their valid term stuck at 1, and
port B of ``u_st_line0`` enabled in every cycle. Both only add reads whose words no unit takes, which
is what the check's set-aside rule covers, but the analysis did not end. Run by hand on the
captured inputs without the limit, its property proofs had not ended after 455 s either.

In control logic the check caught 12 of 20 against 14. The survivors are the four explained in
release 1.0.1 (``h_shift[5]``, ``v_compare_zero``, the profile's ``in_frame`` and
``v_compare_end``) and four new ones: the hold of ``u_flow_ctrl.frame_commit``, which only the
profile reads, on the edge that clears it, the written check of the drain while the smoother is
locked, the read flag of port B of ``u_st_line1``, and the lock flag of the free frame record. The
testbench README gives the reason of each (section Surviving mutants). For the first, two copies of
the RTL with nearby faults were tried outside the repository: a profile that keeps the previous
commit's size fails six listed runs and a token lost at the first unit two, while the mutant itself
passes every run with the RTL assertions in. The check's sequential proof of three of the new control
mutants (the commit token's hold, the locked drain's written check and the record's lock flag), run
by hand on the inputs captured from the release run, found no failing output within eight time
frames and had not ended after 16 minutes of processor time against the check's 20 s, and their
set-aside analyses had not ended after 260 s against 15 s. The control figure is therefore listed in ``signoff/pending`` as a miss of the design with
this cause, not as a fault of the command, and CI holds the control draw to at least 12 caught with
every survivor listed (``scripts/check_mutant_survivors.py --draw control``, seen failing on a table
with an unlisted survivor). The design was not changed to remove a survivor.

The 'tool:' row tried again
---------------------------

For release 2.0 the mutant check was run again on its own (``--only mutants``, 4 jobs, a clean
clone of 938c1fc, whose RTL is release 1.1's), beside one layout run. It ended as before: 25 of 30
caught over all modules, with the set-aside analysis of survivor 31 (``u_profile.write_valid``
without reset) cut, and 12 of 20 in control logic with the same eight survivors. The 'tool:' row
therefore stays. The release run of both grades repeats the check (run record Release 2.0).

Undecided proofs
----------------

The RTL with the exact state line room (commit aec26ce, with the ``join_pause`` test of e776be7)
was put through the bench and mutant checks of both lane counts side by side, 5 jobs each (calls
``--only bench,mutants``). Every survivor is one listed for release 2.1, with the smoother's lines
below the room check moved down by three and those below its declarations by one, so the survivor
lists follow the new line numbers. The caught mutants were not compared with release 2.1's, whose
tables are not kept.

.. code-block:: text

   one lane   fail control: 55 %, 11 of 20 caught (0 others proved equivalent)
   two lanes  control passed: 14 of 20 caught, 1 proved equivalent

The difference is one mutant, the frame height loaded in every cycle (``u_profile.frame_height``,
testbench README, section Surviving mutants). The check proves it equivalent in some calls,
replaces it by a further draw and catches that one, and in others leaves it undecided after about
a minute, so it stays a survivor. The one-lane release runs proved it (12 of 20, 1 proved) and this
call did not. The derivative's release run and CI left it undecided (13 of 20) and this call
proved it (14 of 20, which meets the bar). The same input gives either verdict, so the derivative's
control row in ``signoff/pending`` is now a 'tool:' row, and the one-lane rows give both figures.
``scripts/check_mutant_survivors.py --undecided`` takes the listed undecided survivors: each one
that survives lowers the wanted count by one, so CI still fails on a lost catch. It was seen
failing on a table with that mutant undecided and 10 caught (``undecided_lost.csv``):

.. code-block:: text

   MUTANTS FAIL: 10 of 11 caught, at least 11 wanted (12 less 1 undecided)

Release 2.2's release runs and CI on commit 2f8bcfc gave the same verdicts at each lane count:
the frame height mutant stayed undecided in both one-lane release runs and in CI's one-lane call
(11 of 20), and was proved in both release runs of the derivative and in CI's two-lane call (14 of
20). The derivative's row stays, because a call that leaves the proof undecided would fail
without it.
