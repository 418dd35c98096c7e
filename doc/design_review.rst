=========================
Maxixe-TNR design review
=========================

The plan was reviewed twice, each time by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases
through it and reported faults they could show, and the plan was corrected
for every finding below. Findings 1 to 9 come from the first review and 10
to 14 from the second. Finding 15 was found by the testbench after the RTL
had been written, and its fix changed the frame-start rule of the plan.

The vertical search was then redesigned, because after a height decrease
the shift strobe of a short frame still missed 70 x (W + H) and a frame
start could wait over 100,000 cycles. The search now runs during its own
frame, one pair of current rows every two lines, and both searches of a frame
end before its last beat (Maxixe-TNR specification, sections Vertical
search, Row-profile port and Strobe). This replaced the fixes of findings
14 and 15. A third review, by a reviewer with only the requirements, the
specification and the plan, checked the new search and gave findings 16 to
20. It reproduced the sums of the plan's ring against a direct sum at every
height from 128 to 2,048 and found the search itself sound.

For release 1.1 the smoother was changed to run behind the input after a
change of frame size (Maxixe-TNR specification, section Smoother and drain).
A fourth review, by a reviewer with only the requirements and the revised
specification, worked frame sequences through the new plan and gave
findings 21 to 27. Findings 28 and 29 came from runs of the testbench on the
first RTL of the new smoother. The plan was corrected for each of them
before the RTL was committed.

For release 2.0 the block gained a speed grade of 125 MHz from the same RTL,
with the macro clocks moved ahead of their capture registers in the clock
tree step (Maxixe-TNR specification, section Timing budgets). A fifth
review, by a reviewer with only the requirements, the new timing plan and
the flow scripts that build it, hunted failures across operation, corners,
scan shift, reset, configuration swaps and the budgets, and gave findings 30
to 38. The plan and the clock tree step were corrected for each of them
before the release run.

For the two-lane derivative the plan gained a section of its own, with the
state line mapping of the port model and a write queue of three words
(Maxixe-TNR specification, section Two-lane derivative). A sixth review, by
a reviewer with only the requirements and the plan, worked frame sequences,
the queue's limits, resets, swaps and the budgets through it, and ran the
port model, and gave findings 39 to 47. The plan and the RTL were corrected
for each of them before the derivative's layout.
Two layout steps of the derivative came after that review: a clock driver
beside a macro's clock pins where the tree's driver lies farther than
100 um, and the port buffers moved back beside their pins (sections Clock
tree of the derivative and Macros and pins). A seventh review, by a reviewer
with only the requirements, the plan, the flow scripts and the results of
a derivative build with both steps, gave findings 48 to 53, all minor. It
found both steps doing what the plan says in that build, and the one-lane
final layouts unchanged.

Runs of the testbench are named by their plusargs and checked at the built
``LANES`` = 1. ``make sim-lanes2`` runs the listed runs of the two-lane
derivative, with ``+test=throughput``, ``+test=widths``, ``+test=matcher``,
``+test=backpressure``, ``+test=smoother_lag`` and ``+test=model`` among
them, and the model's cases width_decrease, matcher_shift and narrow_tall,
on the top built with ``LANES`` = 2. ``make sim-matcher`` and ``make
sim-widths`` run ``+test=matcher_long``, ``+test=widths_long`` and
``+test=state_lines_long`` at both lane counts.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 32 24

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - An input gap after beat 100 at ``LANES`` = 2, with ``advance``
       formed from the output skids alone, puts a bubble into column x+1
       of pixel 201, or its state leaves 14 to 16 cycles after acceptance.
     - serious
     - ``advance`` is formed from all four skids, so a line holds no
       bubble and a gap stops the pipeline. The line's tail flushes after
       its last beat. A causal window was not taken, because the lockstep
       pipeline keeps the centred column at no cost.
     - ``+test=workload``, ``+test=backpressure`` (gaps after a line
       start and before and after a line's last beat),
       ``+test=throughput`` (latency)
   * - 2
     - Back-to-back frames with a new weight table. The last pixels of the
       old frame read the new table, a width written during row 0 reaches
       the smoother a row late, and a table written across a frame start
       is torn.
     - serious
     - Commit bit. A token travels with the frame's first beat and each
       active copy loads when the token reaches its stage. Shadow writes
       are refused while a commit is pending.
     - ``+test=apb`` (a commit before each of five back-to-back frames,
       refused writes), ``+test=model`` (case back_to_back)
   * - 3
     - From idle the first beat leaves the skid into a stage whose clock
       is still stopped, or every stage slips one cycle (14 cycles at
       ``LANES`` = 1).
     - serious
     - The input TREADYs stay low until the root gates are open.
     - ``+test=throughput`` and ``+test=workload``, both starting from
       idle with the first beat checked and counted
   * - 4
     - After an odd number of accesses both toggles are 1. ``rst_n``
       alone replays the last write, ``presetn`` alone invents an access
       from reset address words.
     - serious
     - In its own reset each side loads its record from the other side's
       synchronized toggle, and the bridge sends nothing.
     - ``+test=reset_traffic``, ``+test=reset_min``
   * - 5
     - W = 2,048 then 256 back to back. The drain's 1,024 beats and the
       new row 0 both need the filtered stream, and row 2 would overwrite
       row 0 in the ring.
     - serious
     - The new frame's row 1 is refused at the input ports until the drain
       has nearly ended. The line bound holds for equal widths and the
       state latency bound in every case. The wait after a decrease misses
       the line bound (1,921 cycles from 2,048 to 128 at one lane) and is
       listed as a miss (specification, section Smoother and drain).
     - ``+test=model +case=width_decrease,matcher_shift`` (2,048 to 256),
       ``+test=sizes`` (256 to 128), each wait printed and bounded
   * - 6
     - At W = 2,048 and H = 72 the horizontal search needs 66,560 cycles
       and the next band starts after 64,512, so a line waits over 2,000
       cycles.
     - serious
     - W and H from 128. The horizontal search uses both ports of both
       column macros.
     - ``+test=throughput``, minimum-size frames back to back
   * - 7
     - The split leaves no margin at ``LANES`` = 1, where the second pixel
       trails one cycle and the wake-up slip adds another.
     - serious at ``LANES`` = 1
     - The wait for column x+1 takes no stage of its own, because the next
       unit is one stage behind. The state leaves in 12 cycles at
       ``LANES`` = 2 and 13 at ``LANES`` = 1, and the split is given for
       both. At ``LANES`` = 1 a beat is accepted only when it goes straight
       into the skid head.
     - ``+test=throughput`` at ``LANES`` = 1, ``make sim-lanes2`` at
       ``LANES`` = 2
   * - 8
     - H = 256, static scene, flat profiles. Shift 0 sums 256 terms and
       shift 32 only 224, so 32 wins.
     - minor
     - Every shift sums entries 32 to N-33 of the current frame.
     - ``+test=matcher`` (static, flat and known moves), ``+test=model
       +case=width_decrease,matcher_shift``
   * - 9
     - Idle power is estimated at 11 to 13% of sustained power, and the
       lockstep pipeline clocks less in the sustained run's gaps.
     - minor (risk)
     - Skid data registers load through their own gates, the always-on
       part stays small, and both figures are measured from the first
       placement.
     - ``+test=workload`` and ``+test=idle``, equal length, and ``make
       power-estimate`` on the routed netlist (5.87%, an estimate)
   * - 10
     - Reads stream from a line memory with ``advance`` high, high, low,
       high, and the single capture register overwrites the word that the
       stall left unconsumed.
     - serious
     - A hold register after each capture register keeps the unconsumed
       word.
     - ``+test=backpressure`` (stalls of 1 to 3 cycles at every phase of a
       line), ``+test=workload``
   * - 11
     - At W = 2,048, while the drain runs, ten beats of the next frame's
       row 0 enter and a five-cycle input gap follows. The drain term
       raises ``advance`` without input and puts bubbles inside row 0.
     - serious
     - The tail and drain terms raise ``advance`` without input only
       while the newest beat in the pipeline is a line's last. A gap inside
       a line stops everything.
     - ``+test=backpressure`` (gaps inside row 0 while the drain runs, at
       W = 128), ``+test=model +case=width_decrease,matcher_shift`` (at
       W = 2,048 the raw input pauses after the tenth beat of row 0 while
       the drain runs), at both lane counts
   * - 12
     - Back-to-back frames with a kernel commit. The new kernel is loaded
       while the old frame's last row is still being smoothed in the drain.
     - serious
     - The kernel coefficients load only with the new frame's row 1,
       after the drain's last unit has passed the multipliers, and the
       commit stays pending until then.
     - ``+test=apb`` (a new kernel with every frame), ``+test=model``
       (case back_to_back)
   * - 13
     - The first frame's shift is computed from profile memory that was
       never written, and likewise after a size change.
     - serious
     - The last profile set is recorded with a valid flag, its slot and
       its sizes. A missing or differently sized previous set gives shift
       0, 0 with the normal strobe.
     - ``+test=matcher`` (restart), ``+test=apb`` (size change),
       ``+test=model`` (case enable_commit), ``+test=model
       +case=width_decrease,matcher_shift``, and the first frame of every
       run
   * - 14
     - At W = 200 and H = 2,048 with ``LANES`` = 2 the next frame's
       horizontal search overwrites a shift not yet reported.
     - serious
     - Frame f's horizontal result stays in its own register until f's
       strobe. Both searches can run at once and share no working
       registers. Replaced by the redesign: no search outlives its frame.
     - ``+test=matcher`` (a smaller frame after a tall one, whose result
       waits for the tall frame's strobe), ``make sim-lanes2`` (128 x 256
       frames and case narrow_tall, whose searches overlap)
   * - 15
     - W = 128 at ``LANES`` = 1, two frames of 1,024 rows followed back to
       back by three of 128. The tall frame's vertical search takes 66,560
       cycles and the short frames only 49,152. The second short frame's
       column set is done while the first one's horizontal result still
       waits in the search's minimum registers behind the tall frame's, and
       the new search overwrites it, so a short frame reports a wrong shift.
     - serious
     - A frame start is refused at the input ports while the vertical
       search of the frame two before has more than K rows left (140 at
       ``LANES`` = 1, 69 at ``LANES`` = 2). The wait lengthens the gap
       before the frame, and the latency of accepted beats does not change.
       After a height decrease the shorter frame's strobe can come later
       than 70 x (W + H) cycles, and the specification states this.
       Replaced by the redesign, which needs no frame-start wait and meets
       the strobe bound at every height change.
     - ``+test=matcher`` (two frames of 128 x 2,048 followed back to back
       by three of 128 x 128, then a height increase), ``+test=matcher_long``
       (two frames of 2,048 x 2,048 then three of 128 x 128), every strobe
       checked in value, order and time, at both lane counts
   * - 16
     - The test for a comparable previous set had no stated time. Taken at
       a frame's first beat with frames back to back, the record still
       holds frame f-2's set and every frame reports 0, 0. Taken at the
       strobe, it holds frame f's own set.
     - serious (text)
     - The specification states when the test is made (at the horizontal
       search's start, at each vertical pair and at the frame's end) and
       that its inputs are stable from the frame's third cycle to the
       frame's end. The first-frame flag is taken with the frame's first
       beat.
     - ``+test=matcher``, ``+test=apb`` (size change), ``+test=model``
       (cases back_to_back and enable_commit)
   * - 17
     - 128 x 128 at ``LANES`` = 2 with the filtered output held for 18,000
       cycles around the last raw beat. The strobe follows the last beat
       through the profile stage and comes 18,003 cycles after the last
       pixel, over 17,920, although both results were final 2,036 cycles
       before.
     - minor
     - None. The strobe reports a frame once it has passed the profile
       stage. The bound holds with the outputs ready, and an output stall
       that holds the frame's last beat adds its length, as the
       specification (section Strobe) states.
     - strobe bound checked in every run, including the runs with
       backpressure
   * - 18
     - The specification gave the vertical result as final 39 or 40 cycles
       after the last pair's request. A write can only come with the
       pair's own request, so 40 never occurs.
     - minor (text)
     - The specification gives 39 cycles and states how a step and a write
       share the port.
     - exact strobe time in every run whose outputs never stall
   * - 19
     - After a width decrease from 2,048 to 128 the 112 rows before the
       next band take 60,928 cycles, not the 56 W cycles stated.
     - minor (text)
     - The argument now rests on frame f's own lines after its band, at
       least 56, against a search of at most 16.3 W cycles.
     - ``+test=model +case=width_decrease,matcher_shift``
   * - 20
     - The specification said that ``advance`` reaches all seven macro
       enables. Read literally, an output stall during a pair would drop the
       row write and the search reads.
     - minor (text)
     - The specification states that the row-profile writes and the
       matcher's reads follow their own schedule whatever ``advance``
       does.
     - ``+test=backpressure``, ``+test=workload`` (stalls during frames,
       shifts checked)
   * - 21
     - Frames of 2,040 to 2,046 pixels back to back at ``LANES`` = 1 (2,030
       to 2,046 at ``LANES`` = 2). Row 0 of the next frame is refused after
       one or two words, because its later words land on the old row H-2
       that only the drain releases. Its first units clear the tail flush,
       so the locked frame's last unit never leaves C11, the smoother never
       leaves the frame and the drain never starts. The block hangs.
     - serious
     - A frame's first beat is refused while the smoother is locked to the
       previous frame, so the tail flush carries the last units to C12 (13
       cycles on the locked frame's last line).
     - ``+test=widths`` (2,046, 128, 128, 2,014, 2,016), and
       ``+test=widths_long`` of ``make sim-widths`` (2,046, 2,046, 2,040,
       2,046 to 128, and 2,030 to 2,048), at both lane counts
   * - 22
     - Frames of 128 x 128 with the filtered stream held for 3,000 cycles,
       then a 2,048 frame. The lag left by the hold stays while every
       stream flows, and the 2,048 frame's row 1 waits about 3,100 cycles
       without any backpressure in that frame.
     - serious
     - A line that is not locked starts only while the smoother's distance
       behind the input is at most what the widest row leaves without a
       hold (section Input permission), so a hold makes the input wait
       during the hold rather than later.
     - ``+test=widths_long`` (a 3,000-cycle hold during 128-wide frames
       followed by frames of 2,048 and 1,500) and ``+test=smoother_lag``,
       the line bound checked on every later line
   * - 23
     - The hardware judged each beat's word against the release count at
       the port. After the hold of finding 22 a 2,048 frame's row 0 was
       refused inside the line, and state beat 955 left 55 cycles after
       its raw beat, because inside a line the pipeline moves only with
       input.
     - serious
     - Every refusal falls on a line's first beat. The ring is protected
       by ``write_hold``, which stops the pipeline at S11 only while the
       filtered stream was held in that line.
     - the state latency check of every run, and ``+test=smoother_lag``
   * - 24
     - ``LANES`` = 2, width 2,048 to 128. Row 0 of the narrower frame
       waits 948 cycles for the drain against the 50 allowed, and any
       decrease of 126 pixels or more misses the bound.
     - serious
     - With rows alternating between the state macros a smoother behind
       the input at two lanes finds no write port on every other input row.
       The two-lane derivative alternates each row's words between the
       macros and writes from a queue of three words, so its smoother works
       behind the input below 2,016 pixels and row 1 no longer waits for the
       drain (section Two-lane derivative).
     - the line bound on every line at ``LANES`` = 2, ``+test=state_lines``,
       ``make sim-widths``
   * - 25
     - The specification said that a locked smoother releases a word two
       edges before the unit's write. It is at least four.
     - minor (text)
     - Corrected in section Line memories.
     - the release assertions of ``tnr_smoother``
   * - 26
     - The refusal of row 1 of a locked frame said that the unit reaches
       S9 seven advances later. From its acceptance it takes eight edges,
       which leaves one cycle to spare for the limit of 7.
     - minor (text)
     - Corrected in section Input permission.
     - the join assertion of ``tnr_smoother`` in every run
   * - 27
     - The wait after a frame of 2,048 pixels falls on that frame's last
       line, not on the next frame's row 0, which matters for the line
       bound that the testbench measures.
     - minor (text)
     - Section Line period lists it as the last line of a locked frame.
     - line bound checked on every line
   * - 28
     - First RTL, a smoother behind the input at ``LANES`` = 1. Where the
       lower word of the next pair was not yet written, the compute stream
       moved on without a unit, so the kernel took column x+1 of the odd
       pixel from a bubble (``+test=model``, filtered row 1, beat 0).
     - serious
     - Inside a line the compute stream waits for its next unit and moves
       without one only to flush a line's tail (section Smoother and
       drain).
     - ``+test=model``, ``+test=sizes``, ``+test=throughput,widths``
   * - 29
     - First RTL. The state words were read as a unit entered C9 and
       captured one edge early, so a stall between the read and C11 let
       the next read overwrite the word (``+test=backpressure``).
     - serious
     - The read plan is made as the unit enters C9 and the words are read
       on its way to C10, as in the lanes, and released there.
     - ``+test=backpressure,smoother_lag``, ``+test=workload``
   * - 30
     - 125 MHz, ``u_st_line1``: the step reported an offset of 0.661 ns
       while the read kept only +0.117 ns after the tree, because the offset
       was taken against the capture registers' late clock arrival and the
       setup check uses their early one. The plan claimed 0.25 ns more
       than the reads need.
     - serious
     - The step now times each macro's reads and moves its clock until
       their worst setup slack reaches 0.25 ns, with derates, setup,
       uncertainty and reconvergence credit as the check takes them.
     - the tree step's report, sign-off's setup slack of both grades
   * - 31
     - 100 MHz: all seven macros were moved and two delay cells added,
       although the reads had about 2 ns to spare, so the signed-off
       grade's clock tree changed and its figures went out of date.
     - serious
     - A macro whose reads keep the slack is left alone, which keeps every
       macro of the 100 MHz grade on the tree of release 1.1. The grade is
       signed off again in the release run.
     - the tree step's report (every macro kept at 100 MHz), run record
       Release 2.0
   * - 32
     - The run record that the plan cited for its figures did not exist.
     - serious
     - Written (run record Speed grade of 125 MHz), with rows in the run
       table.
     - the run record
   * - 33
     - An offset that falls short passed silently: the tap search fell back
       to its best tap and the delay loop stopped after four steps.
     - serious
     - The step stops with an error when the reads still lack the slack
       after three delay steps, when a capture register has no leaf gate,
       or when one hangs on a root gate.
     - the step's errors in every build
   * - 34
     - The enables of the delayed leaf gates come from registers on the
       undelayed branch, so their hold at the fast corner loses the delay
       cells. The plan said that gating stays as it was.
     - minor
     - Their hold is repaired with every other hold check in the tree step
       and the ECO. The text now says so.
     - sign-off's hold slack at the fast corner, which checks the gating
       cells' enables
   * - 35
     - The tap of the column profiles lies 1.4 mm from the macros, and its
       wire loads the whole profile branch. Nothing in the step checks slew
       or capacitance on the clock nets.
     - minor
     - None in the step. The layout's clock and electrical limits are
       judged by sign-off.
     - sign-off's clock-pin slew and electrical checks of both grades
   * - 36
     - The new buffer was placed inside the macro's halo, and legalizing
       moved it after the arrival had been measured.
     - minor
     - The buffer is legalized before each measurement.
     - the tree step's report
   * - 37
     - The ECO reported slack only before its repair, and functional
       timing was not read again after the shift round.
     - minor
     - The ECO reports slack after each repair. Sign-off times both modes
       on the final layout.
     - the ECO logs, sign-off's slack check
   * - 38
     - The plan contradicted itself: the input permission short by
       0.2 ns in the table and 0.29 ns in the text, placed figures called
       figures after the tree, the budget into the macros worked with a
       offset of 0.65 ns where the layout has up to 1.1 ns, and the
       ``pclk`` text gave two delay cells and 0.175 ns where the 125 MHz
       grade has three and 0.47 ns.
     - minor (text)
     - Corrected in sections Timing budgets and Clock tree.
     - none needed
   * - 39
     - With every stream flowing the queue holds three words for thousands of
       cycles (8,128 after widths 2,014 and 128 at a write delay of 3), so a
       hold of ``advance`` on a full queue taken from registers fires every
       other cycle and doubles the line period, and an exact one puts this
       cycle's port choice into ``advance``.
     - serious
     - ``advance`` has no term of the queue. The smoother waits a cycle
       instead (``write_stop``, from registers) when all three words are for
       the macro whose port B it is about to read. An assertion reports a
       word that finds no place.
     - the RTL's queue assertion in every run; ``+test=state_lines``,
       ``make sim-widths`` at two lanes
   * - 40
     - Sections Line memories, Smoother and drain, Input permission and Line
       period and the introduction still gave the release 2.0 rules for two
       lanes (every frame locked, port B never read, 948 cycles from 2,048 to
       128, tested outside the signed-off build).
     - serious
     - Those passages now give the derivative's rules, and Line period one
       table of waits for each lane count.
     - the testbench's line bound at both lane counts
   * - 41
     - Row starts across a frame boundary were not given per macro. From a
       frame of 130 pixels to one of 128 the one-lane rule puts row 1 at s1 +
       65 in macro 1, one word off.
     - minor
     - Each row has a start in each macro. Row 1's starts are set from the
       frame record during row 0, and a behind unit of row 0 waits a cycle for
       them.
     - ``+test=state_lines`` (130 x 129, 128 x 131 back to back), the RTL's
       read assertions
   * - 42
     - ``write_hold`` at two lanes checked only the next word of a macro. At an
       even row end two consecutive words go to one macro, and the second
       could overwrite an unread word under a filtered hold.
     - minor
     - The room of the word's macro counts its queued words and a word of
       that macro leaving S11 at the same edge.
     - the RTL's assertion on writes of unreleased words,
       ``+test=state_lines_long`` (holds of up to 4,000 cycles)
   * - 43
     - The wait of row 1 of a locked frame was given as (2,048 - 2,016)/2 + 7 =
       23 after a narrower frame, where it comes after a wider frame or a lag
       and is about 6 cycles after a frame of 2,048 pixels.
     - minor
     - The table row names a wider frame or a lag. The 23 cycles stay as the
       bound that section Smoother and drain gives, and the measured wait is
       stated beside it.
     - the testbench's line bound on every line
   * - 44
     - The reason given for locking at 2,016 pixels was wrong: two rows of 2,016
       pixels leave 32 words for the trail, not none.
     - minor
     - The reason is the distance limit of 1,016 units at rows 1 and up, which
       a row of 1,008 words leaves no slack.
     - none needed (text)
   * - 45
     - The plan's 6.2 ns into the state macros' enables was not derived and
       lies over the architecture's 5 ns.
     - minor
     - The write data now comes from registers. ``smooth`` still reaches the
       enables and port B addresses, 6.4 to 8.1 ns before repair, which the
       layout's setup slack judges.
     - sign-off's setup check of the derivative
   * - 46
     - The port model started a word into the queue two cycles after its
       locked read, where the RTL takes three, so the quoted depths were too
       small.
     - minor
     - The model's default is three cycles. It still passes with three words
       and fails with two, or in strict order, in row 17 after 2,048 to 128.
     - ``make check-state-ports``, ``check-state-ports-bad``
   * - 47
     - The plan did not say which queue registers load through a clock gate. A
       valid bit behind a leaf gate would break the reset rule.
     - minor
     - Only the waiting words' data loads through leaf gates. The valid and
       macro bits and all counts are on the branch clock, reset by ``rst_n``.
     - ``+test=reset_traffic`` at two lanes
   * - 48
     - The port buffer step bounds the distance only at placement. Later hold
       repairs put delay cells in front of 20 port buffers and drive 30
       outputs from hold buffers, the farthest 89.5 um from its pin
       (``s_ref_tdata[24]``), and no check reads the final layout.
     - minor
     - The integration notes give the bound for a port's first cell. The
       floorplan check's item ``port_cells`` now holds every signal port but
       the clocks, ``scan_en`` and ``test_mode`` to one first cell within
       PORT_BUFFER_DISTANCE of its pin, at placement in CI and on the final
       layout in ``make signoff``. An output that reaches no cell fails, as
       does an input that the sign-off configuration does not list as
       unread. Its bad inputs move one port buffer to the middle of the die
       and take one output's driver off its net.
     - ``make LANES=2 signoff-floorplan`` on the release layout: 265 ports,
       the farthest 89.5 um (``s_ref_tdata[24]``); CI
       ``ci-floorplan-port-bad``
   * - 49
     - ``scan_en`` and ``test_mode`` get no port buffer, because they are
       under case analysis, and the step passes over nets with several
       loads without reporting them. ``scan_en``'s pin drives about 790 um
       of wire, which its Liberty pin carries as a lumped load.
     - minor
     - Stated in section Macros and pins and in the integration notes. Both
       ports are constant in both modes, so no timing figure depends on
       them. The cause given in the run record was corrected.
     - none needed (text)
   * - 50
     - The port registers stand with their units, up to 1,440 um from their
       pins (``u_raw_skid.s_ready``), so the plan's "every port is
       registered beside its pin" is not what any build does, and with the
       buffer at the pin a register drives the long wire itself.
     - minor
     - The interface and section Timing budgets no longer claim the
       registers beside the pins. The port slacks stay sign-off's figures
       (input setup +1.705 ns, output setup +2.468 ns, port skew 0.068 ns
       in the derivative build with the step).
     - sign-off's slack and clock checks
   * - 51
     - The macro clock step raises an error when every tap of a macro lies
       beyond ``MACRO_TAP_DISTANCE``, where the plan puts delay cells in. The
       row profile has one tap within 500 um, at about 499 um. The tap
       distance is measured to the first clock pin, the driver distance to
       the farthest.
     - minor
     - Not fixed. The row profile's reads keep 2.015 ns against 0.25 ns, so
       the step never tries a tap for it, and the latent stop is listed as
       open.
     - none yet (listed in the README)
   * - 52
     - The table of macro clock drivers of the two-lane layout named no run
       and did not match the layout then built, which has two drivers.
     - minor
     - The table gives the drivers of the release run's layout and names
       the run.
     - the tree step's report of the release run
   * - 53
     - The run record of the port buffers showed the one-lane layout
       unchanged only at 100 MHz.
     - minor
     - The 125 MHz final layout of the same rebuild is added, byte for byte
       that of release 2.0.
     - ``make signoff``'s netlist comparison and the final layouts' hashes
