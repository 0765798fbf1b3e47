name,figure,value
rxe_engine,bench_ack_throughput_mseg_s,1356
rxe_engine,bench_cycles,10806
rxe_engine,bench_measure_end_ns,11976
rxe_engine,bench_measure_start_ns,8448
rxe_engine,bench_throughput_mseg_s,1305
rxe_engine,cell_area_um2,3356.21
rxe_engine,core_area_um2,28022.8
rxe_engine,die_area_um2,28022.8
rxe_engine,excepted_endpoints,6372
rxe_engine,exceptions,12
rxe_engine,hold_slack_ns,0.008108
rxe_engine,max_delays_ns,1.176
rxe_engine,period_ns,1.176
rxe_engine,power_mw,46.5977
rxe_engine,setup_slack_ns,0.066807
rxe_engine,synth_cells,15939
rxe_engine,timed_endpoints,18452
rxe_engine,wire_length_um,238916
rxe_top,bench_ack_throughput_mseg_s,1356
rxe_top,bench_cycles,10806
rxe_top,bench_measure_end_ns,11976
rxe_top,bench_measure_start_ns,8448
rxe_top,bench_throughput_mseg_s,1305
rxe_top,cell_area_um2,10627
rxe_top,core_area_um2,260347
rxe_top,die_area_um2,262685
rxe_top,excepted_endpoints,292
rxe_top,exceptions,18
rxe_top,hold_slack_ns,0.002664
rxe_top,max_delays_ns,9.176
rxe_top,period_ns,1.176
rxe_top,setup_slack_ns,0.111174
rxe_top,synth_cells,31276
rxe_top,timed_endpoints,80340
rxe_top,wire_length_um,1.41372e+06
