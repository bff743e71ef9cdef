name,figure,value
rxe_engine,bench_cycles,25658
rxe_engine,bench_feed_to_span_cycles,10
rxe_engine,bench_span_latency_cycles,6
rxe_engine,cell_area_um2,4098.04
rxe_engine,core_area_um2,20802.3
rxe_engine,die_area_um2,21125
rxe_engine,excepted_endpoints,0
rxe_engine,exceptions,2
rxe_engine,hold_slack_ns,0.006401
rxe_engine,period_ns,1.25
rxe_engine,power_mw,38.6682
rxe_engine,setup_slack_ns,0.194983
rxe_engine,synth_cells,18156
rxe_engine,timed_endpoints,28736
rxe_engine,wire_length_um,317321
rxe_engine_900,bench_cycles,25658
rxe_engine_900,bench_feed_to_span_cycles,10
rxe_engine_900,bench_span_latency_cycles,6
rxe_engine_900,cell_area_um2,4145.05
rxe_engine_900,core_area_um2,20844.7
rxe_engine_900,die_area_um2,21167.8
rxe_engine_900,excepted_endpoints,0
rxe_engine_900,exceptions,2
rxe_engine_900,hold_slack_ns,0.008071
rxe_engine_900,period_ns,1.111
rxe_engine_900,power_mw,43.391
rxe_engine_900,setup_slack_ns,0.102155
rxe_engine_900,synth_cells,18634
rxe_engine_900,timed_endpoints,28736
rxe_engine_900,wire_length_um,316630
rxe_top,bench_bytes_per_cycle,16
rxe_top,bench_bytes_per_cycle_16,12.73
rxe_top,bench_bytes_per_cycle_32,15.09
rxe_top,bench_bytes_per_cycle_80,16
rxe_top,cell_area_um2,7194.03
rxe_top,core_area_um2,108082
rxe_top,die_area_um2,109585
rxe_top,excepted_endpoints,16
rxe_top,exceptions,6
rxe_top,hold_slack_ns,0.003976
rxe_top,max_delays_ns,1
rxe_top,period_ns,1.25
rxe_top,power_mw,180.538
rxe_top,setup_slack_ns,0.112724
rxe_top,synth_cells,35542
rxe_top,timed_endpoints,45802
rxe_top,wire_length_um,605508
rxe_top_900,bench_bytes_per_cycle,16
rxe_top_900,bench_bytes_per_cycle_16,12.73
rxe_top_900,bench_bytes_per_cycle_32,15.09
rxe_top_900,bench_bytes_per_cycle_80,16
rxe_top_900,cell_area_um2,7244.09
rxe_top_900,core_area_um2,108260
rxe_top_900,die_area_um2,109765
rxe_top_900,excepted_endpoints,16
rxe_top_900,exceptions,6
rxe_top_900,hold_slack_ns,0.006022
rxe_top_900,max_delays_ns,1
rxe_top_900,period_ns,1.111
rxe_top_900,power_mw,202.371
rxe_top_900,setup_slack_ns,0.109289
rxe_top_900,synth_cells,35763
rxe_top_900,timed_endpoints,45802
rxe_top_900,wire_length_um,595902
rxe_top_900_eco,bench_bytes_per_cycle,16
rxe_top_900_eco,bench_bytes_per_cycle_16,12.73
rxe_top_900_eco,bench_bytes_per_cycle_32,15.09
rxe_top_900_eco,bench_bytes_per_cycle_80,16
rxe_top_900_eco,cell_area_um2,7580.17
rxe_top_900_eco,core_area_um2,114949
rxe_top_900_eco,die_area_um2,116514
rxe_top_900_eco,excepted_endpoints,16
rxe_top_900_eco,exceptions,6
rxe_top_900_eco,hold_slack_ns,0.006367
rxe_top_900_eco,max_delays_ns,1
rxe_top_900_eco,period_ns,1.111
rxe_top_900_eco,power_mw,262.976
rxe_top_900_eco,setup_slack_ns,0.096781
rxe_top_900_eco,synth_cells,37508
rxe_top_900_eco,timed_endpoints,45368
rxe_top_900_eco,wire_length_um,650138
rxe_top_eco,bench_bytes_per_cycle,16
rxe_top_eco,bench_bytes_per_cycle_16,12.73
rxe_top_eco,bench_bytes_per_cycle_32,15.09
rxe_top_eco,bench_bytes_per_cycle_80,16
rxe_top_eco,cell_area_um2,7632.67
rxe_top_eco,core_area_um2,114949
rxe_top_eco,die_area_um2,116514
rxe_top_eco,excepted_endpoints,16
rxe_top_eco,exceptions,6
rxe_top_eco,hold_slack_ns,0.006339
rxe_top_eco,max_delays_ns,1
rxe_top_eco,period_ns,1.25
rxe_top_eco,power_mw,233.658
rxe_top_eco,setup_slack_ns,0.113372
rxe_top_eco,synth_cells,37504
rxe_top_eco,timed_endpoints,45368
rxe_top_eco,wire_length_um,642337
