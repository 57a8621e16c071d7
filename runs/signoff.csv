name,figure,value
kediri_dce,bench_cycles,29890
kediri_dce,bench_flush_latency_max_cycles,22
kediri_dce,bench_input_bytes_per_kcycle,999
kediri_dce,cell_area_um2,446422
kediri_dce,core_area_um2,3.1244e+06
kediri_dce,die_area_um2,3.26503e+06
kediri_dce,excepted_endpoints,40
kediri_dce,exceptions,6
kediri_dce,hold_slack_ns,-0.068149
kediri_dce,max_delays_ns,8
kediri_dce,period_ns,8.333
kediri_dce,power_mw,52.3835
kediri_dce,setup_slack_ns,-1.41313
kediri_dce,synth_cells,16479
kediri_dce,timed_endpoints,17464
kediri_dce,wire_length_um,2.3749e+06
