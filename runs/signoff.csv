name,figure,value
tpe_partition,bench_frame_cycles,8192
tpe_partition,bench_increments_per_cycle,3.975
tpe_partition,bench_readout_latency_cycles,9
tpe_partition,bench_shift_from_ns,19460.3
tpe_partition,bench_shift_to_ns,349700
tpe_partition,bench_workload_from_ns,7356.9
tpe_partition,bench_workload_to_ns,77062.3
tpe_partition,cell_area_um2,353255
tpe_partition,core_area_um2,1.72117e+06
tpe_partition,die_area_um2,1.76737e+06
tpe_partition,excepted_endpoints,16
tpe_partition,exceptions,7
tpe_partition,hold_slack_ns,0.009968
tpe_partition,max_delays_ns,8.51
tpe_partition,period_ns,8.51
tpe_partition,power_mw,22.4569
tpe_partition,setup_slack_ns,0.473119
tpe_partition,synth_cells,16288
tpe_partition,timed_endpoints,25127
tpe_partition,wire_length_um,1.10109e+06
