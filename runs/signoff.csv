name,figure,value
maxixe_tnr,bench_line_overhead_cycles,18
maxixe_tnr,bench_shift_cycles_per_row_col,1
maxixe_tnr,bench_state_latency_cycles,13
maxixe_tnr,bench_width_decrease_wait_cycles,0
maxixe_tnr,cell_area_um2,742351
maxixe_tnr,core_area_um2,4.58677e+06
maxixe_tnr,die_area_um2,4.71434e+06
maxixe_tnr,excepted_endpoints,5392
maxixe_tnr,exceptions,14
maxixe_tnr,hold_slack_ns,0.084173
maxixe_tnr,max_delays_ns,10
maxixe_tnr,period_ns,10
maxixe_tnr,power_mw,46.607
maxixe_tnr,setup_slack_ns,1.75266
maxixe_tnr,synth_cells,31542
maxixe_tnr,timed_endpoints,35072
maxixe_tnr,wire_length_um,2.32826e+06
maxixe_tnr_125,bench_line_overhead_cycles,18
maxixe_tnr_125,bench_shift_cycles_per_row_col,1
maxixe_tnr_125,bench_state_latency_cycles,13
maxixe_tnr_125,bench_width_decrease_wait_cycles,0
maxixe_tnr_125,cell_area_um2,746865
maxixe_tnr_125,core_area_um2,4.58677e+06
maxixe_tnr_125,die_area_um2,4.71434e+06
maxixe_tnr_125,excepted_endpoints,5392
maxixe_tnr_125,exceptions,14
maxixe_tnr_125,hold_slack_ns,0.082263
maxixe_tnr_125,max_delays_ns,8
maxixe_tnr_125,period_ns,8
maxixe_tnr_125,power_mw,58.4313
maxixe_tnr_125,setup_slack_ns,0.117195
maxixe_tnr_125,synth_cells,31589
maxixe_tnr_125,timed_endpoints,35072
maxixe_tnr_125,wire_length_um,2.32356e+06
maxixe_tnr_lanes2,bench_line_overhead_cycles,13
maxixe_tnr_lanes2,bench_shift_cycles_per_row_col,1
maxixe_tnr_lanes2,bench_state_latency_cycles,12
maxixe_tnr_lanes2,bench_width_decrease_wait_cycles,0
maxixe_tnr_lanes2,cell_area_um2,906674
maxixe_tnr_lanes2,core_area_um2,4.94068e+06
maxixe_tnr_lanes2,die_area_um2,5.06229e+06
maxixe_tnr_lanes2,excepted_endpoints,5462
maxixe_tnr_lanes2,exceptions,14
maxixe_tnr_lanes2,hold_slack_ns,0.077577
maxixe_tnr_lanes2,max_delays_ns,10
maxixe_tnr_lanes2,period_ns,10
maxixe_tnr_lanes2,power_mw,55.0126
maxixe_tnr_lanes2,setup_slack_ns,1.56693
maxixe_tnr_lanes2,synth_cells,42395
maxixe_tnr_lanes2,timed_endpoints,39010
maxixe_tnr_lanes2,wire_length_um,2.93244e+06
