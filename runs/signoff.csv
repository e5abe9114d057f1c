name,figure,value
gemv_engine,bench_dense_tile_cycles,288
gemv_engine,bench_sparse_tile_cycles,172
gemv_engine,cell_area_um2,7105.49
gemv_engine,core_area_um2,43401
gemv_engine,die_area_um2,44324.2
gemv_engine,excepted_endpoints,24
gemv_engine,exceptions,6
gemv_engine,hold_slack_ns,0.003748
gemv_engine,max_delays_ns,5.909
gemv_engine,period_ns,0.909
gemv_engine,power_mw,112.198
gemv_engine,setup_slack_ns,0.017272
gemv_engine,synth_cells,37168
gemv_engine,timed_endpoints,37992
gemv_engine,wire_length_um,750131
gemv_engine_eco,bench_dense_tile_cycles,288
gemv_engine_eco,bench_sparse_tile_cycles,172
gemv_engine_eco,cell_area_um2,7115.75
gemv_engine_eco,core_area_um2,43401
gemv_engine_eco,die_area_um2,44324.2
gemv_engine_eco,eco_cells,123
gemv_engine_eco,excepted_endpoints,24
gemv_engine_eco,exceptions,6
gemv_engine_eco,hold_slack_ns,0.002949
gemv_engine_eco,max_delays_ns,5.909
gemv_engine_eco,period_ns,0.909
gemv_engine_eco,power_mw,112.225
gemv_engine_eco,setup_slack_ns,0.017019
gemv_engine_eco,synth_cells,37139
gemv_engine_eco,timed_endpoints,38010
gemv_engine_eco,wire_length_um,751942
gemv_engine_metal,bench_dense_tile_cycles,288
gemv_engine_metal,bench_sparse_tile_cycles,172
gemv_engine_metal,cell_area_um2,7105.49
gemv_engine_metal,core_area_um2,43401
gemv_engine_metal,die_area_um2,44324.2
gemv_engine_metal,excepted_endpoints,24
gemv_engine_metal,exceptions,6
gemv_engine_metal,hold_slack_ns,0.003615
gemv_engine_metal,max_delays_ns,5.909
gemv_engine_metal,period_ns,0.909
gemv_engine_metal,power_mw,112.198
gemv_engine_metal,setup_slack_ns,0.017322
gemv_engine_metal,synth_cells,37085
gemv_engine_metal,timed_endpoints,37998
gemv_engine_metal,wire_length_um,750751
