name,figure,value
eps_tile,bench_fifo_capacity,132
eps_tile,bench_latency_cycles,17
eps_tile,bench_samples_per_cycle,16
eps_tile,bench_shape_queue_capacity,17
eps_tile,bench_workload_end_ns,11033
eps_tile,bench_workload_start_ns,7999
eps_tile,cell_area_um2,2365.47
eps_tile,core_area_um2,3775.4
eps_tile,die_area_um2,4049.74
eps_tile,excepted_endpoints,0
eps_tile,exceptions,2
eps_tile,hold_slack_ns,0.008535
eps_tile,period_ns,1
eps_tile,power_mw,4.57335
eps_tile,setup_slack_ns,0.039752
eps_tile,synth_cells,11405
eps_tile,timed_endpoints,14212
eps_tile,wire_length_um,48099.7
eps_tile_1100,bench_fifo_capacity,132
eps_tile_1100,bench_latency_cycles,17
eps_tile_1100,bench_samples_per_cycle,16
eps_tile_1100,bench_shape_queue_capacity,17
eps_tile_1100,bench_workload_end_ns,10758
eps_tile_1100,bench_workload_start_ns,7994
eps_tile_1100,cell_area_um2,2389.5
eps_tile_1100,core_area_um2,3807.13
eps_tile_1100,die_area_um2,4082.4
eps_tile_1100,excepted_endpoints,0
eps_tile_1100,exceptions,2
eps_tile_1100,hold_slack_ns,0.00889
eps_tile_1100,period_ns,0.909
eps_tile_1100,power_mw,6.53723
eps_tile_1100,setup_slack_ns,0.03542
eps_tile_1100,synth_cells,11698
eps_tile_1100,timed_endpoints,14220
eps_tile_1100,wire_length_um,48806.7
eps_tile_1_2,bench_fifo_capacity,132
eps_tile_1_2,bench_latency_cycles,17
eps_tile_1_2,bench_samples_per_cycle,16
eps_tile_1_2,bench_shape_queue_capacity,17
eps_tile_1_2,bench_workload_end_ns,11033
eps_tile_1_2,bench_workload_start_ns,7999
eps_tile_1_2,cell_area_um2,2359.96
eps_tile_1_2,core_area_um2,3775.4
eps_tile_1_2,die_area_um2,4049.74
eps_tile_1_2,excepted_endpoints,0
eps_tile_1_2,exceptions,2
eps_tile_1_2,hold_slack_ns,0.008906
eps_tile_1_2,period_ns,1
eps_tile_1_2,power_mw,5.52427
eps_tile_1_2,setup_slack_ns,0.014627
eps_tile_1_2,synth_cells,11405
eps_tile_1_2,timed_endpoints,14212
eps_tile_1_2,wire_length_um,48622.4
eps_top,bench_fifo_capacity,132
eps_top,bench_latency_cycles,17
eps_top,bench_samples_per_cycle,16
eps_top,bench_shape_queue_capacity,17
eps_top,bench_workload_end_ns,11033
eps_top,bench_workload_start_ns,7999
eps_top,cell_area_um2,1766.25
eps_top,core_area_um2,42176.1
eps_top,die_area_um2,42796.6
eps_top,excepted_endpoints,864
eps_top,exceptions,10
eps_top,hold_slack_ns,0.005411
eps_top,max_delays_ns,1
eps_top,period_ns,1
eps_top,power_mw,70.7082
eps_top,setup_slack_ns,0.075072
eps_top,synth_cells,7792
eps_top,timed_endpoints,13662
eps_top,wire_length_um,223539
eps_top_1100,bench_fifo_capacity,132
eps_top_1100,bench_latency_cycles,17
eps_top_1100,bench_samples_per_cycle,16
eps_top_1100,bench_shape_queue_capacity,17
eps_top_1100,bench_workload_end_ns,10758
eps_top_1100,bench_workload_start_ns,7994
eps_top_1100,cell_area_um2,1827.94
eps_top_1100,core_area_um2,42463.5
eps_top_1100,die_area_um2,43087.7
eps_top_1100,excepted_endpoints,872
eps_top_1100,exceptions,10
eps_top_1100,hold_slack_ns,0.003437
eps_top_1100,max_delays_ns,1.909
eps_top_1100,period_ns,0.909
eps_top_1100,power_mw,89.7567
eps_top_1100,setup_slack_ns,0.035752
eps_top_1100,synth_cells,7843
eps_top_1100,timed_endpoints,13666
eps_top_1100,wire_length_um,227225
eps_top_1100_2x4,bench_fifo_capacity,132
eps_top_1100_2x4,bench_latency_cycles,17
eps_top_1100_2x4,bench_samples_per_cycle,16
eps_top_1100_2x4,bench_shape_queue_capacity,17
eps_top_1100_2x4,bench_workload_end_ns,10930
eps_top_1100_2x4,bench_workload_start_ns,8173
eps_top_1100_2x4,cell_area_um2,1779.91
eps_top_1100_2x4,core_area_um2,42187.8
eps_top_1100_2x4,die_area_um2,42607.2
eps_top_1100_2x4,excepted_endpoints,872
eps_top_1100_2x4,exceptions,10
eps_top_1100_2x4,hold_slack_ns,0.003389
eps_top_1100_2x4,max_delays_ns,1.909
eps_top_1100_2x4,period_ns,0.909
eps_top_1100_2x4,power_mw,90.4473
eps_top_1100_2x4,setup_slack_ns,0.042828
eps_top_1100_2x4,synth_cells,7781
eps_top_1100_2x4,timed_endpoints,13670
eps_top_1100_2x4,wire_length_um,222927
eps_top_1100_drop_eco,bench_fifo_capacity,132
eps_top_1100_drop_eco,bench_latency_cycles,17
eps_top_1100_drop_eco,bench_samples_per_cycle,16
eps_top_1100_drop_eco,bench_shape_queue_capacity,17
eps_top_1100_drop_eco,bench_workload_end_ns,10930
eps_top_1100_drop_eco,bench_workload_start_ns,8173
eps_top_1100_drop_eco,cell_area_um2,1814.16
eps_top_1100_drop_eco,core_area_um2,42463.5
eps_top_1100_drop_eco,die_area_um2,43087.7
eps_top_1100_drop_eco,excepted_endpoints,872
eps_top_1100_drop_eco,exceptions,10
eps_top_1100_drop_eco,hold_slack_ns,0.005999
eps_top_1100_drop_eco,max_delays_ns,1.909
eps_top_1100_drop_eco,period_ns,0.909
eps_top_1100_drop_eco,power_mw,90.331
eps_top_1100_drop_eco,setup_slack_ns,0.044183
eps_top_1100_drop_eco,synth_cells,7781
eps_top_1100_drop_eco,timed_endpoints,13668
eps_top_1100_drop_eco,wire_length_um,228820
eps_top_1_2,bench_fifo_capacity,132
eps_top_1_2,bench_latency_cycles,17
eps_top_1_2,bench_samples_per_cycle,16
eps_top_1_2,bench_shape_queue_capacity,17
eps_top_1_2,bench_workload_end_ns,11033
eps_top_1_2,bench_workload_start_ns,7999
eps_top_1_2,cell_area_um2,1765.48
eps_top_1_2,core_area_um2,42176.1
eps_top_1_2,die_area_um2,42796.6
eps_top_1_2,excepted_endpoints,868
eps_top_1_2,exceptions,10
eps_top_1_2,hold_slack_ns,0.00565
eps_top_1_2,max_delays_ns,1
eps_top_1_2,period_ns,1
eps_top_1_2,power_mw,79.155
eps_top_1_2,setup_slack_ns,0.07469
eps_top_1_2,synth_cells,7877
eps_top_1_2,timed_endpoints,13660
eps_top_1_2,wire_length_um,224554
eps_top_loader_eco,bench_fifo_capacity,132
eps_top_loader_eco,bench_latency_cycles,17
eps_top_loader_eco,bench_samples_per_cycle,16
eps_top_loader_eco,bench_shape_queue_capacity,17
eps_top_loader_eco,bench_workload_end_ns,11033
eps_top_loader_eco,bench_workload_start_ns,7999
eps_top_loader_eco,cell_area_um2,1766.44
eps_top_loader_eco,core_area_um2,42176.1
eps_top_loader_eco,die_area_um2,42796.6
eps_top_loader_eco,excepted_endpoints,868
eps_top_loader_eco,exceptions,10
eps_top_loader_eco,hold_slack_ns,0.005209
eps_top_loader_eco,max_delays_ns,1
eps_top_loader_eco,period_ns,1
eps_top_loader_eco,power_mw,70.7154
eps_top_loader_eco,setup_slack_ns,0.072534
eps_top_loader_eco,synth_cells,7880
eps_top_loader_eco,timed_endpoints,13664
eps_top_loader_eco,wire_length_um,224874
eps_top_loader_eco_1_2,bench_fifo_capacity,132
eps_top_loader_eco_1_2,bench_latency_cycles,17
eps_top_loader_eco_1_2,bench_samples_per_cycle,16
eps_top_loader_eco_1_2,bench_shape_queue_capacity,17
eps_top_loader_eco_1_2,bench_workload_end_ns,11033
eps_top_loader_eco_1_2,bench_workload_start_ns,7999
eps_top_loader_eco_1_2,cell_area_um2,1766.44
eps_top_loader_eco_1_2,core_area_um2,42176.1
eps_top_loader_eco_1_2,die_area_um2,42796.6
eps_top_loader_eco_1_2,excepted_endpoints,868
eps_top_loader_eco_1_2,exceptions,10
eps_top_loader_eco_1_2,hold_slack_ns,0.005209
eps_top_loader_eco_1_2,max_delays_ns,1
eps_top_loader_eco_1_2,period_ns,1
eps_top_loader_eco_1_2,power_mw,79.1585
eps_top_loader_eco_1_2,setup_slack_ns,0.072534
eps_top_loader_eco_1_2,synth_cells,7880
eps_top_loader_eco_1_2,timed_endpoints,13664
eps_top_loader_eco_1_2,wire_length_um,224874
eps_top_ring_eco,bench_fifo_capacity,132
eps_top_ring_eco,bench_latency_cycles,17
eps_top_ring_eco,bench_samples_per_cycle,16
eps_top_ring_eco,bench_shape_queue_capacity,17
eps_top_ring_eco,bench_workload_end_ns,11033
eps_top_ring_eco,bench_workload_start_ns,7999
eps_top_ring_eco,cell_area_um2,1765.48
eps_top_ring_eco,core_area_um2,42176.1
eps_top_ring_eco,die_area_um2,42796.6
eps_top_ring_eco,excepted_endpoints,868
eps_top_ring_eco,exceptions,10
eps_top_ring_eco,hold_slack_ns,0.00565
eps_top_ring_eco,max_delays_ns,1
eps_top_ring_eco,period_ns,1
eps_top_ring_eco,power_mw,70.7124
eps_top_ring_eco,setup_slack_ns,0.07469
eps_top_ring_eco,synth_cells,7877
eps_top_ring_eco,timed_endpoints,13660
eps_top_ring_eco,wire_length_um,224554
