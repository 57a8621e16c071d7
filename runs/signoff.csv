name,figure,value
kediri_dce,bench_cycles,29890
kediri_dce,bench_flush_latency_max_cycles,22
kediri_dce,bench_input_bytes_per_kcycle,999
kediri_dce,cell_area_um2,454694
kediri_dce,core_area_um2,3.1244e+06
kediri_dce,die_area_um2,3.26503e+06
kediri_dce,die_aspect,2.00019
kediri_dce,excepted_endpoints,38
kediri_dce,exceptions,6
kediri_dce,hold_slack_ns,0.050578
kediri_dce,max_delays_ns,8
kediri_dce,period_ns,8.333
kediri_dce,power_mw,51.7653
kediri_dce,setup_slack_ns,0.181007
kediri_dce,synth_cells,14505
kediri_dce,timed_endpoints,17779
kediri_dce,wire_length_um,2.23606e+06
kediri_dce-a1,bench_cycles,29890
kediri_dce-a1,bench_flush_latency_max_cycles,22
kediri_dce-a1,bench_input_bytes_per_kcycle,999
kediri_dce-a1,cell_area_um2,454694
kediri_dce-a1,core_area_um2,3.1244e+06
kediri_dce-a1,die_area_um2,3.26503e+06
kediri_dce-a1,die_aspect,2.00019
kediri_dce-a1,excepted_endpoints,38
kediri_dce-a1,exceptions,6
kediri_dce-a1,hold_slack_ns,0.040626
kediri_dce-a1,max_delays_ns,8
kediri_dce-a1,period_ns,8.333
kediri_dce-a1,power_mw,51.7701
kediri_dce-a1,setup_slack_ns,0.180699
kediri_dce-a1,synth_cells,14387
kediri_dce-a1,timed_endpoints,17773
kediri_dce-a1,wire_length_um,2.23862e+06
kediri_dce-revb,bench_cycles,29890
kediri_dce-revb,bench_flush_latency_max_cycles,22
kediri_dce-revb,bench_input_bytes_per_kcycle,999
kediri_dce-revb,cell_area_um2,455619
kediri_dce-revb,core_area_um2,3.1244e+06
kediri_dce-revb,die_area_um2,3.26503e+06
kediri_dce-revb,die_aspect,2.00019
kediri_dce-revb,eco_changed_cells,131
kediri_dce-revb,excepted_endpoints,38
kediri_dce-revb,exceptions,6
kediri_dce-revb,hold_slack_ns,0.049618
kediri_dce-revb,max_delays_ns,8
kediri_dce-revb,period_ns,8.333
kediri_dce-revb,power_mw,51.8771
kediri_dce-revb,setup_slack_ns,0.131086
kediri_dce-revb,synth_cells,14387
kediri_dce-revb,timed_endpoints,17773
kediri_dce-revb,wire_length_um,2.24547e+06
