Lane count from the first synthesis
===================================

The same RTL (commit 63bf66b) was synthesized at both lane counts with the flow's synthesis script,
the slow-corner libraries and the functional constraints. Counts include the seven macros.

==========  ==========  =========  ====================  ========================
``LANES``   Cells       Registers  Standard-cell area    Estimated slack at 10 ns
==========  ==========  =========  ====================  ========================
2           38,785      7,680      672,403 um2           +0.08 ns
1           28,979      6,755      535,228 um2           +0.02 ns
==========  ==========  =========  ====================  ========================

The planned size is about 30,000 cells, and the requirements accept one or two lanes. One lane comes
nearest the plan (1,021 cells under it, against 8,785 over it with two), so the top's ``LANES``
default is 1 from commit 4cd4088 on. The second lane costs mostly its multipliers and the window
arithmetic, while the tables, line memories, profile unit and matcher are shared, which is why the
register count falls by only 925.

At one lane a line takes W + 1 cycles with every stream flowing and a state beat leaves 13 cycles
after its raw beat, exactly on the bound. Two lanes stay supported: ``make sim-lanes2`` runs the
throughput, matcher and model runs on a copy of the top with ``LANES = 2`` (latency 12 cycles,
line overhead 2).
