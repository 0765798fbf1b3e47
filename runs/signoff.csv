name,figure,value
rxe_engine,bench_ack_throughput_mseg_s,1334
rxe_engine,bench_cycles,10704
rxe_engine,bench_measure_end_ns,11976
rxe_engine,bench_measure_start_ns,8448
rxe_engine,bench_throughput_mseg_s,1305
rxe_engine,cell_area_um2,3357.07
rxe_engine,core_area_um2,28013.7
rxe_engine,die_area_um2,28013.7
rxe_engine,excepted_endpoints,6372
rxe_engine,exceptions,12
rxe_engine,hold_slack_ns,0.007037
rxe_engine,max_delays_ns,1.176
rxe_engine,period_ns,1.176
rxe_engine,power_mw,46.5562
rxe_engine,setup_slack_ns,0.049219
rxe_engine,synth_cells,16002
rxe_engine,timed_endpoints,18452
rxe_engine,wire_length_um,237789
rxe_engine_eco1,bench_ack_throughput_mseg_s,1334
rxe_engine_eco1,bench_cycles,10704
rxe_engine_eco1,bench_measure_end_ns,11976
rxe_engine_eco1,bench_measure_start_ns,8448
rxe_engine_eco1,bench_throughput_mseg_s,1305
rxe_engine_eco1,cell_area_um2,3367.02
rxe_engine_eco1,core_area_um2,28013.7
rxe_engine_eco1,die_area_um2,28013.7
rxe_engine_eco1,eco_cells,125
rxe_engine_eco1,excepted_endpoints,6408
rxe_engine_eco1,exceptions,12
rxe_engine_eco1,hold_slack_ns,0.007022
rxe_engine_eco1,max_delays_ns,1.176
rxe_engine_eco1,period_ns,1.176
rxe_engine_eco1,power_mw,46.5772
rxe_engine_eco1,setup_slack_ns,0.048838
rxe_engine_eco1,synth_cells,15985
rxe_engine_eco1,timed_endpoints,18490
rxe_engine_eco1,wire_length_um,239632
rxe_engine_eco2,bench_ack_throughput_mseg_s,1334
rxe_engine_eco2,bench_cycles,10704
rxe_engine_eco2,bench_measure_end_ns,11976
rxe_engine_eco2,bench_measure_start_ns,8448
rxe_engine_eco2,bench_throughput_mseg_s,1305
rxe_engine_eco2,cell_area_um2,3377.03
rxe_engine_eco2,core_area_um2,28013.7
rxe_engine_eco2,die_area_um2,28013.7
rxe_engine_eco2,eco_cells,147
rxe_engine_eco2,excepted_endpoints,6448
rxe_engine_eco2,exceptions,12
rxe_engine_eco2,hold_slack_ns,0.006858
rxe_engine_eco2,max_delays_ns,1.176
rxe_engine_eco2,period_ns,1.176
rxe_engine_eco2,power_mw,46.5991
rxe_engine_eco2,setup_slack_ns,0.048788
rxe_engine_eco2,synth_cells,15972
rxe_engine_eco2,timed_endpoints,18534
rxe_engine_eco2,wire_length_um,241314
rxe_top-ring,bench_ack_throughput_mseg_s,1334
rxe_top-ring,bench_cycles,10704
rxe_top-ring,bench_measure_end_ns,11976
rxe_top-ring,bench_measure_start_ns,8448
rxe_top-ring,bench_throughput_mseg_s,1305
rxe_top-ring,cell_area_um2,10558.9
rxe_top-ring,core_area_um2,260347
rxe_top-ring,die_area_um2,262685
rxe_top-ring,excepted_endpoints,292
rxe_top-ring,exceptions,18
rxe_top-ring,hold_slack_ns,0.002594
rxe_top-ring,max_delays_ns,9.176
rxe_top-ring,period_ns,1.176
rxe_top-ring,setup_slack_ns,0.120355
rxe_top-ring,synth_cells,31299
rxe_top-ring,timed_endpoints,80740
rxe_top-ring,wire_length_um,1.43217e+06
rxe_top_eco1-ring,bench_ack_throughput_mseg_s,1334
rxe_top_eco1-ring,bench_cycles,10704
rxe_top_eco1-ring,bench_measure_end_ns,11976
rxe_top_eco1-ring,bench_measure_start_ns,8448
rxe_top_eco1-ring,bench_throughput_mseg_s,1305
rxe_top_eco1-ring,cell_area_um2,10558.9
rxe_top_eco1-ring,core_area_um2,260347
rxe_top_eco1-ring,die_area_um2,262685
rxe_top_eco1-ring,excepted_endpoints,292
rxe_top_eco1-ring,exceptions,18
rxe_top_eco1-ring,hold_slack_ns,0.002594
rxe_top_eco1-ring,max_delays_ns,9.176
rxe_top_eco1-ring,period_ns,1.176
rxe_top_eco1-ring,setup_slack_ns,0.120355
rxe_top_eco1-ring,synth_cells,31299
rxe_top_eco1-ring,timed_endpoints,80740
rxe_top_eco1-ring,wire_length_um,1.43217e+06
rxe_top_eco2-ring,bench_ack_throughput_mseg_s,1334
rxe_top_eco2-ring,bench_cycles,10704
rxe_top_eco2-ring,bench_measure_end_ns,11976
rxe_top_eco2-ring,bench_measure_start_ns,8448
rxe_top_eco2-ring,bench_throughput_mseg_s,1305
rxe_top_eco2-ring,cell_area_um2,10558.9
rxe_top_eco2-ring,core_area_um2,260347
rxe_top_eco2-ring,die_area_um2,262685
rxe_top_eco2-ring,excepted_endpoints,292
rxe_top_eco2-ring,exceptions,18
rxe_top_eco2-ring,hold_slack_ns,0.002594
rxe_top_eco2-ring,max_delays_ns,9.176
rxe_top_eco2-ring,period_ns,1.176
rxe_top_eco2-ring,setup_slack_ns,0.120355
rxe_top_eco2-ring,synth_cells,31299
rxe_top_eco2-ring,timed_endpoints,80740
rxe_top_eco2-ring,wire_length_um,1.43217e+06
