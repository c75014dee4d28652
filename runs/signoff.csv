name,figure,value
gce_tile,bench_cycles_per_voxel,27
gce_tile,bench_layer_cycles_per_voxel,29.1
gce_tile,cell_area_um2,3076.42
gce_tile,core_area_um2,4420.07
gce_tile,die_area_um2,4549.54
gce_tile,excepted_endpoints,0
gce_tile,exceptions,2
gce_tile,hold_slack_ns,0.010146
gce_tile,period_ns,0.666
gce_tile,power_mw,2.24718
gce_tile,setup_slack_ns,0.017717
gce_tile,synth_cells,15819
gce_tile,timed_endpoints,19800
gce_tile,wire_length_um,106541
gce_top,bench_cycles_per_voxel,27
gce_top,bench_layer_cycles_per_voxel,29.1
gce_top,cell_area_um2,13088.8
gce_top,core_area_um2,95234
gce_top,die_area_um2,96654
gce_top,excepted_endpoints,412
gce_top,exceptions,16
gce_top,hold_slack_ns,0.007086
gce_top,max_delays_ns,0.666
gce_top,period_ns,0.666
gce_top,power_mw,47.5179
gce_top,setup_slack_ns,0.03066
gce_top,synth_cells,59193
gce_top,timed_endpoints,67446
gce_top,wire_length_um,983381
gce_top_3x4,bench_cycles_per_voxel,27
gce_top_3x4,bench_layer_cycles_per_voxel,29.1
gce_top_3x4,cell_area_um2,13220
gce_top_3x4,core_area_um2,97127.3
gce_top_3x4,die_area_um2,98481
gce_top_3x4,excepted_endpoints,412
gce_top_3x4,exceptions,16
gce_top_3x4,hold_slack_ns,0.007209
gce_top_3x4,max_delays_ns,0.666
gce_top_3x4,period_ns,0.666
gce_top_3x4,power_mw,47.9476
gce_top_3x4,setup_slack_ns,0.028896
gce_top_3x4,synth_cells,59193
gce_top_3x4,timed_endpoints,67446
gce_top_3x4,wire_length_um,996553
gce_top_eco,bench_cycles_per_voxel,27
gce_top_eco,bench_layer_cycles_per_voxel,29.1
gce_top_eco,cell_area_um2,13078.3
gce_top_eco,core_area_um2,95234
gce_top_eco,die_area_um2,96654
gce_top_eco,excepted_endpoints,412
gce_top_eco,exceptions,16
gce_top_eco,hold_slack_ns,0.00681
gce_top_eco,max_delays_ns,0.666
gce_top_eco,period_ns,0.666
gce_top_eco,power_mw,46.731
gce_top_eco,setup_slack_ns,0.019691
gce_top_eco,synth_cells,59193
gce_top_eco,timed_endpoints,67446
gce_top_eco,wire_length_um,963491
