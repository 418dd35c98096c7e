Hand-off constraints and timing views
=====================================

The block is handed off with one SDC file for each mode, ``maxixe_tnr_func.sdc`` and
``maxixe_tnr_scan_shift.sdc``, in place of the single functional file that was copied from
``constraints/`` without its driving cells. That file still sourced the sign-off command's SDC
procedures for its port delays, which no chip timer can read. ``make views`` now writes both files in a
session of the layout program on the database after the ECO rounds and its SPEF, with the slow,
typical and fast Liberty loaded as three corners. The session sources the mode's own constraints
after the clock tree, so that each port delay refers to a register's clock pin
(``-reference_pin``), and writes the constraints back as plain SDC. The Liberty views are written
as before, one corner a session, from the new functional file without its driving cells.

Each file begins with comment lines that give the reference pin of each clock and its clock
arrival, early and late, at every corner (``# reference CLOCK PIN`` and ``# arrival CLOCK CORNER
EARLY LATE``). Sign-off counts a ``-max`` delay from the late arrival and a ``-min`` delay from the
early one, for outputs as for inputs, without reconvergence credit. A delay counted from the clock
port is therefore the budget plus that arrival for an input, and the budget less it for an output.

The clock ports carry no driving cell in the hand-off files. The chip's clock tree drives them, and
a cell there would enter the stated arrivals and every arc of the timing models. Data inputs keep
the project's ``sg13g2_buf_4``, without the library name that the timer writes, so that one file
serves every corner.

Reference pins
--------------

With every corner loaded the sign-off procedure picks the register nearest the mean arrival at all three
corners at once. The sign-off run picked one pin for each corner. The gap below is the difference
of arrivals between the two pins under sign-off's conditions (its own parasitics and clock-port
drivers), which moves every port slack by that amount.

=====  ======================================  ======  ===============  ===============  ============
clock  reference pin                           corner  early, late ns   gap to sign-off  from mean
=====  ======================================  ======  ===============  ===============  ============
clk    ``u_matcher.ring[54][15]$_DFF_P_/CLK``  slow    1.6241, 1.7951   -4.4, -4.9 ps    -4.7 ps
                                               typ     1.0469, 1.1571   +2.3, +2.6 ps    +2.5 ps
                                               fast    0.7142, 0.7894   +5.2, +5.8 ps    +5.5 ps
pclk   ``u_apb_bridge.req_addr[3]$_DFFE_PP_``  slow    1.8421, 2.0360   +3.9, +4.3 ps    +2.8 ps
       ``/CLK``                                typ     1.1663, 1.2890   +1.6, +1.7 ps    +3.2 ps
                                               fast    0.7907, 0.8739   +1.6, +1.8 ps    +3.2 ps
=====  ======================================  ======  ===============  ===============  ============

The stated arrivals are those of the hand-off parasitics with ideal clock ports. One file for each
mode thus costs at most 5.8 ps against sign-off's own choice at any corner.

Checks
------

``make check-handoff-timing HANDOFF_SIGNOFF=build/signoff/fourth`` compares the views with the
fourth whole sign-off run. Sign-off reports the worst path of each endpoint in its ``sta.tsv``, so
an input port's slack is taken over the endpoints whose worst path starts there. The readback
times the same pairs of port and endpoint in OpenSTA, the sign-off timer, on the hand-off netlist
and the kit's Liberty, in three sessions for each mode and corner: under sign-off's conditions, with
the clock ports ideal, and as handed off with ``maxixe_tnr.spef``. The timing models are checked
at slow and fast in a top that holds one instance of the model, with every port delay turned into
one at the clock port by the stated arrivals.

=====================================  =========  ===============================================
comparison                             tolerance  reason
=====================================  =========  ===============================================
sign-off conditions, less the pin gap  1 ps       the same timer, parasitics and drivers
reference-pin gap                      10 ps      twice the largest gap measured
as handed off                          200 ps     the hand-off SPEF moves the long port nets by
                                                  up to 156 ps
clock-port delays, flat                1 ps       the conversion must be exact in the sign-off
                                                  timer
model against the flat block, in the   3 ps       both in the layout program, which wrote the
layout program, without drivers                   model
model in a top against the flat block  25 ps      see below
stated arrival against the readback    1 ps
=====================================  =========  ===============================================

Every port delay of sign-off's ``effective.sdc`` must also be in the hand-off file with the same
value, clock and side, and the other way round. The check fails on any miss, on a file it cannot
read, on a line it cannot parse, and on a port that either side times and the other does not.

Results
-------

Worst differences of port slack, in ns, from the run of the views listed above (SDC sha256
053b3dc5af7c4d82 and c88026bdc5cbc508, models 94f3ea5366380244 and 92776e50be250e40):

==========  ======  ===================  ====================  ====================  ====================
mode        corner  sign-off conditions  clock ports ideal     hand-off parasitics   as handed off
==========  ======  ===================  ====================  ====================  ====================
func        slow    -0.0049              +0.0055               +0.1558 shift_x[5]    +0.1510 shift_x[5]
func        typ     +0.0026              +0.0033               +0.0294 shift_x[5]    +0.0320 shift_x[5]
func        fast    +0.0058              +0.0020               -0.0527 s_raw_tready  -0.0470 s_raw_tready
scan_shift  slow    +0.0049              -0.0326 scan_out[0]   +0.1558 shift_x[5]    +0.1510 shift_x[5]
scan_shift  typ     +0.0026              -0.0207 scan_out[0]   +0.0294 shift_x[5]    -0.0385 scan_out[0]
scan_shift  fast    +0.0058              -0.0129 scan_out[0]   -0.0615 scan_out[7]   -0.0566 scan_out[0]
==========  ======  ===================  ====================  ====================  ====================

Under sign-off's conditions every port matches sign-off to within 0.1 ps once the reference-pin
gap is taken off. Leaving the clock ports ideal moves the functional ports by at most 5.5 ps, and
``scan_out[0]`` in scan shift by up to 33 ps, because that chain ends on a ``pclk`` register and
the two clock ports lose different driver delays. The rest comes from the parasitics. Sign-off
extracts each corner afresh and scales the capacitance by 1.12 at slow and 0.88 at fast, while the
hand-off SPEF is the flow's single extraction. On the long nets behind ``shift_x`` and ``shift_y``
(a ``sg13g2_buf_1`` output buffer through 0.42 and 0.55 ns of load-driven delay) the hand-off
SPEF gives 156 ps more setup slack at slow.

==========  ====================  ====================  =====================  ====================
corner      clock-port delays     model, own timer      model in a top         reset bounds
==========  ====================  ====================  =====================  ====================
slow        +0.0003               -0.0014               -0.0171 s_raw_tvalid   +1.8442 presetn
fast        -0.0001               -0.0018               -0.0162 s_raw_tvalid   +0.7901 presetn
==========  ====================  ====================  =====================  ====================

The models match the flat block to within 1.8 ps in the layout program. Read in OpenSTA with the
project's drivers, inputs behind a long net lose up to 17 ps of setup (``s_raw_tvalid`` has
0.106 pF of wire to its buffer), since the driver then sees the model's lumped pin capacitance in
place of the RC net. The two timers also choose differently among the conditional arcs of
``sg13g2_a22oi_1``, which takes up to 24 ps of hold from ``psel`` without drivers. Both keep the
model pessimistic. ``rst_n`` and ``presetn`` are not compared: their ``set_max_delay
-ignore_clock_latency`` cannot hold on a model whose recovery arcs contain the clock insertion, so
the model reads them 0.79 to 1.84 ns optimistic, and a chip must bound them with the insertion
taken off.

Findings on the layout program
------------------------------

The layout program times an output delay with a reference pin against the pin's capture arrival
(early for setup, late for hold) with reconvergence credit, where OpenSTA takes late for setup and
early for hold without it. Its readback of ``shift_x[5]`` hold at slow on sign-off's parasitics:

.. code-block:: text

   layout program   1.9266 reference pin   -0.0909 clock reconvergence pessimism   1.1480 slack
   OpenSTA          1.7431 reference pin    0.0000 clock reconvergence pessimism   1.2409 slack

Its outputs thus read up to 0.15 ns apart from sign-off, so the readback and the flat side of the
model check run in OpenSTA. The models it writes carry the derates in their setup and hold arcs but
not in their clock-to-output arcs: a chip must derate the model as the block's constraints do
(5% early and late), or its outputs read 0.11 to 0.16 ns optimistic at slow.

Neither trap of the closing notes shows in this version. A fast model written from constraints with
``sg13g2_buf_4`` on every input, the clock ports included, is identical to the delivered one. A fast
model written with the slow and fast corners loaded differs only in its ``minimum_period`` arcs,
which take the slow values (8.428 ns for 3.734 ns on ``clk``). The views are still written one
corner a session and without drivers.

Bad inputs
----------

``make check-handoff-timing-bad`` writes broken copies of the functional file
(``tests/cases/handoff_timing``) and passes only when the check fails on each with its message:

==================  ====================================  =========================================================
case                change                                check's first lines
==================  ====================================  =========================================================
``delay``           ``m_filt_tvalid`` setup output        ``the max output delay on m_filt_tvalid is 4.4, sign-off
                    delay 4.4 ns for 4.5 ns               had 4.5`` and ``m_filt_tvalid setup: 4.1751 ns ...,
                                                          +0.1000 beyond the reference-pin gap``
``unparsed``        ``set_clock_latency`` added           ``command 19: unparsed line: set_clock_latency -source
                                                          0.2 [get_clocks {clk}]``
``missing_port``    delays of ``s_raw_tlast`` left out    ``no max input delay on s_raw_tlast (missing port)``,
                                                          and the readback finds no path
``arrival``         stated late arrival of ``clk`` at     387 failures, ``clock-port delays slow: m_filt_tdata[0]
                    slow 0.1 ns later                     setup: 4.6055 ns against 4.5054 (+0.1002 ...)``
``wrong_corner``    the fast model read as the slow one   1,020 failures, ``model slow: m_filt_tdata[0] setup:
                                                          5.9224 ns against 4.5055 (+1.4169 ...)``
==================  ====================================  =========================================================

What was not checked
--------------------

Sign-off reports no port slack for 43 to 58 ports of each mode and corner (``paddr``,
``pwdata``, ``penable``, ``pwrite``, part of ``s_ref_tdata``), whose paths are never the worst of
their endpoint. They are compared only between the models and the flat block, in the functional
mode at slow and fast. The typical corner has no model. The ``minimum_period`` and pulse-width
arcs of the models, and the exceptions other than the reset bounds, are not compared. The hand-off
files keep the constraints' exceptions without their written reasons, which the timer does not
write back. The check reads OpenSTA 3.1.0 (``sta``), and a chip timer that reads output delays as
the layout program does will find output slacks up to 0.15 ns apart from these.

The views were later made for each corner and mode, with the derates in the models' arcs (run record
Timing views by corner).
