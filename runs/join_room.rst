Exact state line room
=====================

Cause
-----

At ``LANES`` = 1 a frame 2,048 pixels wide stopped for good after a pause of two cycles on the raw
input, the reference input or the state output just after its row 1 started. Six beats of row 1
were accepted, then both input TREADYs stayed low and STATUS.FRAME_ACTIVE stayed 1 until
``rst_n``.

The smoother's room check registered, one cycle early, whether the word after the next one of
each macro was free (``write_count + 1 - release_count < 1024``). Row 0 of a 2,048-pixel frame
fills all 1,024 words of its ring, so its last word lands at ``release_count + 1023``, which is
free, while the check read 1,024. With every stream flowing that word leaves S11 on the edge at
which the room turns, and nothing happens. A stall while unit 2,047 of row 0 sits in S10 or S11
makes ``write_hold`` hold it in S11. The smoother, locked at its row 0 unit 2, releases row 0's
words only on its row 1, which needs input row 2, and input row 2 waits behind the held unit. In
the stuck state ``write_count[0]`` is 1,023, ``release_count[0]`` is 0, the write register is
empty and ``write_room[0]`` is 0.

The two-lane check added one word the same way, to cover two words of one macro in consecutive
cycles. No run showed a hang there.

Fix
---

Commit aec26ce judges the room of the word in S11 exactly at both lane counts. The word's position
is the macro's write count plus the words of that macro taken from S11 and not yet written (the
write register at one lane, the queue at two). For each macro the room is registered for that sum
and for the sum plus one, and the register takes the second where a word of the macro leaves S11
at that edge, so ``advance`` drives only the last select. The release count is the one of the
previous cycle, which can only hold a word one cycle longer.

``+test=join_pause`` (commit e776be7, testbench README, section Pause at the join) pauses each
stream at the edges E0 + 7 and E0 + 8 after row 1's first beat, in frames 2,048 pixels wide. On
the RTL before the mend it fails at one lane on all three frames:

.. code-block:: text

   BENCH FAIL: raw pause: frame 0 (2048 x 2048) stuck after 6 raw beats of its row 1, no beat on
   any stream for 20981 cycles, 1023 state and 0 filtered beats taken, s_raw_tready 0
   s_ref_tready 0, STATUS.FRAME_ACTIVE 1

With the mend it passes at both lane counts, and every listed run passes at both. A sweep outside
the repository on the RTL before the mend (2,048 x 128 frames, pauses of 1 to 10 cycles starting at
E0 to E0 + 23) hung at one lane for every pause of 2 cycles or more from E0 + 7 and of 3 or more
from E0 + 6, and never at two lanes. The test carries only the E0 + 7 point, and only its
state-pause frame runs to its end.

Layouts
-------

The RTL of all three builds changed, so each was laid out anew from synthesis by the unchanged
flow, first in the working tree and then in release 2.2's release run, which gave the same
slacks. No ECO script or patch was needed beyond the flow's own hold ECO stage.

===========================  ==============  ==============  ==============
Release run                  100 MHz         125 MHz         two lanes
===========================  ==============  ==============  ==============
setup slack, release 2.1     +1.719 ns       +0.261 ns       +1.447 ns
setup slack, release 2.2     +1.753 ns       +0.117 ns       +1.567 ns
hold slack, release 2.2      +0.084 ns       +0.082 ns       +0.078 ns
cells synthesized, 2.1       31,566          31,497          42,330
cells synthesized, 2.2       31,542          31,589          42,395
===========================  ==============  ==============  ==============

At 125 MHz the worst path is still the input permission into the skids' TREADY registers, now
0.117 ns, which the new placement gave; the room check is not on it.
