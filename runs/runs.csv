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
