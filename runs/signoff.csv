name,figure,value
tpe_partition,bench_frame_cycles,8192
tpe_partition,bench_increments_per_cycle,3.975
tpe_partition,bench_readout_latency_cycles,9
tpe_partition,bench_shift_from_ns,19460.3
tpe_partition,bench_shift_to_ns,349700
tpe_partition,bench_workload_from_ns,7356.9
tpe_partition,bench_workload_to_ns,77062.3
tpe_partition,cell_area_um2,359939
tpe_partition,core_area_um2,1.83834e+06
tpe_partition,die_area_um2,1.88607e+06
tpe_partition,excepted_endpoints,16
tpe_partition,exceptions,7
tpe_partition,hold_slack_ns,0.049226
tpe_partition,max_delays_ns,8.51
tpe_partition,period_ns,8.51
tpe_partition,power_mw,34.087
tpe_partition,setup_slack_ns,0.152149
tpe_partition,synth_cells,16288
tpe_partition,timed_endpoints,25127
tpe_partition,wire_length_um,1.14341e+06
tpe_partition-shift,bench_frame_cycles,8192
tpe_partition-shift,bench_increments_per_cycle,3.975
tpe_partition-shift,bench_readout_latency_cycles,9
tpe_partition-shift,bench_shift_from_ns,19460.3
tpe_partition-shift,bench_shift_to_ns,349700
tpe_partition-shift,bench_workload_from_ns,7356.9
tpe_partition-shift,bench_workload_to_ns,77062.3
tpe_partition-shift,cell_area_um2,359939
tpe_partition-shift,core_area_um2,1.83834e+06
tpe_partition-shift,die_area_um2,1.88607e+06
tpe_partition-shift,excepted_endpoints,16
tpe_partition-shift,exceptions,7
tpe_partition-shift,hold_slack_ns,0.049226
tpe_partition-shift,max_delays_ns,8.51
tpe_partition-shift,period_ns,8.51
tpe_partition-shift,power_mw,12.1064
tpe_partition-shift,setup_slack_ns,0.152149
tpe_partition-shift,synth_cells,16288
tpe_partition-shift,timed_endpoints,25127
tpe_partition-shift,wire_length_um,1.14341e+06
tpe_top,bench_frame_cycles,8192
tpe_top,bench_increments_per_cycle,3.975
tpe_top,bench_readout_latency_cycles,9
tpe_top,bench_shift_from_ns,19460.3
tpe_top,bench_shift_to_ns,349700
tpe_top,bench_workload_from_ns,7356.9
tpe_top,bench_workload_to_ns,77062.3
tpe_top,cell_area_um2,526082
tpe_top,core_area_um2,9.31297e+06
tpe_top,die_area_um2,9.43198e+06
tpe_top,excepted_endpoints,752
tpe_top,exceptions,24
tpe_top,hold_slack_ns,0.029974
tpe_top,max_delays_ns,8.51
tpe_top,period_ns,8.51
tpe_top,power_mw,170.063
tpe_top,setup_slack_ns,0.482527
tpe_top,synth_cells,35444
tpe_top,timed_endpoints,43259
tpe_top,wire_length_um,2.16804e+06
tpe_top-shift,bench_frame_cycles,8192
tpe_top-shift,bench_increments_per_cycle,3.975
tpe_top-shift,bench_readout_latency_cycles,9
tpe_top-shift,bench_shift_from_ns,19460.3
tpe_top-shift,bench_shift_to_ns,349700
tpe_top-shift,bench_workload_from_ns,7356.9
tpe_top-shift,bench_workload_to_ns,77062.3
tpe_top-shift,cell_area_um2,526082
tpe_top-shift,core_area_um2,9.31297e+06
tpe_top-shift,die_area_um2,9.43198e+06
tpe_top-shift,excepted_endpoints,752
tpe_top-shift,exceptions,24
tpe_top-shift,hold_slack_ns,0.029974
tpe_top-shift,max_delays_ns,8.51
tpe_top-shift,period_ns,8.51
tpe_top-shift,power_mw,64.8947
tpe_top-shift,setup_slack_ns,0.482527
tpe_top-shift,synth_cells,35444
tpe_top-shift,timed_endpoints,43259
tpe_top-shift,wire_length_um,2.16804e+06
