name,figure,value
taa_array,bench_cycles,8718
taa_array,bench_tile_chunks_per_cycle,0.4852
taa_array,bench_workload_end_ns,8515.5
taa_array,bench_workload_start_ns,76.5
taa_array,cell_area_um2,9456.4
taa_array,core_area_um2,219679
taa_array,die_area_um2,221750
taa_array,excepted_endpoints,124
taa_array,exceptions,14
taa_array,hold_slack_ns,0.002707
taa_array,max_delays_ns,13
taa_array,period_ns,1
taa_array,power_mw,343.024
taa_array,setup_slack_ns,0.017709
taa_array,synth_cells,44532
taa_array,timed_endpoints,67660
taa_array,wire_length_um,740272
taa_tile,bench_cycles,8718
taa_tile,bench_tile_chunks_per_cycle,0.4852
taa_tile,bench_workload_end_ns,8515.5
taa_tile,bench_workload_start_ns,76.5
taa_tile,cell_area_um2,6305.51
taa_tile,core_area_um2,10464
taa_tile,die_area_um2,10923.5
taa_tile,excepted_endpoints,0
taa_tile,exceptions,4
taa_tile,hold_slack_ns,0.003347
taa_tile,period_ns,1
taa_tile,power_mw,17.1351
taa_tile,setup_slack_ns,0.039658
taa_tile,synth_cells,37680
taa_tile,timed_endpoints,28880
taa_tile,wire_length_um,302761
