Release 1.0.1
=============

Release 1.0.1 is built from commit 07ea2db. Against release 1.0 (2d525a6) it adds the timing views
of each corner and mode (run record Timing views by corner), the attempt to give the mutant check's
set-aside proof its time (run record Mutant runs), the listing of the line wait after a width
decrease as a miss, and a corrected comment in the power grid script. The RTL, the constraints and
the flow's settings are those of release 1.0.

Whole run of a clean checkout
-----------------------------

``make signoff`` in a fresh clone of 07ea2db, with ``build/`` empty and the default 12 jobs for the
sign-off run, rebuilt every stage in 42 minutes and ended with exit 0 (run ``release_1_0_1``). The
final DEF is byte for byte the one of release 1.0's clean build, and the layout picture drawn from
it is the committed one byte for byte. The hand-off views equal those from which the run record
Timing views by corner took its figures. The sign-off run passed every check:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 588 s
           note: all: set aside by rule, without proof, and redrawn: 25. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: nothing fails under the pending row maxixe_tnr:mutants:all in signoff 1.6d: remove the row if its fault is mended
   PASS  lvs          11 of 11 items passed, 855 s
   PASS  drc          3 of 3 items passed, 902 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS maxixe_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +1.577 ns at the slow corner, hold +0.064 ns at the fast corner, 29,171 cells synthesized,
die 4,714,336 um2, coverage 99.3% of lines and 99.1% of branches, mutants 87% and 75%, IR drop
0.0385%, 29.84 mW, 0 router violations. These equal release 1.0's figures. ``runs/signoff.csv``
gained the new testbench figure ``bench_width_decrease_wait_cycles`` (1,793, from the model case
2,048 to 256) and is otherwise unchanged.

This time the mutant check's proof of survivor 25 ended within its limit, so the figure over all
modules reached 26 of 30 and the run passed, with the note above on the pending row. The row stays,
because the same files were cut in five of six calls (run record Mutant runs). The project's own
checks passed on the build, and each bad input failed as it must: ``SCAN PASS`` (8 chains, 6,754
flops), ``XCHECK PASS``, ``POWER PASS`` (idle 6.23% of the sustained run, limit 15%),
``FLOORPLAN PASS``, ``HANDOFF PASS`` for the slow, typical and fast SPEF, and
``check-handoff-timing: passed`` with the nominal views failing it (1,579 failures).

Worst paths
-----------

From the run's timing reports (``setup.rpt`` and ``hold.rpt`` of each mode and corner, which give
the five worst paths of each group, and ``sta.tsv``, which gives the worst path of every endpoint).
Slacks in ns.

Setup, func, slow corner:

===================================  ==============================  ====================================  ======
start                                end                             bounded by                            slack
===================================  ==============================  ====================================  ======
``u_col_prof1.u_macro`` A_DOUT[3]    ``u_matcher.capture_a1[3]``     macro clock to output, 7.865 ns       +1.577
``u_col_prof1.u_macro`` A_DOUT[0]    ``u_matcher.capture_a1[0]``     the same                              +1.582
``u_col_prof1.u_macro`` A_DOUT[1]    ``u_matcher.capture_a1[1]``     the same                              +1.583
``u_col_prof1.u_macro`` A_DOUT[2]    ``u_matcher.capture_a1[2]``     the same                              +1.584
``u_col_prof1.u_macro`` A_DOUT[10]   ``u_matcher.capture_a1[10]``    the same                              +1.585
===================================  ==============================  ====================================  ======

The five worst are bits of one capture register. The worst endpoints of the next groups are the
other column-profile reads (``capture_a0[31]`` +1.586, ``capture_b1[2]`` +1.587, ``capture_b0[23]``
+1.595), the matcher's vertical term (``u_matcher.v_slot`` through 44 gates of select and sum into
``v_term_mid[16]``, +1.601), the noise-gain product (``gain[10]`` into ``product_high[27]``,
+1.686), and the profile unit's and the smoother's macro reads (+1.695 to +1.708). The worst path:

.. code-block:: text

   1.7707 ^ u_col_prof1.u_macro/A_CLK (RM_IHPSG13_2P_1024x32_c2_bm_bist)
   7.8650    9.6357 ^ u_col_prof1.u_macro/A_DOUT[3] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
   0.0004    9.6361 ^ u_matcher.capture_a1[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)
            11.7945 ^ u_matcher.capture_a1[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  -0.3000   11.4945   clock uncertainty
   0.0440   11.5386   clock reconvergence pessimism
  -0.3254   11.2132   library setup time
             1.5771   slack (MET)

Hold, fast corner, the same five paths in func and in scan_shift:

========================================  =====================================  ==============================  ======
start                                     end                                    bounded by                      slack
========================================  =====================================  ==============================  ======
``u_smoother.compute_tag[9][7]``          ``u_st_line1.u_macro`` A_ADDR[6]       macro hold time, 0.310 ns       +0.064
``u_motion.g_write_single.``              ``u_sd_line1.u_macro``                 macro hold time                 +0.067
``scaled_previous[12]``
``u_motion.g_write_single.``              ``u_sd_line0.u_macro``                 macro hold time                 +0.067
``scaled_previous[12]``
``u_smoother.compute_tag[9][5]``          ``u_st_line1.u_macro``                 macro hold time                 +0.067
``u_smoother.compute_tag[9][3]``          ``u_st_line1.u_macro``                 macro hold time                 +0.068
========================================  =====================================  ==============================  ======

The worst hold paths of ``pclk`` end at ``pslverr`` (+0.165) and ``prdata[23]`` (+0.178), and the
reset distribution's worst removal check keeps +0.326.

Bounded crossings, func, slow corner, against the maximum delay of 10 ns with the clock latency
ignored:

====================  ====================================  ====================================  =========  ======
crossing              start                                 end                                   data path  slack
====================  ====================================  ====================================  =========  ======
``pclk`` to ``clk``   ``u_apb_bridge.u_reset_sync.stage2``  ``u_regs.u_bridge_sync.stage1``       1.207 ns   +8.440
``pclk`` to ``clk``,  ``u_apb_bridge.req_addr[4]``          ``u_regs.cmd_addr[4]``                1.214 ns   +8.467
request word
``clk`` to ``pclk``   ``u_regs.ack_slverr``                 ``u_apb_bridge.prdata[13]``           1.742 ns   +7.900
``rst_n``             ``rst_n``                             ``u_reset_sync.stage1``               0.483 ns   +9.305
                                                            RESET_B
``presetn``           ``presetn``                           ``u_apb_bridge.u_reset_sync.stage1``  0.203 ns   +9.547
                                                            RESET_B
====================  ====================================  ====================================  =========  ======

The data path of each crossing was read in OpenSTA on the run's netlist, its slow SPEF and its
effective constraints, which gave the same slacks as the run.

Runs outside the whole run
--------------------------

CI ran on clean clones of e870ed5 and of 406faf0 (the second with ``patience = 12`` in the clone
only), each with an empty home folder, and passed in 9.5 and 9.1 minutes. Its mutant check set the
survivor aside both times and took 359 and 342 s. Its run ``make sim-matcher`` gave the line wait
after the width decrease from 2,048 to 128: 1,921 cycles at one lane and 961 at two (``FIGURE
width_decrease_wait_cycles``, run ``sim_matcher``). Commits after 07ea2db change only documents
and records.

Outcome
-------

=================================  =====================  ========================================
Run                                Verdict                Mutants over all modules
=================================  =====================  ========================================
clean checkout of 07ea2db          SIGNOFF PASS           26 of 30, survivor set aside
(``make signoff``)                 (29 checks)
=================================  =====================  ========================================

Release 1.0.1 is declared from 07ea2db on this run, which signs the block off from a clean checkout.
The mutant figure over all modules passed in this run but is cut in most calls on the same files,
so it stays listed in ``signoff/pending`` as a fault of the sign-off command, and a whole run of the
same commit can end SIGNOFF OPEN on it. The line bound after a width decrease is missed and listed
as the project's own pending item.
