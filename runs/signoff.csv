name,figure,value
rxe_engine,bench_cycles,25658
rxe_engine,bench_feed_to_span_cycles,10
rxe_engine,bench_span_latency_cycles,6
rxe_engine,cell_area_um2,5011.98
rxe_engine,core_area_um2,22974.5
rxe_engine,die_area_um2,23318.1
rxe_engine,excepted_endpoints,0
rxe_engine,exceptions,2
rxe_engine,hold_slack_ns,0.005263
rxe_engine,period_ns,1.25
rxe_engine,power_mw,48.8001
rxe_engine,setup_slack_ns,0.13004
rxe_engine,synth_cells,27469
rxe_engine,timed_endpoints,28390
rxe_engine,wire_length_um,371400
rxe_top,bench_bytes_per_cycle,16
rxe_top,bench_bytes_per_cycle_16,12.73
rxe_top,bench_bytes_per_cycle_32,15.09
rxe_top,bench_bytes_per_cycle_80,16
rxe_top,cell_area_um2,7803.27
rxe_top,core_area_um2,117375
rxe_top,die_area_um2,118963
rxe_top,excepted_endpoints,16
rxe_top,exceptions,6
rxe_top,hold_slack_ns,0.007901
rxe_top,max_delays_ns,1
rxe_top,period_ns,1.25
rxe_top,power_mw,233.37
rxe_top,setup_slack_ns,0.186381
rxe_top,synth_cells,37253
rxe_top,timed_endpoints,45340
rxe_top,wire_length_um,738585
