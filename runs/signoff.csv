name,figure,value
maxixe_tnr,bench_line_overhead_cycles,1
maxixe_tnr,bench_shift_cycles_per_row_col,1
maxixe_tnr,bench_state_latency_cycles,13
maxixe_tnr,bench_width_decrease_wait_cycles,1793
maxixe_tnr,cell_area_um2,700525
maxixe_tnr,core_area_um2,4.58677e+06
maxixe_tnr,die_area_um2,4.71434e+06
maxixe_tnr,excepted_endpoints,5070
maxixe_tnr,exceptions,14
maxixe_tnr,hold_slack_ns,0.064019
maxixe_tnr,max_delays_ns,10
maxixe_tnr,period_ns,10
maxixe_tnr,power_mw,29.8439
maxixe_tnr,setup_slack_ns,1.57707
maxixe_tnr,synth_cells,29171
maxixe_tnr,timed_endpoints,33178
maxixe_tnr,wire_length_um,2.2018e+06
