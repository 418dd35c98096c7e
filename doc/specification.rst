=========================
Maxixe-TNR specification
=========================

Maxixe-TNR is the motion-adaptive temporal noise filter of a radioscopy
image processor for wheel and casting inspection. It takes corrected
detector pixels, blends each one into a recursive per-pixel state with a
weight that falls as local motion rises, returns the state to the frame
store, smooths the state spatially for defect analysis, and measures the
global shift between consecutive frames from intensity profiles. The block
is one flat level, ``maxixe_tnr``, hardened on IHP SG13G2 at 100 MHz with
about 30,000 standard cells and seven SRAM macros, and built from the same
RTL as a second speed grade at 125 MHz and as a two-lane derivative.

The parameter ``LANES`` (1 or 2) sets the number of pixel lanes. Every
stream and memory word holds two pixels whatever its value, so ``LANES``
changes only the rate at which a beat is processed. The block of the
requirements is built at ``LANES`` = 1, because it comes nearest the planned
30,000 cells. The first synthesis of one RTL (commit 63bf66b) gave 28,979
cells with one lane and 38,785 with two. ``maxixe_tnr_lanes2`` is the same
block at ``LANES`` = 2 in an outline of its own (section Two-lane
derivative). The ports,
registers and the rules at the block boundary are given in the Maxixe-TNR
interface document.


Data flow
=========

Raw beats from the offset and gain correction block and reference beats from
the frame-store DMA enter through two-entry skid buffers and are consumed in
pairs. In each lane the difference between the pixel and its reference state
is scaled by a noise gain, the scaled differences are summed over a 3x3
window, and the sum selects the weight of a first-order recursion. The new
state leaves on the state stream to the DMA. The state, rounded to 16 bits,
is written to two state line memories and smoothed with a symmetric 3x3
kernel, and the smoothed pixels leave on the filtered stream to defect
analysis. In parallel the profile unit sums the upper byte of each raw pixel
by column and by row over a central band, and after each frame the matcher
compares these profiles with those of the previous frame and reports the
shift to the DMA.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``tnr_stream_skid``
     - two-entry skid buffer at each of the four stream ports
   * - ``tnr_flow_ctrl``
     - advance enable, frame, line and column counters, framing checks,
       input permissions, wake-up and root clock-gate enables
   * - ``tnr_noise_gain``
     - difference, magnitude, gain read and gain product, one per lane
   * - ``tnr_motion``
     - scaled-difference line memories, 3x3 window, weight index and
       weight read
   * - ``tnr_recursion``
     - recursion product, rounding and state formatting, one per lane
   * - ``tnr_smoother``
     - state line addressing, frame records, kernel, drain and the
       smoother's own enable
   * - ``tnr_profile``
     - column-profile read-modify-write and row sums
   * - ``tnr_matcher``
     - horizontal and vertical shift searches and the shift output
   * - ``tnr_apb_bridge``
     - APB slave on ``pclk`` and the request side of the crossing
   * - ``tnr_regs``
     - shadow and active configuration, tables and status on ``clk``
   * - ``tnr_sram_2p``, ``tnr_sram_1p``, ``tnr_clock_gate``,
       ``tnr_sync``, ``tnr_reset_sync``
     - wrappers of the SRAM macros, of ``sg13g2_slgcp_1`` and of the
       two-flop synchronizers

.. list-table:: Memories
   :header-rows: 1
   :widths: 26 34 40

   * - instance
     - macro
     - contents
   * - ``u_sd_line0``, ``u_sd_line1``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - scaled differences of the two previous rows, one row each
   * - ``u_st_line0``, ``u_st_line1``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - rounded state, rows alternating, each macro a ring of 1,024 words
   * - ``u_col_prof0``, ``u_col_prof1``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - column profiles, frame f in macro f mod 2
   * - ``u_row_prof``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - row profiles of the current and the previous frame

A word of a 1024x32 macro holds two 16-bit entries, the entry of the even
pixel (or column) in bits [15:0]. Word k of a scaled-difference line memory
therefore holds beat k of a row, and a state line memory holds the beats of
its rows one after another (section Line memories). The wrappers tie ``A_DLY`` and ``B_DLY`` to 1 and hold
every BIST input at 0.


Formats and arithmetic
======================

.. list-table:: Formats
   :header-rows: 1
   :widths: 28 18 54

   * - quantity
     - format
     - notes
   * - pixel P, filtered pixel F
     - u16
     -
   * - reference state R, state S
     - u16.4, 20 bits
     - R comes with a valid bit Rv
   * - difference magnitude D
     - u16.4, 20 bits
     -
   * - noise gain GAIN[i]
     - u4.12, 16 bits
     - 4096 is 1.0
   * - scaled difference SD
     - u16
     - noise-normalised pixel units
   * - column sum C, motion M
     - 18 and 20 bits
     - cannot overflow, since 9 x 65,535 < 2^20
   * - weight WEIGHT[i], w
     - u1.8, 9 bits
     - 256 is 1.0, table values above 256 act as 256
   * - recursion difference
     - signed, 21 bits
     -
   * - rounded state Q
     - u16
     -
   * - kernel coefficients c0, c1, c2
     - u2.10, 12 bits
     - 1024 is 1.0
   * - column and row profile
     - u16
     - at most 256 x 255, so the sums never saturate
   * - sum of absolute differences
     - 27 bits
     - at most 1,984 x 65,535

In the rules below rnd(x, n) is (x + 2^(n-1)) >> n with an arithmetic shift,
which rounds half up (towards plus infinity on a tie). Each rule is applied
per pixel at position (x, y) of a frame of width W and height H.

1. The difference magnitude is D = \|16P - R\|.
2. The gain index is i = P[15:11], and SD = min(65535, rnd(D x GAIN[i], 16)).
3. A pixel that takes weight 1.0 (see rule 6) has SD = 65535 instead, so its
   neighbours see full motion.
4. The column sum is C(y, x) = SD(y-2, x) + SD(y-1, x) + SD(y, x), and the
   motion is M(y, x) = C(y, x-1) + C(y, x) + C(y, x+1).
5. The weight index is min(31, M >> MOTION_SHIFT), and w = min(256,
   WEIGHT[index]).
6. The weight is w = 256 where Rv = 0 and for every pixel of a first frame
   (section Frames and lines).
7. The state is S = R + rnd(w x (16P - R), 8), saturated to [0, 2^20 - 1].
   Where Rv = 0, R is taken as 0, so S = 16P.
8. The state beat carries S with its valid bit set to 1.
9. The rounded state is Q = min(65535, rnd(S, 4)).
10. The filtered pixel is F(y, x) = min(65535, sum of rnd(Q(y+i, x+j) x c, 10))
    over i, j in {-1, 0, 1}, where c is c0 for the centre, c1 for the four
    edge neighbours and c2 for the four corners. Each product is rounded
    separately and only the sum saturates.

The reference model in the repository implements exactly these rules and is
the judge of bit-exactness.


Windows and edges
=================

The motion window of pixel (x, y) covers rows y-2 to y and columns x-1 to
x+1. It ends on the current row, so the state of a pixel never waits for a
later row. The smoothing window of F(y, x) covers rows y-1 to y+1 and is
centred, so the smoother lags the input by one row.

Both windows replicate the nearest pixel of the frame at its edges:

.. list-table:: Edge replication
   :header-rows: 1
   :widths: 30 70

   * - window
     - replaced value
   * - motion, column -1 and W
     - SD(y, -1) = SD(y, 0) and SD(y, W) = SD(y, W-1), and likewise for the
       two upper rows
   * - motion, rows above the frame
     - at y = 0 rows y-2 and y-1 are row 0, at y = 1 row y-2 is row 0
   * - smoothing, columns
     - Q(., -1) = Q(., 0) and Q(., W) = Q(., W-1)
   * - smoothing, rows
     - Q(-1, .) = Q(0, .) and Q(H, .) = Q(H-1, .)

At rows 0 and 1 the line-memory reads of rows above the frame are replaced
by the replica, and the memories are never read for a row of another frame.
At the last row the drain supplies row H as a copy of row H-1.


Frames and lines
================

The block follows its own frame, line and column counters, loaded from the
active WIDTH and HEIGHT. A line of W pixels is W/2 beats, and a frame is H
lines. A frame starts at a pair whose raw TUSER is 1. Inside a frame the
counters decide where lines and the frame end, whatever the flags on the
input say. The framing checks, the dropping of pairs before a frame start
and the flags on the output streams are given in the Maxixe-TNR interface
document, section Streams.

CTRL.ENABLE is sampled only where a frame would start. A frame in progress
always completes, with its remaining input beats, the flush of its last
line, its drain, its state and filtered beats and its shift strobe. While
ENABLE is 0 no frame start is taken and no beat outside a frame is dropped.
A beat that was accepted outside a frame before ENABLE fell stays in its
skid until ENABLE is set again. A frame is a first frame (arithmetic rule
6) if ENABLE has been 0 in any cycle since the previous frame started, or
since the reset. A first frame has no comparable previous profile set
(section Matcher).


Pipeline
========

One enable, ``advance``, moves every pipeline register of both lanes, the
state stream, every scaled-difference line access, the state line writes
and the profile unit. There is no storage between these stages, so a stage
that cannot move stops every stage. The smoother's compute stream, C9 to
C16, has an enable of its own, ``smooth``, which equals ``advance`` while
the smoother is locked to the input and runs on its own while the smoother
works behind it (section Smoother and drain).

The pipeline moves in units of ``LANES`` pixels, which is one beat at
``LANES`` = 2 and half a beat at ``LANES`` = 1. A line of width W has
W/LANES units, and pixel x = LANES x u + i of unit u is handled by lane i.
At ``LANES`` = 1 the even unit takes the low pixel of a beat and the odd
unit the high pixel, the input skids are popped with the odd unit, and every
two-pixel memory word is written with the odd unit.

Stages
------

Clock edges are counted from edge 1, which loads the raw and reference beats
into the heads of their skid buffers. The table follows one unit with every
stream flowing and the smoother locked. Behind the input, the smoother's
stages C9 to C16 follow later (section Smoother and drain).

.. list-table:: Stages
   :header-rows: 1
   :widths: 8 8 60 24

   * - edge
     - stage
     - work
     - unit
   * - 1
     - S1
     - raw and reference beat in the skid heads, unit tag from the counters
     - skids, ``tnr_flow_ctrl``
   * - 2
     - S2
     - 16P - R, gain index, weight-1.0 flag
     - ``tnr_noise_gain``
   * - 3
     - S3
     - magnitude, gain read, scaled-difference line reads issued
     - ``tnr_noise_gain``, ``tnr_motion``
   * - 4
     - S4
     - two partial gain products, line words captured
     - ``tnr_noise_gain``, ``tnr_motion``
   * - 5
     - S5
     - SD, line words in the pipeline
     - ``tnr_noise_gain``, ``tnr_motion``
   * - 6
     - S6
     - column sums C, SD of row y written
     - ``tnr_motion``
   * - 7
     - S7
     - window sum M
     - ``tnr_motion``
   * - 8
     - S8
     - weight index and weight read
     - ``tnr_motion``
   * - 9
     - S9
     - two partial recursion products
     - ``tnr_recursion``
   * - 10
     - S10
     - rnd(w x (16P - R), 8), state line reads issued
     - ``tnr_recursion``, ``tnr_smoother``
   * - 11
     - S11
     - S and Q, state line words captured
     - ``tnr_recursion``, ``tnr_smoother``
   * - 12
     - C12
     - state beat into the state skid, Q of row y into the write register,
       smoothing window
     - ``tnr_smoother``
   * - 13
     - C13
     - six partial kernel products per pixel
     - ``tnr_smoother``
   * - 14
     - C14
     - six rounded kernel products per pixel
     - ``tnr_smoother``
   * - 15
     - C15
     - centre-column and side-column sums
     - ``tnr_smoother``
   * - 16
     - C16
     - F, saturated
     - ``tnr_smoother``
   * - 17
     -
     - filtered beat into the filtered skid
     - skid

The window of the last pixel of unit u needs column x+1, the first pixel of
unit u+1, which is one stage behind (S5 for the motion window, C14 for the
smoother). Within a line it always follows without a bubble. At the line
start the left column is the unit's own first column, and at the line end
the right column is its own last column, which is the edge replication.

.. list-table:: State latency, every stream flowing
   :header-rows: 1
   :widths: 52 24 24

   * - event
     - ``LANES`` = 2
     - ``LANES`` = 1
   * - input skids popped
     - edge 2
     - edge 3, with the odd unit
   * - state beat loaded into the state skid
     - edge 12
     - edge 13
   * - earliest acceptance by the DMA
     - edge 13
     - edge 14
   * - state latency
     - 12 cycles, 13 for a frame start as the gates close
     - 13 cycles

At ``LANES`` = 1 the second pixel of a beat trails the first by one cycle at
every stage, and the state beat is complete with it. The input skids then
accept a beat only when it goes straight into the head, because a beat that
waited a cycle in the spare entry would leave after 14 cycles. A pixel's
state leaves at most 13 cycles after its raw beat is accepted with every
stream flowing, for both lane counts. The latency counts from a running
pipeline, because the input TREADYs stay low until the pipeline clocks run
(section Clock gating).

Advance enable
--------------

``advance`` is formed in ``tnr_flow_ctrl`` from registers only::

   advance = pipe_open & state_room & ~write_hold & lock_room & (take | flush)
   take    = raw_valid & ref_valid & (in_frame | (cfg_enable & raw_user))
   flush   = flush_pending
   lock_room = ~lock_need | (filt_room & join_ready)

.. list-table:: Terms of advance
   :header-rows: 1
   :widths: 26 74

   * - term
     - true when
   * - ``pipe_open``
     - the root gates of the pipeline branches are open
   * - ``state_room``, ``filt_room``
     - the output skid holds at most one beat
   * - ``raw_valid``, ``ref_valid``
     - the input skid's head holds a beat
   * - ``in_frame``
     - a frame is open
   * - ``cfg_enable``
     - CTRL.ENABLE is 1
   * - ``raw_user``
     - the raw head beat carries TUSER
   * - ``flush_pending``
     - the tail flush count is not zero
   * - ``lock_need``
     - the smoother is locked, or the unit in S8 belongs to a locked row
       (section Smoother and drain)
   * - ``join_ready``
     - the smoother is locked, or it owes no work and waits for that unit
   * - ``write_hold``
     - the unit in S11 ends a pair of a row that is not locked, and its
       word would land on a state line word that the smoother has not
       released (section Line memories)

A line's last unit loads the flush count with 15, the number of advances
from the skid head to the filtered skid. Any other unit clears it, and an
advance without a unit counts down. The tail of a line therefore flushes
without input only while the newest unit in the pipeline is a line's last.
A gap inside a line stops every stage like backpressure, because column x+1
of the window must be the real one.

The filtered skid holds back ``advance`` only while the smoother is locked,
because a locked smoother moves with the pipeline. A smoother that works
behind the input stops alone when the filtered skid is full. ``join_ready``
and ``write_hold`` stop the pipeline only after the filtered stream has been
held, ``join_ready`` while the smoother was to catch up for a join and
``write_hold`` within the line in which the hold began. Without a hold the
refusals at the ports keep both high (section Input permission).

While no frame is open and ENABLE is 1, a raw beat without TUSER is popped
from both input skids without ``advance`` and dropped.

``advance`` reaches the pipeline registers of every lane through leaf clock
gates (about 3,000 registers at ``LANES`` = 2), the enables of the
scaled-difference line memories, the state line write register and the
intake reads of the column-profile macros in the same cycle. The row-profile
writes and the matcher's reads of all three profile macros follow their own
schedule, set by beats that ``advance`` has already taken, so a stall never
drops one. Its buffer tree was built by the timing repair (section Timing
budgets).

Input permission
----------------

Once a unit at the skid head is part of a frame it waits there only for the
other input skid and for room at the outputs. Every other wait is taken at
the input ports, before the beat is accepted, so the state latency of an
accepted beat never grows, except for a frame start as the gates close
(section Clock gating).

The input TREADYs are registers, so a refusal is decided one edge ahead,
for the beat that would arrive after the edge. Its position follows from the
counters and the skid's fill after the edge. The beat lands at the head
position if the skid will be empty, and one beat further if it will hold
one. With two beats held the skid refuses anyway.
``tnr_flow_ctrl`` forms one permission for each case (``input_allow_empty``
and ``input_allow_held``), and each input skid takes the one that matches
its own fill, so the raw and reference ports may be at different beats.
Outside a frame every arriving beat is treated as a possible frame start.

.. list-table:: Refusals at the input ports
   :header-rows: 1
   :widths: 56 44

   * - the arriving beat is refused while
     - because
   * - it opens a frame and the smoother is still locked to the previous
       frame
     - that frame's last units reach C12 only with the tail flush, which a
       new line would cut short
   * - it opens row 1 of a locked frame and the smoother will owe more
       than 7 units after the edge
     - the unit reaches S9 eight edges after its acceptance and must find
       the smoother waiting for it
   * - it opens a line that is not locked, and the smoother's distance
       behind the input after the edge exceeds 2,048 units at row 0 or
       2,040 units at rows 1 and up (1,024 and 1,016 at ``LANES`` = 2)
     - the state line memories must hold that distance (section Smoother
       and drain)
   * - it lies outside the open frame and ENABLE is 0
     - no frame starts while the block is disabled
   * - ``pipe_open`` is low
     - the pipeline branches are stopped (section Clock gating)

Every refusal except the last falls on a line's first beat. Inside a line
the pipeline moves only with input, so a beat refused there would hold the
beats already accepted inside the block and lengthen their state latency.
A line's first beat can wait, because the previous line's tail flushes
without input.

The smoother's distance behind the input is the work that it owes (section
Smoother and drain) plus the units of the input's row 0 that have entered
S9 since the previous frame's last unit did. Row 0 brings no work of its
own and runs beside the previous frame's drain, so the distance stays
constant while both move one unit a cycle, falls while the input waits and
grows while the smoother waits.

At ``LANES`` = 1 the permission for a held beat also needs the head's first
unit to move on at the same edge (section Stages). Only beats within two of
a line's end are compared with the active width and height, so a size that
loads at a frame start cannot change a refusal.

Line memories
-------------

The scaled-difference line memories rotate as rings of two rows. Row y of
scaled differences is written to macro y mod 2 on port B at S6, and rows
y-1 and y-2 are read on port A at S3. At row 0 the pipeline takes SD(y-1)
and SD(y-2) from SD(y), and at row 1 SD(y-2) from SD(y-1), so rows above
the frame are never read.

The state line memories are two rings of 1,024 words. Row y of the rounded
state goes to macro ``slot``, which toggles with every row and carries on
across frames, and its words follow the previous row of that macro without
a gap, whatever the widths. Each macro keeps a write count of 11 bits, whose
lower 10 bits address the next word. A row of W pixels takes W/2 words, so
a row 2 rows earlier starts W/2 words before it, and a ring holds 1,024
words of rows of its parity.

A word is released by the smoother's last read of it. Every row is read
last as the upper row of the smoother's window, except a frame's last row,
which is read last as the middle row of the drain. Each macro keeps a
release count of 11 bits, the position after the last released word, so a
word at position p of macro m is free when p minus the release count of m,
modulo 2,048, is below 1,024. A pair-ending unit of a row that is not
locked leaves S11 only when its own word is free (``write_hold``). That
word's position is its macro's write count plus the words of that macro
taken from S11 and not yet written. The room is registered one cycle early
for this position and for the next one, and the edge's ``advance`` chooses
the next one when a word of that macro leaves S11 at that edge, so the room
is exact and a word that fits is never held, the last word of a row that
fills its ring included.

The state words are written from a write register. It loads on the
advancing edge that moves a pair-ending unit from S11 into the state skid,
and writes on port B in the next cycle, or one cycle later when the smoother
reads port B of the same macro in that cycle. The smoother reads port B
only at a pair's first unit, so a word waits at most one cycle, and the
register is free before the next pair ends.

.. list-table:: State line ports in one cycle at ``LANES`` = 1
   :header-rows: 1
   :widths: 34 33 33

   * - access
     - macro of the upper and lower rows
     - macro of the middle row
   * - smoother, pair's first unit, rows 1 to H-2 behind
     - upper on A, lower on B
     - middle on A
   * - smoother, pair's first unit, row 0 behind
     - lower on A
     - middle on A
   * - smoother, pair's first unit, locked, or the drain
     - upper on A (none at row 0)
     - middle on A
   * - smoother, pair's second unit
     - none
     - none
   * - write register
     - B, if the smoother does not read B
     - B

At ``LANES`` = 2 the words of each row alternate between the macros and
are written from a queue of three words (section Two-lane derivative). No
port is asked for two accesses in a cycle.

A read and a write of one address never meet on the two ports of a macro.
A read goes only to a word that has been written at an earlier edge and not
yet released, and a write goes only to a released word: for a row that is
not locked ``write_hold`` holds the unit until the word is free, and for a
locked row the smoother released it on the edge that took the unit's upper
word, at least four edges before the unit's write. This holds for every
legal width and every sequence of widths, because no step of the argument
depends on the width. The ring therefore never overflows, whatever the
outputs do.

Capture and hold registers
--------------------------

Every line-memory read is issued on an edge of its unit's enable
(``advance`` or ``smooth``), and the word is loaded into a capture register
on the next edge whatever the enable does, because the macro output is not
relied on across a stall. The capture register abuts the macro pins. If that
next edge does not move the stage ahead, the word the capture register held
is still owed to it, so it is copied into a hold register, and the stage
reads the hold register until its enable is high again. Without the hold
register, an enable high, high, low, high would overwrite the unconsumed
word. At most one word is owed at a time, because a new read needs an
edge of the enable, which also empties the hold register.

.. list-table:: Capture and hold
   :header-rows: 1
   :widths: 30 16 14 40

   * - memories
     - read issued
     - captured
     - taken
   * - ``u_sd_line0``, ``u_sd_line1``, port A
     - edge 3
     - edge 4
     - into the S5 line registers at edge 5
   * - ``u_st_line0``, ``u_st_line1``, ports A and B
     - C9 to C10
     - C10 to C11
     - into the C12 window at C11 to C12

At ``LANES`` = 1 the state words are read at a pair's first unit only. The
high halves of the three words are kept for the second unit in three
registers, loaded when the first unit moves into C12.

Smoother and drain
------------------

The smoother produces the filtered stream from the rounded state. Pixel
(x, r) of the filtered stream needs rows r-1, r and r+1 of the rounded state
(upper, middle and lower row), and the smoother works through its own frame
one unit at a time, in the compute stream C9 to C16, on its own enable
``smooth``. Row r of the filtered stream is row r of the smoother, and the
last row, the drain, takes row H-1 as its lower row. At row 0 the upper row
is row 0.

There are two ways to take a unit. A locked smoother takes each unit of
row y >= 1 on the advance that takes the unit into S9, reads the upper and
middle rows from the state line memories and takes the lower row from the
pipeline at C12, so it needs no storage for the lower row. A smoother that
works behind the input reads all three rows from the state line memories,
where the lower row word must have been written at an earlier edge. It then
lags the input by the units that it owes, and it catches up only when the
input leaves a gap, because it moves no faster than one unit a cycle.

.. list-table:: Smoother enable
   :header-rows: 1
   :widths: 30 70

   * - smoother
     - ``smooth``
   * - locked, or joining on this edge
     - ``advance``
   * - behind, or waiting for a join
     - ``filt_room`` while a unit can be issued, or while the newest unit in
       C9 to C16 ends a line and its tail flushes. Inside a line the compute
       stream waits rather than take a gap, because the kernel takes column
       x+1 from the next unit

The smoother keeps one record per frame, with its width, height, commit
token and whether it is locked, written when the frame's first unit enters
S9 and dropped when the smoother has issued the frame's drain. Two records
suffice, because the smoother is never more than one frame boundary behind
(the two macros hold 4,096 pixels, and a frame has at least 16,384). The
smoother takes its row and column, TUSER and TLAST and the length of its
drain from its own counters and the record, never from the input tags.

A frame is locked when its width is 2,016 or more, at both lane counts.
Its rows 1 to H-1 are locked rows. The
smoother joins a locked frame at row 1, unit 0, and leaves it after the
frame's last unit has left C11, so it starts the drain behind the input. It
takes no unit of a locked frame behind the input, and it takes every row of
a frame narrower than 2,016 behind, even where it has caught up.

The smoother owes a unit from the edge at which the unit's input unit enters
S9 until the edge at which the smoother issues it, and it owes the W/LANES
units of a frame's drain from the edge at which the frame's last unit enters
S9. Row 0 of a frame brings no work, since the smoother's row 0 is made from
input rows 0 and 1. A locked smoother owes nothing.

Each pair's first unit reads the words of its column from the rows that it
needs, with the port schedule of section Line memories, and releases the
upper row's word (and in the drain the middle row's word too). The smoother
keeps the start of its upper, middle and lower rows. When a row ends, the
middle row becomes the upper row, the lower row the middle row, and the new
lower row starts W/2 words after the old middle row. After the drain the
next frame's row 0 starts W/2 words after the old upper row and its row 1
W/2 words after the old middle row, with W of the frame that ended.

The filtered stream therefore keeps its order, one row after another and
frame after frame, and the values of the specification's arithmetic rules.
Only the time at which a filtered beat leaves changes. With every stream
flowing and the smoother locked, the filtered beat of a unit reaches the
filtered skid at the edge of section Stages, as before. Behind the input it
leaves later by the lag.

The lag. With every stream flowing, a change of width from W_a to W_b
between two frames adds W_a - W_b units of work (the drain of W_a units runs
while row 0 of W_b units arrives) or takes W_b - W_a away, down to zero. Over
a sequence of widths back to back the lag after the last change is therefore
the largest W_k - W_n over the earlier widths W_k, at most 2,048 - W_n
pixels at ``LANES`` = 1. The chain 2,048, 1,024, 512, 256 and 128 leaves
1,920 units, as does a single step from 2,048 to 128. A smoother behind the
input trails its own locked position by at least 6 units more, because the
lower word must be written (4 edges after S9, the write register included)
before it is read, and a pair's word is written with its second unit.

The storage. Behind the input at width W, with the smoother's lower word L
pixels behind the newest word written, the macro of the upper and lower rows
holds the rest of the upper row and the lower row up to the newest word, at
most W + L pixels, and the macro of the middle row holds less. The distance
of section Input permission is W plus the work owed, and the work owed is
at least L, so a distance of at most 2,048 units at ``LANES`` = 1 keeps
both rings within their 1,024 words. A line that is not locked starts only
while the distance fits, 2,040 units at rows 1 and up to leave room for the
smoother's trail of 6 units, and the distance does not change while the
input and the smoother both move. Without a hold of the filtered stream the
distance never exceeds the widest row that came before plus the trail, so
after a decrease from 2,048 the input waits at most a few cycles once, at a
line start, and then runs at full rate.

After a frame the distance is the old width plus the work still owed, which
is where row 0 of the next frame starts. Row 0 goes to the words after the
old row H-2, which the drain reads first, and the drain and row 0 move one
unit a cycle, the drain ahead.

Why wide frames are locked. A smoother behind the input needs its lower
word written, so it trails the input by at least 6 units, and a frame of
2,048 pixels leaves no room for any trail. Frames of 2,016 pixels and more
are therefore locked from row 1, whose first beat waits at the port until
the smoother owes at most 7 units, as the released design waited for its
drain. That wait is at most 2,048 - W + 7 cycles, 39 for the narrowest
locked frame, and narrower frames keep at least 34 units of room.

When the input waits. The input is refused only by the rules of section
Input permission, always at a line's first beat. Without backpressure the
waits are the ones in section Line period, each once at a change of size,
and the first beat of each frame after a locked frame waits about 13 cycles
while the locked frame's last units flush through C12. With the filtered
stream held, a smoother behind the input stops and its distance grows
until the next line start finds it too large. The line in progress finishes,
and ``write_hold`` stops the pipeline if its words reach unreleased ones,
so the ring never overflows. A locked smoother holds ``advance`` at once.
After a hold the distance is at most the limit, so no later line waits
longer than without a hold, and the smoother catches up in the input's gaps
and joins the next locked frame at its row 1.

The kernel. The kernel coefficients load when the committing frame's row 0,
unit 0, moves from C11 to C12 on ``smooth``, so the unit ahead of it, the
last of the previous frame's drain, leaves the multipliers with the old
coefficients. The commit token travels in the frame's record. While the
smoother is behind, the commit therefore stays pending until the smoother
reaches the frame, at most the distance (2,048 units) later than at the
frame start, or longer while the filtered stream is held.

The flags, reset and scan. TUSER is set on the first filtered beat of the
smoother's row 0, and TLAST on the last beat of each of its rows, whatever
the input is doing. A reset of ``clk`` clears the smoother, its records and
all counts with the rest of the block, and the filtered rows still owed are
lost with every other frame in flight. Scan shift loads every flop of the
smoother like any other, and functional operation resumes after a reset.

The state stream does not change. S9 to S11 and the state skid move on
``advance``, which waits only for the state skid and, for locked rows, the
filtered skid. The state latency stays as given in section Stages.

Two lanes. At ``LANES`` = 2 a smoother behind the input makes three reads
and one write in every cycle of rows 1 to H-2, which takes all four ports
of the two macros. With rows alternating between the macros, as at one lane,
the upper and lower rows share one macro, whose two ports then both read,
so the write finds a port only while the input writes a row of the middle
row's parity. The input moves on from row to row while the smoother keeps
to its own, so the write has no port in any cycle of every other input row,
and a write queue of any depth overflows. Words interleaved by their
position in the ring put the three words of a column in one macro wherever
a row has an even number of words. The two-lane block therefore alternates
each row's words between the macros and starts each row in the other macro
(section Two-lane derivative).

The port model ``model/state_line_ports.py`` runs the state line ports,
releases and write queue cycle by cycle at ``LANES`` = 2, with frames of
2,016 pixels or more locked and the distance limits of section Input
permission, and a word entering the queue three cycles after its locked
read, as in the RTL. It fails on the mapping by rows and on the interleave
by ring position (options ``--mapping rows`` and ``--mapping words``), and
passes the mapping of the two-lane block with a queue of three words. Two
words are not enough, and neither is a queue of three words in strict
arrival order: both overflow in row 17 of the narrower frame after a
decrease from 2,048 to 128 pixels, where the smoother starts its row 2.

The model's runs cover the chain 2,048 to 128, single decreases and
increases, every legal width in frames of five rows, in ascending,
descending and shuffled order, and random widths in frames of 128 to 136
rows with input gaps and filtered holds of up to 4,000 cycles. They are
neither exhaustive nor a proof. The model leaves out the compute stream's
tail flush, the capture and hold registers and the exact join, takes the 13
cycles after a locked frame as a fixed wait, allows two writes in one macro
in a cycle and releases words out of order. Section Two-lane derivative
gives where the RTL departs from it.

Line period
-----------

With every stream flowing, one unit leaves the skid head every cycle and the
next line's first unit follows the previous line's last without a gap. A
line then takes W/LANES cycles, and the tail flush overlaps the next line.
The requirement is at most W/LANES + 50 cycles from one line's first
accepted beat to the next line's, frame boundaries included.

.. list-table:: Waits beyond W/LANES, every stream flowing
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - ``LANES`` = 1
     - ``LANES`` = 2
   * - frames of one size, narrower than 2,016 pixels
     - none
     - none
   * - last line of a locked frame, before the next frame's first beat
     - 13
     - 13
   * - a line start at which the distance exceeds its limit, once after a
       decrease
     - a few cycles, not reached in the testbench's runs
     - a few cycles, not reached in the testbench's runs
   * - row 0 of a locked frame after a wider frame or a lag
     - at most 2,048 - W + 7, which is 39, and 18 from 2,014 to 2,016
     - at most (2,048 - W)/2 + 7, which is 23
   * - largest state latency
     - 13
     - 12, 13 for a frame start as the gates close

The measured figures are those of the testbench runs ``+test=widths``,
``+test=widths_long``, ``+test=matcher_long``, ``+test=state_lines`` and
``+test=state_lines_long``, whose largest wait of any undisturbed line is
20 cycles at ``LANES`` = 1 and 13 at ``LANES`` = 2.

The row that waits for a join is row 0, whose period ends when row 1's
first beat is accepted. The bound therefore holds at both lane counts after
every sequence of frame sizes. The testbench checks the bound on every line
of every run. The matcher never makes the input wait (section
Row-profile port).


Profiles
========

The profile unit takes b = P[15:8] of both raw pixels of a beat at the skid
head, in the cycle in which the beat is taken by ``advance``, and every beat
exactly once. The central bands are

* rows r0 to r0 + nr - 1, with nr = H >> 3 and r0 = (H - nr) >> 1, and
* columns c0 to c0 + nc - 1, with nc = W >> 3 and c0 = (W - nc) >> 1.

Both bands start at row or column 56 or later. The column profile CP[x],
for every column x of the frame, is the sum of b over the row band. The
row profile RP[y], for every row y, is the sum of b over the column band.
Band edges fall on pixels, not on beats, so a beat at an odd edge (c0 = 57
for W = 130) adds only its pixel inside the band. The band limits load two
cycles after the frame's first beat is taken, once the active size has
taken the commit.

Column profiles
---------------

Frame f builds its column profile in macro f mod 2 by read-modify-write,
with port A reading and port B writing. Edges are counted from the edge that
takes the beat.

.. list-table:: Column read-modify-write
   :header-rows: 1
   :widths: 10 16 74

   * - edge
     - stage
     - work
   * - 0
     - intake
     - port A read of word k issued, beat registered
   * - 1
     - capture
     - macro output in the capture register
   * - 2
     - add
     - each half of the word plus its pixel's b
   * - 3
     - write
     - port B writes word k

The first band row writes b without reading, so nothing depends on the
macro's earlier contents. Everything behind the intake moves in every cycle
whatever ``advance`` does, so the captured word is always taken in the cycle
after it arrives and the unit needs no hold register. Within a row port A
reads word k + 3 while port B writes word k, and word k is read again only
for the next row.

Row profiles
------------

The row sum is cleared at the first beat of a row and accumulates the pixels
inside the column band. When the beat holding pixel c0 + nc - 1 has been
taken, the profile unit sends one write request with the row sum to the
matcher, which owns ``u_row_prof``. Entry RP[y] of slot s, where s is the
frame's parity, is bits [16 x (2s + y[0]) + 15 : 16 x (2s + y[0])] of word
y[10:1], written with a bit mask. The band ends at least 28 beats before the
end of a line.


Matcher
=======

Sums and winner
---------------

For each axis, with N = W for the column profiles and N = H for the row
profiles, cur the profile of frame f and prev that of frame f-1, the sum of
absolute differences of shift s is

SAD(s) = sum over i from 32 to N-33 of \|cur[i] - prev[i - s]\|, for s from
-32 to +32.

Every shift sums the same N - 64 terms, so a smaller overlap never wins. The
shift with the least SAD wins. A tie goes to the shift of least magnitude,
and between -s and +s to -s, whatever order the search visits the shifts in.
``shift_x`` is the winner on the column profiles and ``shift_y`` the winner
on the row profiles. A positive shift means that the content moved towards
higher column (or row) indices from frame f-1 to frame f, so cur[i] matches
prev[i - s].

Previous set
------------

The matcher keeps a record of the last complete profile set: a valid flag,
its slot, and its W and H, loaded one cycle after the set's frame has ended
at the profile stage. A reset clears the flag. Frame f has a comparable
previous set when the flag is set, the slot differs from frame f's, W and H
equal frame f's, and frame f is not a first frame. The same test decides
both searches. It is made only inside frame f, at the start of the
horizontal search, at the start of each vertical pair and in the cycle after
frame f's last beat has passed the profile stage. By the first of these the
record holds frame f-1's set, frame f's slot and first-frame flag have been
taken with its first beat and its sizes two cycles later, and all of them
hold until the record loads frame f's set at the last of these points. A
frame without a comparable set reports 0, 0 with the normal strobe, and its
own set then becomes the previous set of the next frame. This covers the
first frame after a reset or after ENABLE rises, whose previous set was
never written, and the first frame after a size change, whose previous set
does not match it.

Horizontal search
-----------------

The horizontal search of frame f starts one cycle after the last word of f's
row band has been written. It visits the shifts from -32 to +32. For each
shift it streams cur from macro f mod 2 and prev from the other macro, both
ports of each, four entries of each a cycle, and adds the four absolute
differences into one sum. Each shift's sum is compared with the running
minimum in the cycle after its last step. With J = ceil((W - 64)/4) steps a
shift, an odd shift adds one priming cycle, because prev then starts one
entry off the word grid. The result is final 65 J + 37 cycles after the
search starts.

.. list-table:: Horizontal search time
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - W
     - 128
     - 130
     - 200
     - 256
     - 258
     - 2,048
   * - cycles
     - 1,077
     - 1,142
     - 2,247
     - 3,157
     - 3,222
     - 32,277

Frame f+1 starts its row band in the prev macro of this search only after
frame f has ended, and frame f's search has ended before that (below), so
the band and the search never use one column macro at the same time.

The result stays in the search's minimum registers until the frame's strobe.
The band ends after row r0 + nr - 1, which leaves H - r0 - nr lines of the
frame, at least 56 for every legal H. A line takes at least W/2 cycles, so
at least 28 W cycles remain against at most 16.3 W for the search, and the
horizontal result of every frame is final before its last beat.

Vertical search
---------------

The vertical search of frame f runs while frame f arrives. It takes the
current rows in pairs, rows 2j and 2j + 1, and sums each pair against the 66
previous rows 2j - 32 to 2j + 33. Pair j starts in the cycle after the
row-profile write request of its upper row r = 2j + 1, for every odd r from
33 to H - 32, when frame f has a comparable previous set. The two current
entries are taken from the write requests of rows 2j and 2j + 1, so the
search reads only the previous slot of ``u_row_prof``. The upper row counts
only if r is at most H - 33, which leaves out row H - 32 of the last pair
when H is odd.

A pair takes 33 steps. Step t reads word k = j - 16 + t, which holds prev[2k]
and prev[2k + 1] in the previous slot. With d = j - k the four differences
of a step go to three shifts.

.. list-table:: Terms of one step
   :header-rows: 1
   :widths: 60 20 20

   * - term
     - shift
     - ring position
   * - \|cur[2j + 1] - prev[2k]\|
     - 2d + 1
     - 0
   * - \|cur[2j] - prev[2k]\| + \|cur[2j + 1] - prev[2k + 1]\|
     - 2d
     - 1
   * - \|cur[2j] - prev[2k + 1]\|
     - 2d - 1
     - 2

The 65 accumulators and one spare entry form a ring of 66, in which entry n
holds shift 33 - n. The ring turns by two entries each step, and the terms
are added at head positions 0, 1 and 2, which hold entries 2t, 2t + 1 and
2t + 2 in step t. An odd shift therefore takes its two terms in two
consecutive steps, first at position 2 and then at position 0. Shift 33 in
step 0 and shift -33 in step 32 fall on the spare entry 0, which takes part
in no comparison, and so does prev[H] when H is odd. After 33 steps the ring
stands as before. In the first pair of a frame (j = 16) positions 1 and 2
read as 0, which clears each accumulator at its first term.

Pairs j = 16 to (H - 33) >> 1 cover the current rows 32 to H - 33, each
against every previous row that a shift from -32 to +32 reaches, so the sums
are exactly those of section Sums and winner. In the last pair each sum is
final when it leaves the head, and the running minimum takes the two entries
that leave positions 0 and 1 one cycle after each step. The vertical result
is final 39 cycles after the last pair's request.

Row-profile port
----------------

``u_row_prof`` has one port, and its enable follows the matcher's own
schedule whatever ``advance`` does. A row write request in cycle R puts the
write on the port in cycle R + 1. A search step is issued only in a cycle
without a request and reaches the port one cycle later, so it never meets a
write. A pair's first step is issued in the cycle after its own request.
Requests come one line apart, at least 64 cycles, and a pair ends 39 cycles
after its request, so a write never waits and each pair has ended before the
next row's request. The raw input never waits for the matcher.

Frame f writes its own slot with a bit mask while its search reads the slot
of frame f-1. The last pair's request comes during row H - 33 or H - 32, so
the search of frame f has ended at least 31 lines before frame f's last
beat, and frame f+1 writes the slot of frame f-1 only after that. No write
meets a search that still needs the entry, whatever the sizes of the frames
before and after.

Strobe
------

Both results of frame f are final before its last beat reaches the profile
stage. The matcher sends the strobe once that beat has passed and both
results are final. It loads ``shift_x`` and ``shift_y`` and pulses
``shift_valid`` for one cycle, exactly 3 cycles after the cycle in which the
frame's last beat is taken at the profile stage. A frame without a
comparable previous set gets 0, 0 at the same time. Strobes therefore come
in frame order, one per frame, and no frame's strobe depends on another
frame's size.

The profile stage is the skid head, so one cycle (two at ``LANES`` = 1) is
added from the acceptance of the last beat, and a stall of the outputs
between that acceptance and the profile stage adds its length. With the
outputs ready, ``shift_valid`` comes 4 cycles (``LANES`` = 2) or 5 cycles
(``LANES`` = 1) after the frame's last pixel is accepted, counted, like the
state latency, from the edge that accepts the last beat to the edge at which
``shift_valid`` is sampled high. The bound is 70 x (W + H), at least 17,920
cycles. That includes the frames after a height or width change, such as
128 x 128 frames back to back after a 2,048 x 2,048 frame.


Configuration
=============

The configuration is double-buffered. APB writes the shadow registers and
then sets CTRL.COMMIT, which makes the commit pending. The flow controller
takes the commit at the first frame start that it accepts with the commit
pending, and a token then travels with that frame's first unit. Each active
copy loads from the shadow on the edge that moves the token unit into the
stage ahead of the stage that reads the copy, so the unit before it uses the
old copy and the token unit the new one.

.. list-table:: Active copies
   :header-rows: 1
   :widths: 34 66

   * - active copy
     - loads when
   * - width and height of the counters, GAIN
     - the committing frame's first unit leaves S1
   * - WEIGHT and MOTION_SHIFT
     - that unit moves from S6 to S7
   * - profile width and height
     - one cycle after the profile unit has taken that unit
   * - KERNEL_C0, KERNEL_C1, KERNEL_C2
     - the smoother's row 0, unit 0, of the committing frame moves from C11
       to C12

Every output of a frame is therefore computed with that frame's
configuration, including its last row, which the drain emits after the
frame. The kernel follows the smoother rather than the input, because the
smoother may still be working on the previous frame, up to a row or more
behind, when the new frame's copies load. Its token travels in the frame's
record (section Smoother and drain). The commit stays
pending until the last copy has loaded, and a commit stays pending while
ENABLE is 0, because no frame start is accepted then. While it is pending,
shadow writes and a second commit are refused (Maxixe-TNR interface, section
Registers).

The active copies are plain registers that drive both lanes' table read
ports and multipliers as single-cycle paths with no logic after them.
CTRL.ENABLE is not shadowed, and the flow controller sees a new value from
the cycle after the write.


Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 16 70

   * - clock
     - period
     - domain
   * - ``clk``
     - 10 ns
     - everything but the APB bridge
   * - ``pclk``
     - 20 ns
     - APB bridge, asynchronous to ``clk``

Crossing
--------

The bridge launches an access at the ``pclk`` edge that samples its setup
phase. It inverts its request toggle and holds the write flag, the word
address and the lower 16 bits of the write data until the acknowledge has
returned. In ``tnr_regs`` the synchronized toggle differs from the request
record while an access waits, and that difference wakes the configuration
branch. On the first branch edge the held words are copied, and on the next
the access is performed, the read data and error are held, and the record is
set to the synchronized toggle. The record is the acknowledge toggle. When
the bridge's synchronized acknowledge equals its request toggle again, it
registers PREADY, PSLVERR and PRDATA for one cycle. The bridge launches only
while the synchronized acknowledge equals its own toggle, so a stale
acknowledge is never taken for a new one.

.. list-table:: One access
   :header-rows: 1
   :widths: 56 16 28

   * - step
     - clock
     - cycles
   * - setup phase sampled, request launched
     - ``pclk``
     - 1
   * - request synchronizer
     - ``clk``
     - 1 to 3
   * - configuration branch wakes, if its gate is closed
     - ``clk``
     - 0 or 1
   * - held words copied, then access performed
     - ``clk``
     - 2
   * - acknowledge synchronizer
     - ``pclk``
     - 1 to 3
   * - PREADY, PSLVERR and PRDATA registered
     - ``pclk``
     - 1

From the first cycle of the setup phase to the edge that samples PREADY
high, one access takes 6 to 9 ``pclk`` cycles, and 6 or 7 when neither
synchronizer goes metastable. The next access can start at the setup edge
after the completion.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the APB bridge. Each
asserts asynchronously and releases through its own ``tnr_reset_sync`` after
two edges of its clock. Every synchronizer of the crossing runs without
reset, because it must follow the other side while its own side is in reset.
Both resets must be asserted after power-up with both clocks running.

.. list-table:: Minimum lengths
   :header-rows: 1
   :widths: 14 30 56

   * - reset
     - minimum
     - reason
   * - ``rst_n``
     - 4 ``clk`` cycles
     - A request launched just before ``rst_n`` falls reaches
       ``tnr_regs`` within 3 ``clk`` cycles, and it must arrive while the
       domain is still in reset, so that it is refused and not performed
       after the release. The root gates reset open, and in 4 cycles every
       branch register with a reset sees clock edges in reset.
   * - ``presetn``
     - 4 ``pclk`` cycles, containing at least 4 ``clk`` cycles
     - The request toggle's return to 0 needs up to 4 ``clk`` cycles to
       reach the request record and up to 3 ``pclk`` cycles to return as
       the acknowledge, so the link is idle at the release.

During ``rst_n`` the root-gate enables are held open and ``pipe_open``
closed, and after the release the gates close on the first edge at which
nothing is active. Every control register of the domain resets
asynchronously, and no register with a reset sits behind a leaf gate except
the skid head data, which resets asynchronously behind its gate. Other data
registers have no reset, and no output depends on them before a valid unit
has passed. Both resets together follow the longer of the two. A shorter
``presetn`` is still safe, and only the first access after it waits longer.

The handshake survives a reset of either side by two rules. While
``tnr_regs`` sees its own reset or the bridge's, it loads its request record
from the synchronized request on every edge instead of performing anything.
The bridge's reset returns the request toggle to 0, and the bridge launches
nothing until the synchronized acknowledge equals it.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``rst_n``
     - The ``clk`` domain returns to its reset state: configuration,
       status, counters, profile sets and shift. Beats in the skids and the
       pipeline are lost, every TREADY and TVALID is low, and the next frame
       is a first frame. The bridge keeps running, and an access that
       reaches ``tnr_regs`` during the reset completes with PSLVERR and no
       effect. No access is performed twice, whatever the number of
       accesses before.
   * - ``presetn``
     - The ``clk`` domain, the pipeline and the configuration are not
       touched, and frames keep flowing. The bridge holds PREADY, PSLVERR
       and PRDATA at 0. An access whose request had already reached
       ``tnr_regs`` is performed once, and one that had not is dropped. No
       access is invented.

The outcome of an access in each phase of a reset is given in the Maxixe-TNR
interface document, section Where requests meet.

Assertions
----------

The RTL holds the rules below as assertions. Each unit that has them keeps
a flag, ``reset_seen``, which starts at 0 in simulation and is set by the
unit's own reset on its branch clock. The assertions judge nothing until the
flag is set, so a random two-state start, an all-ones start or a four-state
start at X cannot fire them before the reset has acted. The flag feeds
nothing else, and synthesis drops it.

.. list-table:: Assertions
   :header-rows: 1
   :widths: 22 78

   * - unit
     - fails when
   * - ``tnr_smoother``
     - a state line memory is read and written at one address in one cycle
       (one assertion per macro), a port is asked for two accesses, a read
       meets an unwritten or released word, a write meets a word that is not
       released, a locked unit enters S9 while the smoother is not taking
       it, or a third frame record is written
   * - ``tnr_profile``
     - the matcher reads a column macro while the row band owns it
   * - ``tnr_matcher``
     - a horizontal search is still busy when the next column set is done,
       a row write request arrives while a vertical pair is still in
       progress, or a frame ends at the profile stage while the previous
       frame's strobe is still due


Modes and test
==============

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 34 50

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``clk`` 10 ns, ``pclk`` 20 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``scan_shift``
     - ``clk`` and ``pclk`` 40 ns, from one edge
     - ``test_mode`` 1, ``scan_en`` 1

Every flip-flop is a scan flip-flop on one of eight chains. The chains are
balanced, so their lengths differ by at most one flop. A lockup latch is
placed wherever a chain passes from ``clk`` flops to ``pclk`` flops or back.
No chain ends on the first stage of a synchronizer, because that flop is the
one allowed to go metastable in functional operation. ``scan_out`` is driven
low outside test mode, so the chains' last flops never toggle the outputs in
functional operation.

With ``test_mode`` high the reset synchronizers pass the reset pins straight
through and every clock gate is open. ``scan_en`` selects the scan input of
every scan flop. Flip-flops are swapped for their scan versions after the
floorplan and stitched by location after a first global placement.

The built ``LANES`` = 1 has 7,141 flip-flops, so each chain holds 892 or
893 (run record Release 1.1). The flops are taken in a
serpentine over bands of seven rows from the south edge to the north. The 67
flops of the APB bridge on ``pclk`` lie together in the south-west and close
chain 0 behind its lockup latch, which is the only one. Each ``scan_out`` is
driven by an AND of the chain's last flop with ``test_mode``.


Clock gating
============

Clock gating has two levels, both built from ``tnr_clock_gate``.

Root gates
----------

Root gates sit in the top beside the clock root and stop a whole branch when
its units are idle. The enable of each root gate is one register in
``tnr_flow_ctrl`` on the free-running clock, placed beside the gate with no
logic after it, because the gate sits before the clock tree and its enable
path loses the tree's insertion delay.

.. list-table:: Root gates
   :header-rows: 1
   :widths: 16 44 40

   * - gate
     - branch
     - open while
   * - ``u_cg_lane``
     - noise gain, motion, recursion, flow counters, ``u_sd_line0`` and
       ``u_sd_line1``
     - active
   * - ``u_cg_smooth``
     - smoother, ``u_st_line0`` and ``u_st_line1``
     - active
   * - ``u_cg_profile``
     - profile unit, ``u_col_prof0`` and ``u_col_prof1``
     - active
   * - ``u_cg_match``
     - matcher, ``u_row_prof``
     - active, or the matcher is busy
   * - ``u_cg_config``
     - active configuration and status in ``tnr_regs``
     - active, or a shift strobe is due, or an APB request waits

The block is active while ENABLE is 1 and either input offers a beat or
either input skid holds one, while either output skid holds a beat, while a
frame is open, and while a tail flush, the smoother or the profile unit is
busy. The smoother is busy while it owes work or holds a unit in C9 to C16. A beat held in an input skid outside a frame
while ENABLE is 0 does not count, so the branches close while it waits. A
further register, ``pipe_open``, loads the same value as the enables of the
lane, smoother and profile gates and qualifies ``advance``, the dropping of
beats and both input permissions, so nothing moves in a cycle whose branch
edge is gated off.

The matcher is busy while a search, a result, a row write or the strobe is
in progress, and its branch is also open while the profile unit is
busy, because it must see every pulse of that unit. The configuration
branch needs an edge in every cycle in which a load strobe or a status input
of ``tnr_regs`` is high. The load strobes come with ``advance``, and the
status pulses follow a cycle in which the block was active, so active covers
them. The strobe condition of the matcher, high in the cycle before
``shift_valid``, opens the branch for exactly the edge that loads
LAST_SHIFT, and the branch stays closed for the rest of a search.

A valid input in cycle 0 loads the enable registers at edge 1. The first
gated edge is edge 2, TREADY is loaded at edge 2 and the first beat is
accepted at edge 3. No beat and no configuration load meets a stopped
branch, and the first beat after idle has the same latency as any other.
When nothing is active the enables fall at the next edge. A beat accepted in
the cycle in which the gates close stays in its skid, which is always
clocked, and opens them again. At ``LANES`` = 2 a frame's first beat
accepted in the cycle in which the gates close is followed by one refused
beat, and its state leaves after 13 cycles.

During reset the enable registers are held open (reset value 1) and
``pipe_open`` closed, so every branch register with a reset sees clock edges
while the reset is asserted. The reset then acts even in a simulation that
starts with the reset net already low. After the release the gates close on
the first edge at which nothing is active.

With no frame and APB quiet, the registers below are the only ones clocked
in the ``clk`` domain, 27 in all. The bridge on ``pclk`` changes state only
during an access. The eight skid data gates and the five root gates receive
the clock with their enables low.

.. list-table:: Registers clocked in idle
   :header-rows: 1
   :widths: 30 56 14

   * - unit
     - registers
     - count
   * - ``tnr_stream_skid``, four
     - head valid, spare valid and TREADY of each
     - 12
   * - ``tnr_flow_ctrl``
     - five root-gate enables, ``pipe_open``, first-frame flag
     - 7
   * - ``tnr_regs``
     - request and bridge-reset synchronizers, request record and its
       error flag
     - 6
   * - ``tnr_reset_sync``
     - two stages
     - 2

Leaf gates
----------

Leaf gates apply ``advance`` to groups of pipeline registers, and
``smooth`` to the smoother's compute stream, with one gate for each stage
group of a unit and ``test_mode`` as the test enable. The capture and hold
registers of the line memories have gates of their own, enabled by the
registered read flag and by that flag with the unit's enable low.
The head and spare data registers of each skid load through their own gates,
enabled only when they take a beat.

Idle power
----------

Standard-cell power in idle (clocks running, no frame, APB quiet) must stay
at most 15% of the standard-cell power of the sustained run. The sustained
run clocks little during its gaps, so the always-on part is kept small and
the ratio is measured from the first placement on. ``make power-estimate``
simulates the testbench's workload and idle runs, each 260,000 cycles long,
on the routed netlist and compares the standard-cell power of the two. The
workload sends 128 x 128 frames with random gaps and backpressure on all
four streams over the whole window, at the build's own rate, and the idle
run has no frame.

The layouts of release 2.2 give 1.073 mW in idle against 22.852 mW in the
workload at 100 MHz (4.70%), 1.430 mW against 28.650 mW at 125 MHz (4.99%)
and 1.229 mW against 27.174 mW at two lanes (4.52%), measured as in run
record Idle and full-load power reports. These are estimates at the typical
corner with the flow's extraction, and the clock network, which keeps
switching above the closed root and skid gates, takes 0.583 mW of the idle
figure at 100 MHz. The sign-off command's own power check counts the
internal power of the registers differently and gives more for the
workload. On the layout of the fourth whole sign-off run the idle limit was
met by either reading (same run record, section Comparison with the
sign-off power figure).


Floorplan
=========

Outline
-------

The outline was derived once, from the synthesized area at RTL freeze, and
is fixed from then on. The core held the seven macros and the standard cells
at 52% utilization, counting both. A two-port macro is 685.49 x 385.37 um
(264,167 um2) and the single-port macro 784.48 x 336.46 um (263,946 um2),
1,848,950 um2 in all. At freeze the synthesized ``LANES`` = 1 design had
28,702 standard cells with 535,963 um2, 2,384,913 um2 with the macros (run
record Outline frozen). The core therefore needed
2,384,913 / 0.52 = 4,586,371 um2.

A 3:2 core of that area would be 2,622.9 x 1,748.6 um, or 462.6 rows of
3.78 um. The core is built of whole rows and whole 0.48 um sites, so the two
row counts on either side were tried, each with the number of sites that
comes nearest 52%:

.. list-table:: Core candidates at freeze
   :header-rows: 1
   :widths: 12 12 30 18 28

   * - rows
     - sites
     - core
     - width over height
     - result
   * - 462
     - 5,471
     - 2,626.08 x 1,746.36 um
     - 1.5037
     - 52.003% used
   * - 463
     - 5,460
     - 2,620.80 x 1,750.14 um
     - 1.4975
     - kept, nearer 3:2, 51.996% used

The die is exactly 3:2 around that core. Its top and bottom margins are the
whole rows that cover at least 10 um, three rows of 3.78 um (11.34 um), which
makes the die 1,750.14 + 2 x 11.34 = 1,772.82 um high and
1.5 x 1,772.82 = 2,659.23 um wide, 4,714,336 um2. The 38.43 um left beside
the core are split on the site grid, 40 sites (19.20 um) on the west side
and 19.23 um on the east side.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 20 40 40

   * - box
     - lower left (um)
     - upper right (um)
   * - die
     - 0, 0
     - 2,659.23, 1,772.82
   * - core
     - 19.20, 11.34
     - 2,640.00, 1,761.48

The flow sets both boxes as they stand, so a change of the RTL moves the
utilization and never the outline. The floorplan check holds the placed and
the routed layout to these boxes, within half the manufacturing grid
(0.0025 um), and the die area to the locked limit of 4,714,400 um2. It
also requires the synthesized cells and macros to fill 50 to 54% of the
core, because a design that has drifted further no longer suits this
outline and the outline must then be derived again.

Macros
------

Macros stay in R0 or MX, so that their Metal4 supply pins run vertically
under the horizontal Metal5 straps of the power grid. The two rows stand
against the north and south core edges, the outer macros against the west
and east edges, and every macro has a 40 um halo towards the core.

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 18 42 40

   * - place
     - macros (orientation)
     - logic beside the pin edges
   * - north row
     - ``u_sd_line0`` north-west, ``u_row_prof`` north centre,
       ``u_st_line0`` north-east (R0, pins south)
     - reference and state skids in the gaps between them, under the DMA
       pins
   * - south row
     - ``u_col_prof0`` south-west, ``u_col_prof1`` south centre,
       ``u_st_line1`` south-east (MX, pins north)
     - APB bridge and registers in the gaps, under the APB, clock and test
       pins
   * - west edge, between the rows
     - ``u_sd_line1`` (MX, pins north, facing ``u_sd_line0``)
     - raw skid, noise gain and motion window in the band between the two
       line memories

The north row is 2,155.46 um wide, which leaves two gaps of 232.3 and
232.6 um in the 2,620.80 um core, and the south row is 2,056.47 um wide, with
gaps of 281.7 and 282.2 um. The centre macros are placed on the site grid
nearest the middle. Between the rows there are 979.40 um, of which
``u_sd_line1`` takes 385.37 um. The band above it, which faces the pins of
``u_sd_line0`` and carries the front of the lane, gets three fifths of the
remaining 594.03 um (356.4 um), and the band below it the rest (237.6 um).
Every gap is wider than two halos.

The lane pipeline runs from west to east through the middle band: motion in
the west, recursion in the centre under the DMA pins, the smoother in the
east between the two state line memories, and the filtered skid at the east
pins. The profile unit and the matcher sit in the centre between the profile
memories. The rows left outside the macros and halos cover 2.35 mm2, which
the synthesized cells fill to about 23%, and to 29% after the placement
repairs.

Pins
----

Pins are placed in windows between the halos, so that every interface enters
next to the skid that registers it. Pins on the north and south edges are on
Metal2, and those on the west and east edges on Metal3.

.. list-table:: Pin windows
   :header-rows: 1
   :widths: 34 40 13 13

   * - window
     - ports
     - width
     - pins
   * - west, above ``u_sd_line1``
     - raw pixels in
     - 276.4 um
     - 36
   * - north, west gap
     - reference in
     - 152.3 um
     - 52
   * - north, east gap
     - state out, shift out
     - 152.6 um
     - 67
   * - east, between ``u_st_line1`` and ``u_st_line0``
     - filtered out
     - 899.4 um
     - 36
   * - south, west gap
     - APB with ``pclk`` and ``presetn``
     - 201.7 um
     - 83
   * - south, east gap
     - ``clk``, ``rst_n`` and the test ports
     - 202.2 um
     - 20

The most crowded window, the north-east one, leaves 2.28 um a pin, nearly
five Metal2 tracks of 0.48 um.

Power grid
----------

.. list-table:: Power grid
   :header-rows: 1
   :widths: 20 18 62

   * - layer
     - width
     - placement
   * - Metal1
     - 0.44 um
     - rails along every standard-cell row
   * - Metal5, core
     - 1.2 um
     - horizontal straps across the core between the outer TopMetal1
       straps, each in the gap between two rails, VDD and VSS alternating
       every 75.6 um
   * - Metal5, macros
     - 3.0 um
     - horizontal straps at a 20 um pitch over every macro, crossing its
       Metal4 supply pins
   * - TopMetal1
     - 4.0 um
     - vertical straps from x 30.8 to 2,605.2 um over the height of the
       core rows, VDD and VSS alternating every 37.8 um, each net every
       75.6 um (34 VDD and 35 VSS), which are the block's supply pins
   * - TopMetal2
     -
     - none, left to the chip

The rails climb in one via stack at each TopMetal1 strap of their net, and
every stack has a Metal5 landing on its rail. A core strap therefore stays
inside the 3.34 um gap between two rails and joins only TopMetal1. A strap
wider than 1.4 um comes too close to the landings of both neighbouring
rails, which then lose their stacks and join nothing (run record Metal5
straps across the core, between the rails). The straps sit 40 rows apart,
so every one falls in a gap. The middle of the gap was intended, but in the
final layout the upper edge of each strap lies on it, which leaves 0.47 um
to the rail below and 1.67 um to the rail above. Every rail still keeps all
its stacks, 4,136 on VDD and 4,130 on VSS. The macros bring their supplies up
on Metal4 only, as vertical pins (``VDD!`` beside the pin edge, ``VDDARRAY!``
over the array, ``VSS!`` full height), and the macro straps join them to
TopMetal1. Their pitch puts at least two VDD straps over the 47 um band of
``VDD!``.

Static IR drop must stay within 2% of the supply on each rail, measured from
the TopMetal1 pins. The release run of release 2.2 gives at worst 0.045%
(0.54 mV) at 100 MHz, 0.063% (0.76 mV) at 125 MHz and 0.043% (0.52 mV) at two lanes,
from the power of each instance in the workload at the typical corner, with
ideal supplies at the 34 VDD and 35 VSS pin shapes.

Clock tree
----------

``clk`` enters in the south-east pin window. A trunk carries it north up the
channel between ``u_col_prof1`` and ``u_st_line1`` and along the middle row
to a root buffer at the centre of the die, with repeaters at most 650 um
apart (two ``sg13g2_buf_16`` and the root, also ``sg13g2_buf_16``). The
trunk and the root are built before the clock tree and kept out of its reach.

The five root gates stand in one row beside the root buffer, and each
enable register stands in the row above its gate. The enables reset high
and the kit has no flop with a set, so synthesis stores each enable inverted
in a flop with a reset, and one inverter stands between the register and the
gate. The gates, the inverters and the registers are fixed before global
placement.

Below the root the tree builds each branch below its own gate from
buffers, with at most eight sinks a cluster. ``u_cg_lane``, ``u_cg_smooth``
and ``u_cg_match`` hang directly on the root buffer, with no padding level
above them. ``u_cg_profile`` and ``u_cg_config`` hang two buffers down the
always-on branch instead, so they take their clock 0.21 and 0.36 ns after
the other three, and their enable paths lose that much less of the tree.
After the tree is built, each macro's clock pins move to a buffer beside
them that is fed from higher up the macro's gated branch, so the macro is
clocked ahead of the registers that capture its reads (section Timing
budgets). The column profiles also get delay cells in front of the leaf
gates of their capture registers.

``pclk`` is delayed at its port to the mean register arrival of ``clk``,
because the tester drives both clocks from one edge in scan shift. The delay
comes in whole delay cells at the port, which the flow adds until the
``pclk`` mean is no more than 0.1 ns short of the ``clk`` mean. At 100 MHz
two cells leave the ``pclk`` registers 0.175 ns after the ``clk`` mean at
slow (0.080 ns at typical, 0.040 ns at fast). At 125 MHz the ``clk`` mean
is 0.05 ns earlier, a third cell is added, and the ``pclk`` registers follow
the ``clk`` mean by 0.47 ns at slow in the flow's estimate. The offset does no harm,
because the one chain step from ``clk`` to ``pclk`` passes a lockup latch
that holds the data for half the shift period, and that step keeps 20.1 ns
of hold slack at the fast corner.

.. list-table:: Clock tree of the final layout, slow corner
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - levels from port to register
     - 8 to 12 (``clk``), 5 (``pclk``)
   * - clock buffers
     - 1,189 (``clk``), 16 (``pclk``), no inverters
   * - mean register clock arrival
     - 1.840 ns (``clk``), 2.015 ns (``pclk``)
   * - register clock skew
     - 0.227 ns (``clk``), 0.012 ns (``pclk``)
   * - root-gate clock arrival
     - 0.44 to 0.80 ns
   * - enable-register clock arrival
     - 1.78 to 1.79 ns
   * - macro clock ahead of its capture registers
     - 0.20 to 0.69 ns

The mean arrivals and the skew are those of the fourth whole sign-off run.
The other figures were read from the same layout with that run's parasitics
and constraints, each arrival taken as the midpoint of early and late as the
run takes it. Levels count buffers and delay cells, not clock gates.

In the whole run of release 2.0 the mean ``clk`` arrival at the slow corner
was 1.869 ns at 100 MHz and 1.874 ns at 125 MHz, and the register clock skew
0.179 ns and 0.905 ns. The larger spread at 125 MHz comes from the capture
registers behind the delayed leaf gates, which the clock tree step's timing
puts up to about 0.75 ns after the mean (run record Release 2.0).


Timing budgets
==============

The block is built in two speed grades from the same RTL and the same
flow: ``clk`` at 10 ns (100 MHz, the target of the requirements) and at
8 ns (125 MHz). ``pclk`` runs at 20 ns in both. The uncertainty is 300 ps
for setup and 50 ps for hold, with 5% derates on cells and nets. Setup is
checked at the slow corner (1.08 V, 125 C), hold at the slow and the fast
corner. The port budgets are the same number of nanoseconds in both grades
(4.0, 5.5, 4.5 and 10 ns outside the block), because the neighbouring
blocks' delays do not shrink with this block's clock, so at 125 MHz each
port keeps 2 ns less inside the block. Crossings and the reset pins are
bounded by one ``clk`` period, 10 or 8 ns. The two-lane derivative
(section Two-lane derivative) has the budgets of the 100 MHz grade.

.. list-table:: Budgets at the slow corner
   :header-rows: 1
   :widths: 18 18 18 18 28

   * - path
     - 100 MHz
     - 125 MHz
     - two lanes, 100 MHz
     - how it is met
   * - macro read to capture register
     - 8.38 ns from the macro's clock, of 10 ns
     - the same 8.38 ns, so the capture clock must arrive at least 0.38 ns
       after the macro's
     - the same 8.38 ns of 10 ns
     - capture registers abut the output pins with no logic between, and
       a macro whose reads lack 0.25 ns of slack is clocked ahead of them
   * - addresses, write data and enables into a macro
     - ``advance`` settles at up to 5.1 ns, with the 0.85 ns enable setup
       5.95 ns of 10 ns
     - the same path and an offset of up to 1.1 ns, 7.05 ns of the 7.7 ns
       left by the uncertainty
     - ``smooth`` into the state macros' enables and port B addresses, 6.4
       to 8.1 ns in the synthesis estimate before repair, write data from
       registers at 3.0 ns
     - a few gates from registers, then a buffer tree from the middle of
       the die
   * - macro input hold
     - up to 1.4 ns at slow and 0.65 ns at fast
     - the same
     - the same
     - the macro clock offset, then delay cells
   * - input permission into the skids' TREADY registers
     - 7.5 ns of logic
     - the same, 0.29 ns short after the tree without the offset
     - the same logic, in words
     - timing repair after the clock tree, with the offset freeing the
       registers beside the macros
   * - lane arithmetic and matcher
     - placed worst slack within 5% of the period
     - worst slack after the tree +0.42 ns (noise-gain product), +0.49 ns
       (matcher)
     - placed worst slack within 5% of the period, both lanes
     - long products are split over two stages, sizing
   * - root-gate enables
     - one period less the insertion delay that the path loses, at most
       1.34 ns
     - the same, more than 3 ns to spare
     - the same
     - one register and one inverter beside each gate, no other logic
   * - ports
     - at least 4.2 ns inside the block, at the DMA ports
     - at least 2.2 ns inside the block
     - at least 4.2 ns inside the block
     - every port is registered, the registers placed with their units
   * - APB crossing and reset pins
     - 10 ns maximum delay
     - 8 ns maximum delay
     - 10 ns maximum delay
     - stable words behind two-flop synchronizers

The external part of each port's period is given with the ports in the
Maxixe-TNR interface document.

The buffer tree of ``advance`` is the one that the timing repair built from
its driver near the middle of the die, not a planned one. The slowest
enables are those of port A of ``u_col_prof0`` and ``u_col_prof1``, where
synthesis merged ``advance`` into the read condition. They settle 4.9 to
5.1 ns after the clock edge, so with the 0.85 ns setup they exceed the
budget by up to 0.9 ns. They still meet setup with at least 3.94 ns, because
the budget leaves half the period unused.

Macro reads. On the worst read of release 1.1 the macro clock arrives at
1.686 ns, the macro's clock to output takes 7.852 ns with the late derate,
and the capture register's clock arrives at 1.785 ns early, 0.099 ns after
the macro's. With the setup time of 0.325 ns, the 0.3 ns uncertainty and
0.095 ns of reconvergence credit the path needs 8.28 ns, so 8.38 ns with
the two clocks together (run record Release 1.1). The same RTL placed with
the constraints at 8 ns missed setup on every macro read, by up to 0.54 ns
on ideal clocks and 0.42 ns after the clock tree, and on nothing else but
the input permission (run record Speed grade of 125 MHz).

A macro whose reads lack setup slack is therefore clocked ahead of its
capture registers. The clock tree step does this after the tree and before
timing repair, by query on the macros (``flow/macro_clock_lead.tcl``). For
each macro it times the reads at the slow corner, with derates, setup,
uncertainty and reconvergence credit as the setup check takes them. A macro
whose worst read keeps ``MACRO_READ_SLACK`` (0.25 ns) is left as it is,
which holds for every macro at 100 MHz, so that grade's tree is the one of
release 1.1. Otherwise the macro's clock pins move to a buffer of their
own, legalized beside the pins, which is fed from ever higher levels of the
macro's own gated branch until the reads reach the slack, and from the
level that gives the most slack if none does. Only nets of the clock's
polarity below the root gate are taken, never the root gate's output,
which cannot drive the wire, and none that would pass the fanout limit of 8.
Buffers left without loads are removed. Where the taps fall short, delay
cells (``sg13g2_dlygate4sd1_1``) go in front of the leaf gates of the
capture registers, one at each gate per step, and the step stops with an
error if the reads still lack the slack after ``MACRO_CAPTURE_DELAYS`` (3)
steps.

At 8 ns the macros lie at the edges of the die, up to 1.4 mm from their
root gates, and even the first buffer below a root gate leaves the reads
-0.22 to +0.36 ns. Every macro but the row profile takes that buffer, and
delay cells follow: three in front of each of the column profiles' two
capture gates and one in front of each of the six capture gates of the
motion and smoother ports. After the tree the reads keep 0.30 to 0.44 ns.
The macro clocks arrive at 1.28 to 1.60 ns and their capture registers at
1.98 to 2.62 ns at the slow corner (run record Speed grade of 125 MHz).

The offset costs the paths into the macros the same time. ``advance`` and
the read conditions reach the enables at up to 5.1 ns, which with the
0.85 ns setup and an offset of up to 1.1 ns ends by 7.05 ns of the 7.7 ns left
by the uncertainty. The addresses and write data have more to spare. The
delay cells cost the paths that start at the delayed capture registers
about 0.2 ns each, and the worst of those keeps positive slack after the
repair. At the fast corner the offset moves every hold check at a macro input
the same way, so those inputs need fewer delay cells. The enable of each
delayed leaf gate loses hold margin by its delay cells, and the tree step's
and the ECO's hold repairs cover it like any other hold check, since the
gates' enables are timed as data into the gating cell.

Scan shift uses the same tree, so the moved macro clocks and the delayed
capture gates are in place there too. The macros hold no scan flops. A
capture register behind a delayed gate takes its scan input later, and the
ECO's shift round repairs that hold. Reset and a configuration swap do not
touch the clock structure, and every macro and capture register stays
behind its gates, because every tap lies below the macro's own root gate
and the delay cells stand in front of the leaf gates.

Other paths at 8 ns. The input permission into the TREADY registers of
the raw and reference skids runs from the smoother's frame records through
the work count and the distance comparison, 7.5 ns of logic on the placed
layout. Without the offset it missed by 0.29 ns after the clock tree and its
repair, and with the offset it met with 0.30 ns after the tree. At the end
of the flow it is the worst path of the 125 MHz grade. The lane arithmetic and the matcher met with
0.42 ns and more after the clock tree, so the split products of release
1.0.1 suffice and no RTL change is made. The root-gate enables keep more
than 3 ns.

The ECO. The routed database is repaired for setup and hold with the
parasitics of each corner extracted as sign-off extracts them. The layout
program's own nominal extraction, which the ECO read before, read hold at
the fast corner up to 0.063 ns better than sign-off on register inputs and
0.059 ns on SRAM inputs, so a hold margin of 0.1 ns was needed there. With
the corner parasitics a margin of 0.03 ns serves every path (run record
Speed grade of 125 MHz).

Release 2.0. The whole run of a clean checkout met setup at the slow corner
with +1.719 ns at 100 MHz, on a state line read as in release 1.1, and with
+0.261 ns at 125 MHz, on the input permission, ahead of the row profile's
reads (+0.317 ns). Hold at the fast corner was met with +0.082 and
+0.087 ns, on SRAM inputs and, at 125 MHz, on the enable of the profile
unit's delayed capture gate (run record Release 2.0).


Two-lane derivative
===================

``maxixe_tnr_lanes2`` is the block at ``LANES`` = 2 with ``clk`` at 10 ns.
It is built from the same RTL and flow scripts as the one-lane grades, with
the build define ``TNR_LANES`` = 2 and a build folder of its own, and it
keeps the seven macros, the pin sides, the grid layers, the modes, clocks,
port prefixes and port budgets of the one-lane block. A line of W pixels
takes W/2 cycles, so the block carries twice the pixel rate at the same
clock. Only the state line mapping, the smoother's way of working and the
outline differ, and every change to the RTL is confined to logic that
``LANES`` = 1 does not elaborate, so the one-lane netlists stay those of
release 2.0.

Size and outline
----------------

The first synthesis at ``LANES`` = 2, of the RTL of release 2.0 with every
frame locked, gave 41,450 standard cells with 710,226 um2 (8,013 registers
and 60 clock gates), against 31,566 cells and 576,923 um2 at one lane. The
second lane adds the noise gain, motion window, recursion and kernel
arithmetic of a lane, while the tables, memories, profile unit and matcher
are shared. With the macros the design takes 2,559,176 um2, so the rule of
section Outline asks for a core of 2,559,176 / 0.52 = 4,921,493 um2, a 3:2
core of about 2,717 x 1,811 um.

.. list-table:: Core candidates of the first synthesis
   :header-rows: 1
   :widths: 12 12 30 18 28

   * - rows
     - sites
     - core
     - width over height
     - result
   * - 479
     - 5,663
     - 2,718.24 x 1,810.62 um
     - 1.5013
     - kept, nearer 3:2, 51.998% used
   * - 480
     - 5,651
     - 2,712.48 x 1,814.40 um
     - 1.4950
     - 52.000% used

With three rows above and below the core, the die is 1,810.62 + 2 x 11.34 =
1,833.30 um high and 1.5 x 1,833.30 = 2,749.95 um wide (5,041,483 um2). The
31.71 um beside the core are split on the site grid, 33 sites (15.84 um) on
the west side and 15.87 um on the east side.

``scripts/derive_outline.py`` repeats this derivation from a synthesized
netlist. It counts the cells by their LEF sizes, as the floorplan check
does, which gives 710,421 um2 for the same netlist, 52.002% and 52.004%
for the two candidates, and the same outline.

The RTL with the alternating state line mapping and the write queue gives
42,337 cells with the macros, 8,104 registers and 62 clock gates, and
720,170 um2 of standard cells by their LEF sizes (run record First layout
at two lanes). With the macros that is 2,569,120 um2, so the core needs
4,940,615 um2, and a 3:2 core of that area has 480.12 rows.

.. list-table:: Two-lane core candidates
   :header-rows: 1
   :widths: 12 12 30 18 28

   * - rows
     - sites
     - core
     - width over height
     - result
   * - 480
     - 5,673
     - 2,723.04 x 1,814.40 um
     - 1.5008
     - kept, nearer 3:2, 51.999% used
   * - 481
     - 5,661
     - 2,717.28 x 1,818.18 um
     - 1.4945
     - 52.001% used

The die is 1,814.40 + 2 x 11.34 = 1,837.08 um high and 1.5 x 1,837.08 =
2,755.62 um wide (5,062,294 um2). The 32.58 um beside the core are split
into 34 sites (16.32 um) on the west side and 16.26 um on the east side.

.. list-table:: Two-lane outline
   :header-rows: 1
   :widths: 20 40 40

   * - box
     - lower left (um)
     - upper right (um)
   * - die
     - 0, 0
     - 2,755.62, 1,837.08
   * - core
     - 16.32, 11.34
     - 2,739.36, 1,825.74

The outline is frozen with the derivative's RTL of commit 0c10022, whose
synthesis gives the same 42,337 cells and the same candidates. The flow's
settings take these boxes when ``LANES`` is 2, and the floorplan check
(``--lanes 2``) holds the placed and routed layout of the derivative to
them, so a later change of the RTL moves the utilization and never the
outline. The derivative's locked limits hold its die-area goal of
5,062,300 um2.

Macros and pins
---------------

The macros keep the places, orientations and halos of section Macros. In
the wider core the north row leaves two gaps of 283.6 and 283.5 um and the
south row two of 333.1 um. Between the rows there are 1,043.66 um, of which
``u_sd_line1`` takes 385.37 um, and the band above it gets three fifths of
the rest (394.97 um) and the band below it 263.31 um.

The data flow is that of one lane, twice as wide. The raw skid and both
lanes' noise gain and motion window sit in the west band between
``u_sd_line0`` and ``u_sd_line1``, both recursions in the centre under the
DMA pins, the smoother between the two state line memories in the east,
and the filtered skid at the east pins. Both state line memories are now
read and written in nearly every cycle, so the smoother and its write queue
stand in the east between their pin edges, as before. The pin windows of
section Pins keep their edges and their order, each centred in its gap, so
raw input is west, the DMA streams and shift north, filtered output east,
and APB, clocks and test south. Each window grows with its gap, so the
north-east window leaves 3.04 um a pin against the 2.28 um of one lane.

.. list-table:: Two-lane pin windows
   :header-rows: 1
   :widths: 34 40 13 13

   * - window
     - ports
     - width
     - pins
   * - west, above ``u_sd_line1``
     - raw pixels in
     - 315.0 um
     - 36
   * - north, west gap
     - reference in
     - 203.6 um
     - 52
   * - north, east gap
     - state out, shift out
     - 203.5 um
     - 67
   * - east, between ``u_st_line1`` and ``u_st_line0``
     - filtered out
     - 963.7 um
     - 36
   * - south, west gap
     - APB with ``pclk`` and ``presetn``
     - 253.1 um
     - 83
   * - south, east gap
     - ``clk``, ``rst_n`` and the test ports
     - 253.1 um
     - 20

Pins on the north and south edges are on Metal2, and those on the west and
east edges on Metal3, as in the one-lane block. The rows outside the macros
and halos cover 2.71 mm2, which the synthesized cells fill to 27% and the
placed cells to 33% (run record First layout at two lanes). By the mean
place of their named registers, the motion unit lies in the west band
(x 696 um), the noise gain of the two lanes just east of it (x 874 and
877 um), both recursions in the centre (x 1,225 and 1,252 um) and the
smoother in the east (x 2,199 um).

Each data port has one port buffer, which global placement pulls towards
the port's loads: in the layout of commit 52d8466 the buffer of
``s_raw_tvalid`` stood 1,397 um from its pin, so the port itself drove that
wire, and the hand-off timing model, which sees the port's wire as one
lumped load, read the input's setup 52 ps below the flat layout at the slow
corner, over the 50 ps that the hand-off check allows. The derivative
therefore moves every port buffer that global placement leaves farther than
``PORT_BUFFER_DISTANCE`` (100 um) from its pin back to the core's edge
beside the pin, before the first repair, which then sizes the buffer for
the wire behind it. Clock ports keep the tree's root, and ``scan_en`` and
``test_mode``, which are constant in both modes, get no port buffer. The
one-lane builds keep the placement of their release (run record Port
buffers of the two-lane derivative).

State line mapping
------------------

At two lanes a unit is one word of two pixels, and a row of W pixels has
n = W/2 words, which may be even or odd. Word k of row y of the rounded
state goes to state macro (k + y) mod 2, where y counts rows from the reset
without a break across frames, so each row starts in the other macro than
the row before it. The state tag's slot field carries the macro of each
word from S9 on. Each macro keeps its own write count of 11 bits, whose
lower 10 bits address its next word, and the words of a macro are written
in their order, so the write count is the write address. A row takes
ceil(n/2) words of the macro that holds its word 0 and floor(n/2) of the
other. No pad word is used, so two rows of 2,048 pixels fill both macros
exactly, as a locked frame of that width requires.

With this mapping the upper and lower words of a column lie in one macro
and the middle word in the other. Port A only reads, as at one lane.

.. list-table:: State line ports in one cycle at ``LANES`` = 2
   :header-rows: 1
   :widths: 34 33 33

   * - access
     - macro of the upper and lower words
     - macro of the middle word
   * - smoother behind the input, rows 1 to H-2
     - upper on A, lower on B
     - middle on A
   * - smoother behind the input, row 0
     - lower on A
     - middle on A
   * - smoother locked, or the drain
     - upper on A (none at row 0)
     - middle on A
   * - write queue
     - B, if the smoother does not read B
     - B

The smoother keeps two starts for each of its upper, middle and lower
rows, one in the macro of the row's even words and one in the other, and a
unit's word lies at the start of its macro plus the unit number halved,
rounded down. When a row ends the starts move up a row as at one lane,
because two rows of one width put exactly n words into each macro. Row 1
of a frame is the exception, since its starts follow row 0's words in each
macro, whose number depends on the frame's width and on the macro of row
0's word 0. Both row-1 starts are therefore set from the frame's record
while the smoother is at the frame's row 0, and a unit of row 0 that the
smoother takes behind the input is issued only from the cycle after. After
the drain the next frame's row 0 starts in each macro after row H-1's
words in that macro, counted with the width of the frame that ended.

Each macro also keeps a release count of 11 bits, the position after its
last released word, and a word at position p of macro m is free when p
minus the release count of m, modulo 2,048, is below 1,024. The smoother
releases each upper word as it reads it, which keeps each macro's releases
in order. In the drain the middle row H-1 shares each macro with row H-2,
whose words there end only at the drain's last column, so the middle row is
released at once when that column leaves C9, and each macro's release count
moves to the next frame's row-0 start in it. The drain therefore holds up to
n words longer than a release word by word would, which the distance limits
below allow for. A word can be read once its position is below the write
count of its macro, judged at issue from the registered count.

Write queue
-----------

The state words are written from a queue of three words: the write register,
which loads on the advancing edge that moves a unit from S11 into the state
skid, and two waiting entries behind it. A word still in the write register
when the next word loads moves to the first free waiting entry. In each
cycle each macro takes its oldest word on port B if the smoother does not
read port B of that macro, so up to two words are written in a cycle, one in
each macro, and the words of one macro are written in the order in which
they entered. The data of each macro is chosen from the queue's registers
alone, so the state macros' write data is a bus of 64 bits at two lanes,
one word for each macro, and never waits for ``smooth``. A word's address
is the write count of its macro when it is written, so an entry holds only
the word, its macro and a valid bit, and only the words load through leaf
gates of their own. The valid and macro bits, the write and release counts
and the row starts are on the smoother's branch clock and are reset by
``rst_n``.

The free port changes macro every cycle, because the smoother's column and
the input's column both advance by one, except where the smoother crosses
the end of a row of an even number of words, and the input's writes stay
on one macro for two cycles where it crosses such a row end. Between those
two crossings a word can find no port and waits. With every stream flowing
the queue holds three words for long stretches, each word waiting one
cycle, and one write a cycle keeps pace with one new word.

The state stream never waits for the queue, so ``advance`` has no term of
it. Instead the smoother waits: ``write_stop`` holds ``smooth`` for one
cycle when all three words are for one macro and the unit in C9 is about to
read port B of that macro, which frees the port for the oldest of them. It
is judged from registers alone. An assertion reports a word that would find
no place in the queue. Where a row that is not locked would write onto a
word that is not free, ``write_hold`` stops the pipeline as at one lane. It
judges the room of the word in S11 exactly, as at one lane (section Line
memories), with the words of that macro still in the queue counted, so two
consecutive words for one macro at an even row end are both covered.

The synthesis of the two-lane RTL gave 42,337 cells and 8,104 registers
against 41,457 and 8,013 with every frame locked, so the mapping, the
queue and the second row starts cost 880 cells and 91 registers (33 for the
second row starts, 64 for the waiting words, 4 for their valid and macro
bits and 1 for the row-1 start wait, less 11 that the two-lane build no
longer uses).

Locked frames and the distance
------------------------------

At ``LANES`` = 2 the smoother works behind the input as it does at one
lane, and every rule of section Smoother and drain holds with units of two
pixels. A frame of 2,016 pixels or more is locked from row 1 at both lane
counts. The distance limits of section Input permission at two lanes are
1,024 units at row 0 and 1,016 at rows 1 and up, measured at S9. With n
words in a row the two macros hold the distance plus a row, so storage
alone would allow a distance of 2,048 - n words, 1,040 at 2,016 pixels. The
limit of 1,016, which leaves the trail of 8 units, is the one that the port
model passed, and a row of 2,016 pixels, 1,008 words, would leave it no
slack. Frames from 2,016 pixels on are therefore locked as at one lane, so
both lane counts keep one rule and the released join. Row 1 of a locked
frame waits at its first beat until the smoother owes at most 7 units.

Figures at two lanes
--------------------

S9 to S11 and the state skid move on ``advance``, and the queue takes words
after them, so the state latency stays 12 cycles, and 13 for a frame start
as the gates close (section Clock gating), within the bound of 13.

With every stream flowing, a line start waits only where the distance
exceeds its limit, after a frame of 2,016 pixels or more for the tail
flush, and at row 1 of a locked frame for the smoother. The lag after a
decrease from W_a to W_b is at most (W_a - W_b)/2 units, which a narrower
frame's rows carry behind the input, so row 1 of the narrower frame no
longer waits for the drain. Row 1 of a locked frame waits at most the
debt above 7 units that a wider frame or a lag leaves, by the rule of
section Smoother and drain at most (2,048 - W)/2 + 7 = 23 cycles, and the
first beat of a frame after a locked frame waits the 13 cycles of the tail
flush. The testbench checks the bound W/2 + 50 on every line of every run,
and the largest wait beyond W/2 in its runs at two lanes is 13 cycles,
the tail flush, with row 1 after every width decrease waiting no cycle
(section Line period). The shift bound does not change, because the
matcher reads the profile memories only and never makes the input wait
(section Row-profile port).

Drain, holds, reset, configuration and scan
-------------------------------------------

The drain reads two words a cycle, one in each macro, so the next frame's
row 0 writes find a port in every cycle. A hold of the filtered stream
stops a smoother behind the input, which then reads nothing, so the queue
empties at up to two words a cycle while the input goes on. The distance
grows until a line start finds it over its limit, and within a line
``write_hold`` stops the pipeline where the next word of its macro is not
free. After a hold the smoother catches up in the input's gaps and joins
the next locked frame at its row 1.

A reset of ``clk`` clears the queue, the write and release counts and the
row starts with the rest of the block, and the words in the queue are lost
with every other frame in flight. The reset lengths of section Resets do
not change, because the queue adds no handshake. A configuration swap works
as at one lane: the kernel coefficients load when the committing frame's
row 0, unit 0, moves from C11 to C12 on ``smooth``, and the commit stays
pending while the smoother is behind, at most the distance of 1,024 units
later than at the frame start, or longer while the filtered stream is held.
In scan shift the queue's registers are scan flip-flops of the eight chains
like every other, its leaf gates are open, and functional operation resumes
after a reset.

Departures from the port model
------------------------------

.. list-table:: RTL against the port model
   :header-rows: 1
   :widths: 22 39 39

   * - subject
     - port model
     - RTL
   * - write ports
     - any free port, both writes of a cycle may go to one macro
     - port B only, at most one write a macro, two a cycle
   * - full queue
     - reported as a failure
     - ``write_stop`` holds the smoother for a cycle
   * - releases
     - every word at its last read, out of order allowed
     - in order in each macro, the drain's middle row at once after its
       last column
   * - written check
     - in the cycle of the read
     - at issue, a cycle before the read, from the registered write count
   * - room for a word
     - at the input, exact
     - at S11, exact, registered a cycle early, counting the queued words
   * - distance
     - in words, at the input
     - in units, at S9
   * - after a locked frame, and the join
     - a fixed wait of 13 cycles, a simplified join
     - the tail flush and the join of section Smoother and drain
   * - row-1 starts
     - implicit
     - set from the frame record during row 0, a cycle before a read of
       row 1 behind the input

Clock tree of the derivative
----------------------------

The tree follows section Clock tree: the trunk from the south pin window to
a root buffer in the middle of the die, the five root gates in a row beside
it, and below the root each branch built from buffers with at most eight
sinks a cluster. The tree step moves a macro's clock only where its reads
lack 0.25 ns of setup slack, as in the 100 MHz grade, where none does. In
the 125 MHz grade the tap of the column profiles lay 1.4 mm from the macros
(design review, finding 35). In the derivative the step takes a tap only
from a clock net whose driver lies within 500 um of the macro's clock pin,
so a moved macro's new buffer and its tap stand near the macro, and where
no such tap gives the slack, delay cells go in front of the capture
registers' leaf gates as before.

The step reads that distance from ``MACRO_TAP_DISTANCE``, which only the
derivative sets, so the one-lane grades keep the tree of their release.

A macro that keeps its clock can still hang on a leaf buffer far from its
pins, because the tree builder places each leaf between its sinks and its
parent. With the tree of the one-lane block the derivative's column
profiles were clocked from 407 and 404 um away, and the two
scaled-difference memories, which share one leaf, from about 235 um. In the
derivative a macro whose clock driver lies farther than
``MACRO_DRIVER_DISTANCE`` (100 um) from its clock pins therefore gets a
buffer of its own (``sg13g2_buf_8``) beside them, legalized outside the
halo and fed by the old driver, which keeps the wire that the tree sized it
for (``flow/macro_clock_drivers.tcl``). This step runs before the macro
clocks are moved. The tree step's report ``4_macro_clocks.rpt`` gives the
driver of every macro clock pin and its distance, the Manhattan distance
from the driver's output to the pin.

.. list-table:: Macro clock drivers of release 2.1's two-lane layout
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - macro
     - driver after the tree
     - farthest pin
     - driver before
     - arrival, slow
   * - ``u_col_prof0``
     - leaf buffer of the tree
     - 60.5 um
     - 60.5 um
     - 2.017 ns
   * - ``u_col_prof1``
     - leaf buffer of the tree
     - 64.5 um
     - 64.5 um
     - 2.022 ns
   * - ``u_row_prof``
     - leaf buffer of the tree
     - 48.2 um
     - 48.2 um
     - 1.684 ns
   * - ``u_sd_line0``
     - ``macro_clock_driver_0``
     - 46.0 um
     - 248.0 um
     - 2.018 ns
   * - ``u_sd_line1``
     - ``macro_clock_driver_1``
     - 51.8 um
     - 245.7 um
     - 2.018 ns
   * - ``u_st_line0``
     - leaf buffer of the tree
     - 58.8 um
     - 58.8 um
     - 1.812 ns
   * - ``u_st_line1``
     - leaf buffer of the tree
     - 60.7 um
     - 60.7 um
     - 2.188 ns

The table comes from the tree step's report and log in the release run of
release 2.1 (run ``release_2_1_lanes2``). How many macros get a driver
depends on the tree: the first two-lane layouts gave the column profiles and
both scaled-difference memories one each. Every read of the release layout
kept 1.449 to 2.015 ns of setup slack after the tree, so no macro clock was
moved ahead of its capture registers and no tap was taken. On the first
layout, of the RTL with every frame locked, the buffers made the macro
clocks about 0.1 ns later in the tree step's estimate. The trunk has three
repeaters over 1,478 um to the root at (1,377.60, 914.76) um.
