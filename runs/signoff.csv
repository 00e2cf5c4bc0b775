name,figure,value
dbf_stitcher,bench_cycles,3051
dbf_stitcher,bench_latency_max_cycles,15
dbf_stitcher,bench_picture_segments_per_kcycle,492
dbf_stitcher,bench_segments_per_kcycle,501
dbf_stitcher,bench_window_end_ns,2767
dbf_stitcher,bench_window_start_ns,370
dbf_stitcher,cell_area_um2,19021.3
dbf_stitcher,core_area_um2,66664
dbf_stitcher,die_area_um2,67815
dbf_stitcher,excepted_endpoints,20
dbf_stitcher,exceptions,5
dbf_stitcher,hold_slack_ns,0.006126
dbf_stitcher,max_delays_ns,1
dbf_stitcher,period_ns,1
dbf_stitcher,power_mw,129.107
dbf_stitcher,setup_slack_ns,0.004739
dbf_stitcher,synth_cells,95483
dbf_stitcher,timed_endpoints,131132
dbf_stitcher,wire_length_um,2.0017e+06
dbf_stitcher_late,bench_cycles,3051
dbf_stitcher_late,bench_latency_max_cycles,15
dbf_stitcher_late,bench_picture_segments_per_kcycle,492
dbf_stitcher_late,bench_segments_per_kcycle,501
dbf_stitcher_late,bench_window_end_ns,2767
dbf_stitcher_late,bench_window_start_ns,370
dbf_stitcher_late,cell_area_um2,19025.2
dbf_stitcher_late,core_area_um2,66664
dbf_stitcher_late,die_area_um2,67815
dbf_stitcher_late,excepted_endpoints,20
dbf_stitcher_late,exceptions,5
dbf_stitcher_late,hold_slack_ns,0.006126
dbf_stitcher_late,max_delays_ns,1
dbf_stitcher_late,period_ns,1
dbf_stitcher_late,power_mw,129.139
dbf_stitcher_late,setup_slack_ns,0.004552
dbf_stitcher_late,synth_cells,96322
dbf_stitcher_late,timed_endpoints,131132
dbf_stitcher_late,wire_length_um,2.00302e+06
