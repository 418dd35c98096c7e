# Maxixe-TNR with two pixel lanes (LANES = 2), flat on IHP SG13G2 at 100 MHz: a derivative of the
# block in an outline of its own, derived as the requirements ask (3:2, 52% at floorplan); every
# other limit as for the one-lane block.

kind = "block"
kit = "ihp-sg13g2"
cells = 60000                  # ceiling: twice the planned 30,000

[limits]
ir_drop_pct = 2.0              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

[timing]
max_delay_ns = 10.0            # longest bound on a crossing or an asynchronous input

# clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# port budgets in functional mode, by interface

[[timing.port]]
name = ["s_raw_*"]             # correction block, adjacent
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["s_ref_*", "m_state_*", "shift_*"]   # frame-store DMA, across the die
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["m_filt_*"]            # defect analysis
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]   # static in functional operation
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# port budgets in scan shift: the tester's quarter of the 40 ns period

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads, every mode

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# goals

[[goal]]
figure = "macro_area_um2"      # all seven SRAMs placed: 6 x 264,167 + 263,945 um2
min = 1848000

[[goal]]
figure = "bench_line_overhead_cycles"   # cycles beyond width/lanes per line, no stalls
max = 50

[[goal]]
figure = "bench_state_latency_cycles"   # raw beat accepted to its state beat, no stalls
max = 13

[[goal]]
figure = "bench_shift_cycles_per_row_col"   # last pixel to shift strobe, over width + height
max = 70

[[goal]]
figure = "die_area_um2"        # outline at the derivative's RTL freeze: 2,755.62 x 1,837.08 um, 3:2, 52.0% at floorplan
max = 5062300
