name,figure,value
gce_tile,bench_cycles_per_voxel,27
gce_tile,bench_layer_cycles_per_voxel,29.1
gce_tile,cell_area_um2,3102.01
gce_tile,core_area_um2,4486.79
gce_tile,die_area_um2,4617.19
gce_tile,excepted_endpoints,0
gce_tile,exceptions,2
gce_tile,hold_slack_ns,0.009163
gce_tile,period_ns,0.709
gce_tile,power_mw,2.03455
gce_tile,setup_slack_ns,0.027465
gce_tile,synth_cells,15723
gce_tile,timed_endpoints,19800
gce_tile,wire_length_um,102516
gce_top,bench_cycles_per_voxel,27
gce_top,bench_layer_cycles_per_voxel,29.1
gce_top,cell_area_um2,13859.7
gce_top,core_area_um2,95234
gce_top,die_area_um2,96654
gce_top,excepted_endpoints,412
gce_top,exceptions,16
gce_top,hold_slack_ns,0.007674
gce_top,max_delays_ns,0.709
gce_top,period_ns,0.709
gce_top,power_mw,43.8966
gce_top,setup_slack_ns,0.016917
gce_top,synth_cells,58882
gce_top,timed_endpoints,67442
gce_top,wire_length_um,991861
