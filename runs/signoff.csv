name,figure,value
rxe,bench_beat_rate_pct,100
rxe,bench_cycles,12848
rxe,bench_start_rate_mixed_pct,100
rxe,bench_start_rate_pct,100
rxe,bench_start_rate_tcp_pct,100
rxe,bench_start_rate_unsplit_pct,100
rxe,cell_area_um2,22187.6
rxe,core_area_um2,77083.5
rxe,die_area_um2,79511.3
rxe,excepted_endpoints,8
rxe,exceptions,4
rxe,hold_slack_ns,0.004395
rxe,max_delays_ns,0.7407
rxe,period_ns,0.7407
rxe,power_mw,160.333
rxe,setup_slack_ns,0.023655
rxe,synth_cells,103265
rxe,timed_endpoints,125510
rxe,wire_length_um,1.4176e+06
rxe_b0,bench_beat_rate_pct,100
rxe_b0,bench_cycles,12848
rxe_b0,bench_start_rate_mixed_pct,100
rxe_b0,bench_start_rate_pct,100
rxe_b0,bench_start_rate_tcp_pct,100
rxe_b0,bench_start_rate_unsplit_pct,100
rxe_b0,cell_area_um2,22503.4
rxe_b0,core_area_um2,77083.5
rxe_b0,die_area_um2,79511.3
rxe_b0,excepted_endpoints,8
rxe_b0,exceptions,4
rxe_b0,hold_slack_ns,0.00832
rxe_b0,max_delays_ns,0.7407
rxe_b0,period_ns,0.7407
rxe_b0,power_mw,160.726
rxe_b0,setup_slack_ns,0.02363
rxe_b0,synth_cells,103265
rxe_b0,timed_endpoints,125510
rxe_b0,wire_length_um,1.42114e+06
rxe_b1,bench_bank_start_rate_pct,100.6
rxe_b1,bench_beat_rate_pct,100
rxe_b1,bench_cycles,12848
rxe_b1,bench_start_rate_mixed_pct,100
rxe_b1,bench_start_rate_pct,100
rxe_b1,bench_start_rate_tcp_pct,100
rxe_b1,bench_start_rate_unsplit_pct,100
rxe_b1,cell_area_um2,22521.3
rxe_b1,core_area_um2,77083.5
rxe_b1,die_area_um2,79511.3
rxe_b1,excepted_endpoints,8
rxe_b1,exceptions,4
rxe_b1,hold_slack_ns,0.00832
rxe_b1,max_delays_ns,0.7407
rxe_b1,period_ns,0.7407
rxe_b1,power_mw,160.735
rxe_b1,setup_slack_ns,0.023538
rxe_b1,synth_cells,103490
rxe_b1,timed_endpoints,125510
rxe_b1,wire_length_um,1.42339e+06
rxe_c0,bench_bank_start_rate_pct,100.6
rxe_c0,bench_beat_rate_pct,100
rxe_c0,bench_cycles,12848
rxe_c0,bench_start_rate_mixed_pct,100
rxe_c0,bench_start_rate_pct,100
rxe_c0,bench_start_rate_tcp_pct,100
rxe_c0,bench_start_rate_unsplit_pct,100
rxe_c0,cell_area_um2,22950.5
rxe_c0,core_area_um2,77083.5
rxe_c0,die_area_um2,79511.3
rxe_c0,excepted_endpoints,8
rxe_c0,exceptions,4
rxe_c0,hold_slack_ns,0.001359
rxe_c0,max_delays_ns,0.7407
rxe_c0,period_ns,0.7407
rxe_c0,power_mw,162.613
rxe_c0,setup_slack_ns,0.014046
rxe_c0,synth_cells,104923
rxe_c0,timed_endpoints,127622
rxe_c0,wire_length_um,1.39477e+06
