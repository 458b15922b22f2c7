name,figure,value
ipr_pipe,bench_cycles,5976
ipr_pipe,bench_loop_cycles,6
ipr_pipe,bench_loop_residual_cycles,37
ipr_pipe,bench_picture_output_gap_cycles,21.2
ipr_pipe,bench_picture_period_cycles,165.4
ipr_pipe,bench_picture_port_wait_cycles,0
ipr_pipe,bench_samples_per_cycle,3.484
ipr_pipe,bench_workload_end_ns,5675.5
ipr_pipe,bench_workload_start_ns,385.5
ipr_pipe,cell_area_um2,9563.9
ipr_pipe,core_area_um2,21715.1
ipr_pipe,die_area_um2,22036.6
ipr_pipe,excepted_endpoints,0
ipr_pipe,exceptions,4
ipr_pipe,hold_slack_ns,0.006049
ipr_pipe,period_ns,1
ipr_pipe,power_mw,15.8344
ipr_pipe,setup_slack_ns,0.006807
ipr_pipe,synth_cells,61744
ipr_pipe,timed_endpoints,42424
ipr_pipe,wire_length_um,474020
ipr_top,bench_cycles,5976
ipr_top,bench_loop_cycles,6
ipr_top,bench_loop_residual_cycles,37
ipr_top,bench_picture_output_gap_cycles,21.2
ipr_top,bench_picture_period_cycles,165.4
ipr_top,bench_picture_port_wait_cycles,0
ipr_top,bench_samples_per_cycle,3.484
ipr_top,bench_workload_end_ns,5675.5
ipr_top,bench_workload_start_ns,385.5
ipr_top,cell_area_um2,2625.61
ipr_top,core_area_um2,177688
ipr_top,die_area_um2,178700
ipr_top,excepted_endpoints,218
ipr_top,exceptions,13
ipr_top,hold_slack_ns,0.004824
ipr_top,max_delays_ns,1
ipr_top,period_ns,1
ipr_top,power_mw,103.179
ipr_top,setup_slack_ns,0.008896
ipr_top,synth_cells,10389
ipr_top,timed_endpoints,18716
ipr_top,wire_length_um,516218
