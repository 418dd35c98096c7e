======================
Maxixe-TNR interface
======================

This document gives what is seen at the ports and registers of
``maxixe_tnr``. The arithmetic, the pipeline and the matcher behind them are
specified in the Maxixe-TNR specification.


Ports
=====

Every input path ends at a register, every output comes from a register,
and no path runs from an input port to an output port. Every
TREADY comes straight from a skid-buffer register. The budget column gives
the external delay of the port, the part of the period that belongs to the
logic outside the block, with 0 ns as the minimum for hold.

.. list-table:: Clock, reset and test
   :header-rows: 1
   :widths: 20 8 8 14 14 36

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - 10 ns to the first stage
     - core reset, low active
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - 10 ns to the first stage
     - APB bridge reset, low active
   * - ``test_mode``
     - in
     - 1
     - static
     - 2.0 ns
     - 1 bypasses the reset synchronizers and opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - static
     - 2.0 ns
     - 1 selects the scan input of every scan flop
   * - ``scan_in[7:0]``
     - in
     - 8
     - chain's clock
     - 2.0 ns
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - chain's clock
     - 2.0 ns
     - scan chain outputs, 0 while ``test_mode`` is 0

The test ports are static in functional operation. In scan shift every port
of the block has 10 ns of the 40 ns period outside it.

.. list-table:: Streams and shift, all on ``clk``
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - budget
     - meaning
   * - ``s_raw_tvalid``
     - in
     - 1
     - 4.0 ns
     - raw beat valid
   * - ``s_raw_tready``
     - out
     - 1
     - 4.0 ns
     - raw skid can take a beat
   * - ``s_raw_tdata``
     - in
     - 32
     - 4.0 ns
     - pixel 2k in [15:0], pixel 2k+1 in [31:16], u16 each
   * - ``s_raw_tuser``
     - in
     - 1
     - 4.0 ns
     - first beat of a frame
   * - ``s_raw_tlast``
     - in
     - 1
     - 4.0 ns
     - last beat of a line
   * - ``s_ref_tvalid``
     - in
     - 1
     - 5.5 ns
     - reference beat valid
   * - ``s_ref_tready``
     - out
     - 1
     - 5.5 ns
     - reference skid can take a beat
   * - ``s_ref_tdata``
     - in
     - 48
     - 5.5 ns
     - half h (0 for pixel 2k) in [24h+23:24h]: state u16.4 in
       [24h+19:24h], valid in [24h+20], zero in [24h+23:24h+21]
   * - ``s_ref_tuser``
     - in
     - 1
     - 5.5 ns
     - first beat of a frame
   * - ``s_ref_tlast``
     - in
     - 1
     - 5.5 ns
     - last beat of a line
   * - ``m_state_tvalid``
     - out
     - 1
     - 5.5 ns
     - state beat valid
   * - ``m_state_tready``
     - in
     - 1
     - 5.5 ns
     - DMA takes the state beat
   * - ``m_state_tdata``
     - out
     - 48
     - 5.5 ns
     - as ``s_ref_tdata``, valid bits 1, zero bits 0
   * - ``m_state_tuser``
     - out
     - 1
     - 5.5 ns
     - first beat of a frame
   * - ``m_state_tlast``
     - out
     - 1
     - 5.5 ns
     - last beat of a line
   * - ``m_filt_tvalid``
     - out
     - 1
     - 4.5 ns
     - filtered beat valid
   * - ``m_filt_tready``
     - in
     - 1
     - 4.5 ns
     - defect analysis takes the filtered beat
   * - ``m_filt_tdata``
     - out
     - 32
     - 4.5 ns
     - filtered pixel 2k in [15:0], 2k+1 in [31:16]
   * - ``m_filt_tuser``
     - out
     - 1
     - 4.5 ns
     - first beat of a frame
   * - ``m_filt_tlast``
     - out
     - 1
     - 4.5 ns
     - last beat of a line
   * - ``shift_x``
     - out
     - 7
     - 5.5 ns
     - horizontal shift, two's complement, -32 to +32
   * - ``shift_y``
     - out
     - 7
     - 5.5 ns
     - vertical shift, two's complement, -32 to +32
   * - ``shift_valid``
     - out
     - 1
     - 5.5 ns
     - one-cycle strobe, one per frame

.. list-table:: APB, all on ``pclk``, 10 ns budget
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``psel``
     - in
     - 1
     - select
   * - ``penable``
     - in
     - 1
     - access phase
   * - ``pwrite``
     - in
     - 1
     - 1 for a write
   * - ``paddr``
     - in
     - 12
     - byte address, bits [1:0] ignored
   * - ``pwdata``
     - in
     - 32
     - write data
   * - ``prdata``
     - out
     - 32
     - read data, valid with ``pready``
   * - ``pready``
     - out
     - 1
     - access complete
   * - ``pslverr``
     - out
     - 1
     - access refused or failed, valid with ``pready``


Streams
=======

The raw and the reference stream are consumed in pairs: one ``advance`` of
the pipeline takes one beat of each, and the n-th reference beat of a frame
belongs to the n-th raw beat. Either input skid can hold up to two beats
ahead of the other, so the two TREADYs are not always equal.

Every wait of the block is taken at the input ports, before a beat is
accepted, so an accepted beat is never held back by anything but the other
input stream and the outputs. An input TREADY is low:

* while the ``clk`` domain is in reset,
* after idle until the pipeline clocks run, so TREADY rises at the second
  edge after the cycle of the first valid input,
* between frames while CTRL.ENABLE is 0,
* for the first beat of a frame while the smoother is still taking the
  previous frame in step with the input, about 13 cycles after a frame
  2,016 pixels wide or wider,
* for the first beat of row 1 of such a frame while the smoother still
  owes more than 7 units of earlier frames,
* for the first beat of any other line while the smoother is further
  behind the input than the state line memories hold (Maxixe-TNR
  specification, sections Input permission and Smoother and drain),
* while its skid holds two beats.

Except for the last, these waits fall on a line's first beat, so an
accepted beat never waits inside the block for a beat that is refused. At
``LANES`` = 2 a frame's first beat accepted in the cycle in which the
pipeline clocks stop is the exception. The wait after idle until the
pipeline clocks run then falls on the frame's second beat, and the first
beat's state leaves after 13 cycles (Maxixe-TNR specification, section
Clock gating).

ENABLE is sampled only where a frame would start. A frame in progress always
completes, with its state and filtered beats, its drain and its strobe, and
with ENABLE at 0 no further frame start is accepted and no beat is dropped.
A beat that was accepted between frames before ENABLE fell waits in its skid
until ENABLE is set again. A frame that starts after ENABLE has been 0 in
any cycle since the previous frame start, or since the reset, is a first
frame. Within a line an input gap on either stream stops the whole pipeline
and the state stream. It stops the filtered stream too where the smoother
takes the rows in step with the input, and elsewhere the filtered stream
uses the gap to catch up.

The block follows its own counters from the active width and height. A frame
starts at a pair whose raw TUSER is 1. While no frame is open and ENABLE is
1, pairs without raw TUSER are accepted from both inputs and dropped.

Each framing check judges a beat once, in the cycle in which the pipeline
takes it from the skid head (at ``LANES`` = 1 with the beat's second pixel),
and sets its STATUS bit on the next ``clk`` edge. A beat that waits in a skid
behind a stall sets no bit until it is taken.

.. list-table:: Framing checks
   :header-rows: 1
   :widths: 44 56

   * - condition
     - result
   * - pair without raw TUSER while no frame is open
     - dropped, STATUS.RAW_FRAMING set; the reference checks do not judge it
   * - raw TUSER or TLAST inside a frame that disagrees with the counters
     - STATUS.RAW_FRAMING set, processing continues on the counters
   * - reference TUSER or TLAST that disagrees with the counters
     - STATUS.REF_FRAMING set, processing continues
   * - reference TUSER or TLAST that differs from the raw beat's
     - STATUS.REF_MISMATCH set, processing continues

The state and filtered streams carry TUSER on a frame's first beat and TLAST
on each line's last beat from the counters, so they are always well formed.
State beats leave in the order of the raw beats. The filtered stream carries
the rows of each frame in order, the frame's last row after the frame in the
drain, and frame after frame. With every stream flowing it carries row y
while row y+1 enters. After a width decrease, or while it was held, the
filtered stream lags the input by up to the storage of the state line
memories, 2,048 pixels less the frame's width at ``LANES`` = 1, and catches
up in the input's gaps. A held filtered output then stops the input only when
that storage is full, and for frames 2,016 pixels wide or wider at once.

``shift_valid`` pulses once for every frame, in frame order, and
``shift_x`` and ``shift_y`` change only together with it. They hold their
value until the next strobe and are 0 after reset. The time of each strobe
is given in the Maxixe-TNR specification, section Strobe.


APB
===

The bridge follows the APB protocol with wait states. Every access crosses
to ``clk``, is performed there and returns, so ``pready`` stays low for the
time given in the Maxixe-TNR specification, section Crossing. PREADY is
registered and high for one cycle, with PSLVERR and, for a read, PRDATA
valid in that cycle. The bridge starts each access in its setup phase and
does not need ``penable``. A read returns the value at the ``clk`` edge at
which the access is performed, before any update at that edge, and a write
takes effect at that edge.

A refused access completes with PSLVERR at 1, changes nothing, and returns 0
as read data. Reads of mapped addresses are refused only while the ``clk``
domain is in reset.


Registers
=========

Addresses are byte addresses, and ``paddr[1:0]`` is ignored. Shadow
registers read back the shadow value, never the active copy. Write data
above a field is ignored and reads back as 0. Writes to read-only registers
and to STATUS bits [1:0] are ignored and complete without error.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 16 14 12 14 34

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x000
     - ID
     - [31:0]
     - RO
     - 0x4D580101
     - 0x4D580100 plus ``LANES``, the reset value being that of the built
       ``LANES`` = 1
   * - 0x004
     - CTRL
     - [0] ENABLE
     - RW
     - 0
     - 1 lets the next frame start, sampled only where a frame would start
   * -
     -
     - [1] COMMIT
     - W1, RO
     - 0
     - writing 1 requests a commit, reads 1 while it is pending
   * - 0x008
     - STATUS
     - [0] COMMIT_PENDING
     - RO
     - 0
     - a commit is pending
   * -
     -
     - [1] FRAME_ACTIVE
     - RO
     - 0
     - a frame is open, from its first unit until its last state beat
       has been accepted
   * -
     -
     - [8] RAW_FRAMING
     - W1C
     - 0
     - raw framing error seen
   * -
     -
     - [9] REF_FRAMING
     - W1C
     - 0
     - reference framing error seen
   * -
     -
     - [10] REF_MISMATCH
     - W1C
     - 0
     - reference flags differ from raw flags
   * - 0x00C
     - WIDTH
     - [11:0]
     - RW shadow
     - 2048
     - frame width W, even, 128 to 2,048
   * - 0x010
     - HEIGHT
     - [11:0]
     - RW shadow
     - 2048
     - frame height H, 128 to 2,048
   * - 0x014
     - MOTION_SHIFT
     - [3:0]
     - RW shadow
     - 0
     - right shift of the motion measure before the weight index
   * - 0x018
     - KERNEL_C0
     - [11:0]
     - RW shadow
     - 1024
     - centre coefficient, u2.10
   * - 0x01C
     - KERNEL_C1
     - [11:0]
     - RW shadow
     - 0
     - edge-neighbour coefficient, u2.10
   * - 0x020
     - KERNEL_C2
     - [11:0]
     - RW shadow
     - 0
     - corner coefficient, u2.10
   * - 0x024
     - FRAME_COUNT
     - [15:0]
     - RO
     - 0
     - frames whose last state beat has been accepted, wraps
   * - 0x028
     - LAST_SHIFT
     - [6:0], [14:8]
     - RO
     - 0
     - ``shift_x`` and ``shift_y`` of the last strobe
   * - 0x100 + 4i
     - GAIN[i], i = 0 to 31
     - [15:0]
     - RW shadow
     - 4096
     - noise gain for pixels with P[15:11] = i, u4.12
   * - 0x180 + 4i
     - WEIGHT[i], i = 0 to 31
     - [8:0]
     - RW shadow
     - 256
     - recursion weight for weight index i, u1.8

Active copies reset to the same values as the shadow registers.

.. list-table:: Refused accesses
   :header-rows: 1
   :widths: 40 60

   * - access
     - refused when
   * - read or write of an unmapped address
     - always
   * - write of WIDTH
     - bits [11:0] are odd, below 128 or above 2,048
   * - write of HEIGHT
     - bits [11:0] are below 128 or above 2,048
   * - write of any shadow register
     - a commit is pending
   * - write of CTRL with COMMIT = 1
     - a commit is pending, and ENABLE is not written either
   * - any access
     - its request reaches ``tnr_regs`` while the ``clk`` domain is in
       reset

A CTRL write with COMMIT at 0 while a commit is pending writes ENABLE and
completes without error.


Where requests meet
===================

Registers and commit
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - shadow write while a commit is pending
     - refused, the shadow keeps its value
   * - shadow write performed at the edge at which the last active copy
       loads
     - refused, because the commit is still pending before that edge
   * - CTRL write with COMMIT at 1, performed at the edge at which a frame
       start is accepted without a pending commit
     - that frame does not take the commit, the next frame start does
   * - CTRL write of ENABLE at the edge at which a frame starts
     - the flow controller sees the new value from the next cycle
   * - CTRL.COMMIT written while ENABLE is 0
     - pending until a frame start is accepted after ENABLE is set
   * - W1C write of a STATUS bit at the edge at which a framing check sets
       it
     - the bit stays set
   * - read of STATUS, FRAME_COUNT or LAST_SHIFT at the edge of an update
     - returns the value before the update

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - read and write of one address of a line memory in one cycle
     - never happen (Maxixe-TNR specification, section Line memories)
   * - profile read-modify-write and matcher reads on one column-profile
       macro
     - never meet, because the matcher reads a column macro only while the
       row band of the frame that owns it has ended and the next frame's
       band, which writes the other macro, has not started
   * - read and write of one address of a column-profile macro in one
       cycle
     - never happen, because a column word is written a fixed number of
       cycles after it is read and read again only a line later
   * - row-profile write and vertical search read on ``u_row_prof`` in one
       cycle
     - the write goes in the cycle after its request and the search read
       waits one cycle. A frame's search reads only the previous frame's
       slot and ends at least 31 lines before the frame does, so no write
       meets an entry that a search still needs
   * - state write and smoother reads on one state line macro
     - a write goes only to a word that the smoother has read for the last
       time, and a read only to a word written at an earlier edge. Where the
       smoother reads port B, the write waits one cycle
   * - drain of frame f and the rows of frame f+1 on the state line memories
     - a line of frame f+1 starts only while the smoother's distance behind
       the input fits the state line memories, and a word that would still
       land on an unreleased one, after a hold of the filtered stream, waits
       in S11 until the smoother releases it
   * - smoother behind the input and row 1 of a frame 2,016 pixels wide or
       wider
     - row 1's first beat is refused at the input ports until the smoother
       owes at most 7 units, so it reaches the smoother as it waits for it
   * - kernel commit while the smoother works on the previous frame
     - the kernel loads when the smoother starts the new frame's row 0, after
       every unit of the previous frame has passed the multipliers, and the
       commit stays pending until then, at most the smoother's lag later
   * - searches of frame f and of frame f+1
     - never overlap, because both searches of a frame end before its last
       beat, so every frame gets its own strobe in frame order

Resets
------

A reset of the ``clk`` domain drops every beat in the skids and the
pipeline. Output TVALIDs are low from the assertion on, and no beat is
accepted until the reset has ended and ENABLE has been set again. A reset of
the bridge does not touch the streams.

.. list-table:: APB access across ``rst_n``
   :header-rows: 1
   :widths: 56 44

   * - edge that launches the access
     - outcome
   * - before ``rst_n`` falls
     - completed without error if it was performed before the fall,
       otherwise PSLVERR, and the reset clears its effect in both cases
   * - while ``rst_n`` is low, at least 3 ``clk`` cycles before it rises
     - PSLVERR, no effect
   * - from 3 ``clk`` cycles before the rise to 2 ``clk`` cycles after it
     - PSLVERR with no effect, or performed normally
   * - 2 ``clk`` cycles or more after the rise
     - performed normally

An access whose setup phase starts in the first ``pclk`` cycle after
``rst_n`` rises is therefore always performed.

.. list-table:: APB access across ``presetn``
   :header-rows: 1
   :widths: 56 44

   * - access
     - outcome
   * - in flight, its request already in ``tnr_regs``
     - performed once, its APB transfer abandoned
   * - in flight, its request not yet in ``tnr_regs``
     - dropped, its APB transfer abandoned
   * - setup phase while ``presetn`` is low
     - PREADY, PSLVERR and PRDATA stay 0
   * - setup phase within 3 ``pclk`` cycles after ``presetn`` rises
     - waits with PREADY low, then performed normally
