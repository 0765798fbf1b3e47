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
