name,figure,value
gce_tile,bench_cycles_per_voxel,27
gce_tile,bench_layer_cycles_per_voxel,29.1
gce_tile,cell_area_um2,3044.04
gce_tile,core_area_um2,4370.03
gce_tile,die_area_um2,4498.8
gce_tile,excepted_endpoints,0
gce_tile,exceptions,2
gce_tile,hold_slack_ns,0.01006
gce_tile,period_ns,0.666
gce_tile,power_mw,2.10542
gce_tile,setup_slack_ns,0.030394
gce_tile,synth_cells,15819
gce_tile,timed_endpoints,19800
gce_tile,wire_length_um,106895
gce_top,bench_cycles_per_voxel,27
gce_top,bench_layer_cycles_per_voxel,29.1
gce_top,cell_area_um2,12800.3
gce_top,core_area_um2,95234
gce_top,die_area_um2,96654
gce_top,excepted_endpoints,412
gce_top,exceptions,16
gce_top,hold_slack_ns,0.006861
gce_top,max_delays_ns,0.666
gce_top,period_ns,0.666
gce_top,power_mw,44.9643
gce_top,setup_slack_ns,0.023052
gce_top,synth_cells,59216
gce_top,timed_endpoints,67442
gce_top,wire_length_um,958024
