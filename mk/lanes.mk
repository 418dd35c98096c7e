# The built configuration has one lane. Two lanes stay supported and are tested here, in a copy of
# the top with LANES = 2: the throughput figures, the matcher, and a narrow tall case in which a
# frame's vertical search overlaps the next frame's horizontal search.
LANES2_RUNS := +test=throughput +test=matcher +test=model +test=model:+case=narrow_tall

.PHONY: sim-lanes2
sim-lanes2:
	BENCH_LANES=2 tools/sim/bench.sh verilator $(LANES2_RUNS)
