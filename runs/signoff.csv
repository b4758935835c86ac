name,figure,value
rxe,bench_beat_rate_pct,100
rxe,bench_cycles,12848
rxe,bench_start_rate_mixed_pct,100
rxe,bench_start_rate_pct,100
rxe,bench_start_rate_tcp_pct,100
rxe,bench_start_rate_unsplit_pct,100
rxe,cell_area_um2,22381.4
rxe,core_area_um2,77083.5
rxe,die_area_um2,79511.3
rxe,excepted_endpoints,8
rxe,exceptions,4
rxe,hold_slack_ns,0.003117
rxe,max_delays_ns,0.7407
rxe,period_ns,0.7407
rxe,power_mw,160.38
rxe,setup_slack_ns,0.02739
rxe,synth_cells,103265
rxe,timed_endpoints,125508
rxe,wire_length_um,1.36519e+06
