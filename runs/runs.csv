run,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
tile-1,gce_tile,1_synth,1,0,,,,2616,16236,"estimate of synthesis; 5,083 registers, 11% SLVT"
tile-2,gce_tile,8_repair,,,,,,,,"72.144 x 84.24 um; detailed placement failed: 234 slice registers on taps"
tile-3,gce_tile,9_detail_place,13.5,0,-8.9,,,3107,,"72.144 x 84.24 um, 52% utilization"
tile-4,gce_tile,9_detail_place,-37.9,-84.9,-9.7,,,3100,,"65.232 x 76.41 um; legalization cost 73 ps"
tile-5,gce_tile,9_detail_place,26.4,0,-9.8,0,,3105,,"repair after legalization, extraction rules for estimates"
tile-6,gce_tile,9_detail_place,27.9,0,-9.8,0,,3063,17080,"accumulator and drain bands at every other row; 18.7% SLVT; 64% utilization"
top-1,gce_top,1_synth,3,0,,,,45266,65329,"estimate of synthesis, twelve tiles included; 15,067 registers"
top-2,gce_top,9_detail_place,42.8,0,6.2,0,,11082,85648,"worst: u_ctrl_regs.param_data to tile[11]"
top-3,gce_top,9_detail_place,186.6,0,6.2,0,,11082,85648,"chain 0 scan ports on cfg_clk; early run: constrained and exceptions pass"
tile-7,gce_tile,final,14.4,0,8.6,0,0,3295,,"first routed tile; sign-off: drc, lvs, routing, clocks and slack pass (+18.2 ps, +7.8 ps hold), 19 ports without a buffer"
tile-8,gce_tile,final,22.6,0,9.2,0,0,3186,,"buffers on every switching port, 26 product registers a slice; sign-off slack +32.0 ps, hold +8.6 ps, electrical pass"
tile-9,gce_tile,final,17.4,0,9.5,0,0,3168,18306,"shift mode timed in the flow after the tree; 65% utilization"
top-4,gce_top,final,15.9,0,8.0,0,0,13505,,"first routed top, on the routed tile's views; M6 and M7 over the front row"
top-5,gce_top,final,11.3,0,8.2,0,0,13542,,"port buffers; sign-off: setup +13.7 ps, hold -8.7 ps in shift at FF (scan_in[1] to the first flop of chain 1)"
top-6,gce_top,14_eco,2.4,0,10.4,0,0,13899,,"shift mode in the flow; detailed route left a chain hop at -3.2 ps hold, the ECO round mended it; sign-off setup +0.2 ps, hold +10.2 ps"
top-7,gce_top,14_eco,10.7,0,11.7,0,0,13941,115108,"denser strip straps and mesh; flow's drop estimate at SS 1.5% (was 8%)"
