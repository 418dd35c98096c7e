name,figure,value
maxixe_tnr,bench_line_overhead_cycles,18
maxixe_tnr,bench_shift_cycles_per_row_col,1
maxixe_tnr,bench_state_latency_cycles,13
maxixe_tnr,bench_width_decrease_wait_cycles,0
maxixe_tnr,cell_area_um2,749501
maxixe_tnr,core_area_um2,4.58677e+06
maxixe_tnr,die_area_um2,4.71434e+06
maxixe_tnr,excepted_endpoints,5392
maxixe_tnr,exceptions,14
maxixe_tnr,hold_slack_ns,0.122631
maxixe_tnr,max_delays_ns,10
maxixe_tnr,period_ns,10
maxixe_tnr,power_mw,28.3423
maxixe_tnr,setup_slack_ns,1.71683
maxixe_tnr,synth_cells,31566
maxixe_tnr,timed_endpoints,35072
maxixe_tnr,wire_length_um,2.34583e+06
