Idle and full-load power reports
================================

The hand-off power reports come from the final routed database after its ECO rounds
(``build/flow/results/ihp-sg13g2/maxixe_tnr/eco/6_final.odb``, sha256
7fb8f518aad59ef228554d1efb3bdb88281803a732d65cc099a1ea1240ffd2df), the layout of the fourth whole
sign-off run, with the SPEF that the flow extracted from it. ``make power-views`` writes
``build/views/maxixe_tnr_power_sustained.rpt`` and ``build/views/maxixe_tnr_power_idle.rpt`` from
one session of the timer at the typical corner (1.20 V, 25 C), so that both reports rest on the same
figures and each of them carries the idle ratio.

The activity is that of the last ``make power-estimate`` on this layout. The copy of the database
in ``build/power`` was taken at commit ef131bb (recorded as ef131bb-dirty) and has the same sha256
as the final database, so the simulations were not repeated. The bench has not changed in the
repository since that commit. The sustained run is ``+test=workload +period_ns=10``, 260,004 cycles
of ``clk`` (2,600.045 us), and the idle run is ``+test=idle +period_ns=10``, 260,020 cycles
(2,600.205 us). The idle run ends with a status read over APB, which explains the 16 extra cycles.
The timer took its activity from the files on all 132,511 pins in both runs.

Result
------

.. code-block:: text

   group, mW               internal  switching    leakage      total
   clock network             2.7265     3.0865     0.0006     5.8135
   standard cells           10.6703     4.6831     0.0085    15.3620
   macros                    9.6401     0.0070     0.0046     9.6517
   total                    20.3104     4.6901     0.0131    25.0137

   idle ratio, standard cells
   sustained run (+test=workload +period_ns=10)      15.3620 mW   maxixe_tnr_power_sustained.rpt
   idle run (+test=idle +period_ns=10)                0.9573 mW   maxixe_tnr_power_idle.rpt
   idle over sustained                                  6.23 %    limit 15 %, met

The first four lines are from the sustained report. The idle report gives these:

.. code-block:: text

   group, mW               internal  switching    leakage      total
   clock network             0.2693     0.2382     0.0006     0.5082
   standard cells            0.6427     0.3063     0.0082     0.9573
   macros                    0.0000     0.0000     0.0046     0.0046
   total                     0.6427     0.3063     0.0129     0.9620

==================  ==============  ==========
Figure (mW)         Sustained run   Idle run
==================  ==============  ==========
sequential          7.8094          0.2936
combinational       1.7390          0.1555
clock network       5.8135          0.5082
standard cells      15.3620         0.9573
macros (estimate)   9.6517          0.0046
total               25.0137         0.9620
==================  ==============  ==========

The figures are those of the comparison in the power estimate record, now with four decimals and
split by group. The four line memories take 2.38 to 2.42 mW each in the sustained run, the three
profile memories 0.01 to 0.02 mW, and all seven only their leakage (0.6 to 0.8 uW each) in the idle
run.

The clock network is the timer's own clock group. A separate sum over the cells whose outputs are
all clocks (46 clock gates, 1,205 buffers and 2 delay cells) gave the same 0.5082 mW in the idle
run. The internal power of the registers' clock pins is counted in the sequential group, and the
reports say so.

Checks on bad inputs
--------------------

``make power-views-bad`` runs the rule of the reports into a folder of its own for each case. An
idle file whose header gives half the run's length, and an idle file that holds only the top
level's own nets, both stop the rule, and neither leaves a report:

.. code-block:: text

   POWER FAIL: the idle run lasts 1300102 ns and the workload 2600045 ns, not the same length
   POWER FAIL: build/power/bad/top_only.saif annotates 0.2% of 132511 pins under maxixe_tnr_power/bench/dut, under 90%

With the length check loosened by hand, the first case was still stopped, by the clock period check
(``clk`` at 5 ns). The test then failed because the expected line was missing, and the check was
restored. An idle limit set to 5% by hand also stopped the rule and removed both reports.

The comparison now accepts runs that differ by at most 0.1% in length, against 1% before, and it
fails when the timer's macro group and the sum of the seven SRAM instances differ. The copy of the
database is renewed only when its content changes.

Not checked
-----------

The macro figures are estimates on the kit's typical Liberty models of the macros alone. The slow
and fast corners were not reported, and glitches are not counted because the simulation has no
delays. The sign-off command's own power check gave 29.84 mW on the workload for this layout (run
record Fourth whole sign-off run), against 25.01 mW here, for the cause given in the
next section. The cause of the dirty mark at the copy was not checked.

Comparison with the sign-off power figure
-----------------------------------------

Both figures are taken at the typical corner with the kit's typical Liberty files, from zero-delay
runs of the same test over the same 2,600.045 us, and both count the internal power of the
registers' clock pins in the sequential group. They differ in how the registers' internal power is
read. Each pin of the kit's flip-flops (``sg13g2_sdfrbpq_1`` and ``_2``) and of the lockup latch has
internal-power tables under ``when`` conditions and one more table without a condition, whose values
are copied from the conditioned ones. The sign-off check runs OpenROAD's timer, which adds the table
without a condition at full weight on top of the conditioned ones, so a register whose D equals its
Q is charged about twice its clock-pin energy (``u_reset_sync.stage1``: 4.39 uW there, 2.21 uW
here). The timer of these reports uses that table only for the states that no condition names.
Read-only sessions of the timer on this layout took the difference apart: the sign-off check's own
activity file gives 24.79 mW, its extraction then 24.69 mW, and a copy of the cell library in which
the tables without a condition of those three cells carry an always-true condition then 29.87 mW,
within 0.02 mW of the sign-off figure. The macros differ by 0.01 mW, and neither figure counts
glitches. By the sign-off reading the idle run gives 1.25 mW of standard-cell power against 20.54 mW
in the workload, 6.07%, so the idle limit holds either way. The reports keep their own reading,
which counts no state twice.

==================  =============  ==========================  ==============
Figure (mW)         These reports  Sign-off reading, emulated  Sign-off check
==================  =============  ==========================  ==============
sequential          7.8094         12.8836                     12.8456
combinational       1.7390         1.5814                      1.5889
clock network       5.8135         5.7364                      5.7456
standard cells      15.3620        20.2014                     20.1801
macros              9.6517         9.6639                      9.6638
total               25.0137        29.8652                     29.8439
==================  =============  ==========================  ==============

The middle column is the last step above: the timer with the sign-off check's activity and
extraction, and the tables without a condition counted in full. The sign-off check sorts its
instances itself, registers into the sequential group and cells that drive a clock into the clock
network, and its groups agree with the timer's to 0.04 mW.

Traffic over the whole window
-----------------------------

Up to release 2.1 the workload run sent eight frames of 128 x 128 pixels, waited until the block
was idle and then until cycle 260,000. At one lane the traffic ended at cycle 173,485, so a third
of the window had no frame, and at two lanes it ended at cycle 113,049 (57% idle). The full-load
reports, and the sign-off power check that simulates the same run, gave the energy of eight frames
spread over the window, not the power of traffic.

Since commit f758d47 the workload keeps 128 x 128 frames going back to back, with the same random
gaps and backpressure on all four streams and new tables every third frame, until cycle 260,000,
at each build's own rate, and the run ends there with a frame in flight. Every beat that came out
before the end is checked, and only that frame's completeness is not judged. The run fails when no
raw beat is accepted for more than 500 cycles anywhere in the window, which ``+workload_frames=8``
showed once:

.. code-block:: text

   BENCH FAIL: the workload accepted no raw beat for 86697 cycles up to cycle 260000, over 500

The idle run now reads STATUS 2,000 cycles before the end, so both runs end at cycle 260,004.
In release 2.2's release run the power benches of the three builds printed:

.. code-block:: text

   100 MHz    workload: 12 frames completed of 13 started, raw beats accepted from cycle 114 to 259999 of 260000 (99.96%)
   125 MHz    workload: 12 frames completed of 13 started, raw beats accepted from cycle 127 to 259998 of 260000 (99.95%)
   two lanes  workload: 18 frames completed of 19 started, raw beats accepted from cycle 114 to 259999 of 260000 (99.96%)

========================================  ==============  ==============  ==============
Hand-off report, typical corner            100 MHz         125 MHz         two lanes
========================================  ==============  ==============  ==============
sustained, release 2.1 (eight frames)      23.31 mW        28.16 mW        16.56 mW
sustained, release 2.2 (whole window)      39.78 mW        49.84 mW        47.25 mW
of which standard cells, release 2.2       22.85 mW        28.65 mW        27.17 mW
of which macros, release 2.2               16.93 mW        21.19 mW        20.07 mW
idle over sustained, release 2.1           6.71%           6.57%           8.28%
idle over sustained, release 2.2           4.70%           4.99%           4.52%
sign-off power check, release 2.1          28.29 mW        34.26 mW        20.41 mW
sign-off power check, release 2.2          46.61 mW        58.43 mW        55.01 mW
========================================  ==============  ==============  ==============

The standard cells rose by about the share of the window that the traffic now fills (15.64 to
22.85 mW at 100 MHz). The macros rose more than that, 7.67 to 16.93 mW. Each macro's internal power
is read from the kit's tables under their enable conditions, and the timer multiplies the toggle
rate of the macro's clock pin by the probability of the condition, as if the two were independent.
The line memories' clocks run only while their stage moves and their enables are high in the same
cycles, so an idle third of the window scaled the old figure down twice. That explanation was
reasoned from the reports and was not checked by a separate analysis; with traffic over the whole
window both factors are near one and the error is small. The layouts differ from release 2.1's by
the room mend, so part of each change comes from the new layout. The idle figure at 125 MHz rose
from 1.22 to 1.43 mW with its new clock tree (clock network 0.70 to 0.85 mW), which was not
analysed.
