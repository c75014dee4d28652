name,figure,value
gce_tile,bench_cycles_per_voxel,27
gce_tile,bench_layer_cycles_per_voxel,29.1
gce_tile,cell_area_um2,3143.89
gce_tile,core_area_um2,4848.84
gce_tile,die_area_um2,4984.38
gce_tile,excepted_endpoints,0
gce_tile,exceptions,2
gce_tile,hold_slack_ns,0.008103
gce_tile,period_ns,0.709
gce_tile,power_mw,5.27498
gce_tile,setup_slack_ns,0.023678
gce_tile,synth_cells,15667
gce_tile,timed_endpoints,19738
gce_tile,wire_length_um,102072
