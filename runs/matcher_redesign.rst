Vertical search inside its frame
================================

The vertical search used to start at a frame's last pixel and take 65 cycles for each row, and only
one search ran at a time. Frames of one size met the shift bound, but after a height decrease the
short frames waited for the tall frame's search. With the matcher run's sequence of 128 x 2,048
twice followed back to back by 128 x 128 at one lane, the bench's new bound checks failed on that
RTL (51b0c22)::

   BENCH FAIL: line period of frame 23 row 127 (W = 128) took 107702 cycles without a gap or backpressure, over W / LANES + 50 = 178
   shift strobe of frame 23 (128 x 128) came 116748 cycles after its last pixel, over 70 x (W + H) = 17920

The tall frame's search needs 65 x 2,048 = 133,120 cycles, while a 128 x 128 frame lasts about
16,500, so no rate of one shift a cycle can serve the short frames behind it. The search was
therefore moved into the frame itself (specification, sections Vertical search, Row-profile port
and Strobe). Each odd row's profile write starts a pair of 33 steps that reads one word of the
previous slot a step and adds four differences into a ring of 66 accumulators, so a pair ends 39
cycles after its request and a frame's search ends at least 31 lines before its last beat. The
strobe then follows every frame's last pixel by a fixed 5 cycles at one lane (4 at two), whatever
the sizes around it. The frame-start wait, the pending vertical job, the separate horizontal result
register and the row-write refusal at the input ports were removed. A third review of the plan
found no fault in the search itself (design review, findings 16 to 20).

=====================================  ========================  ========================
figure                                 before (51b0c22)          after (83ffe2d)
=====================================  ========================  ========================
strobe after last pixel, 128 x 128     116,748 cycles            5 cycles
after 128 x 2,048, one lane
longest undisturbed line, same run     107,702 cycles            129 cycles
strobe, 2,048 x 2,048 then 128 x 128   not run                   5 cycles (4 at two lanes)
synthesized cells (with 7 macros)      28,871                    29,178
synthesized standard-cell area         535,878 um2               543,166 um2
setup slack, slow corner               +1.466 ns                 +1.577 ns
hold slack, fast corner                +0.052 ns                 +0.064 ns
=====================================  ========================  ========================

The cell figures are the synthesis reports of the two builds. The slack after the change comes
from a layout of the committed RTL and flow in the frozen outline, judged by the sign-off command
with ``--only`` on the layout and timing checks, all of which passed, DRC and LVS included. The
bench figures come from ``+test=matcher`` and ``+test=matcher_long`` (``make sim-matcher``).
