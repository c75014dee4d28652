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
tile-10,gce_tile,final,17.4,0,9.5,0,0,3168,18306,"tile-9's layout signed off again after the top's register RTL changed; SIGNOFF PASS (setup +23.7 ps, hold +8.1 ps)"
top-8,gce_top,14_eco,-18.7,-18.7,11.9,0,0,13876,,"mesh via stacks of 8 cuts; detailed route +9.7 ps setup and +6.3 ps hold, then the ECO round's 10 ps hold aim put 2,062 hold buffers in"
top-9,gce_top,14_eco,-19.1,-19.1,9.2,0,0,13762,,"ECO hold aim 3 ps (82 hold buffers); its slew repair cut a 184 um net with weak buffers and setup fell"
top-10,gce_top,14_eco,10.6,0,9.2,0,0,13762,,"ECO by routed repair aimed at 10 ps setup and 3 ps hold; sign-off electrical: no pin over the slew limit"
tile-11,gce_tile,final,17.4,0,9.5,0,0,3168,18306,"make signoff from a clean clone (6e56c4a): layout identical to tile-9; SIGNOFF PASS with the tile's own testbench as an extra bench"
top-11,gce_top,14_eco,10.6,0,9.2,0,0,13762,106624,"make signoff from a clean clone: layout identical to top-10; sign-off setup +20.2 ps, hold +8.5 ps, IR 1.62%, DRC clean; SIGNOFF PASS on c3e5f2b after a stale pending row was dropped"
tile-12,gce_tile,final,16.7,0,9.6,0,0,3130,,"63.072 x 73.71 um: 69.27% utilization, under the 69.5% floor; global route overflow 104 at the south pins, cleared by detailed route"
tile-13,gce_tile,final,12.4,0,9.7,0,0,3155,,"62.64 x 73.44 um: 70.59% utilization, over the 70.5% ceiling"
tile-14,gce_tile,final,14.5,0,8.7,0,0,3138,,"62.64 x 73.71 um (4,617 um2): 69.93% utilization; SIGNOFF PASS (setup +22.0 ps, hold +8.7 ps)"
top-12,gce_top,11_global_route,-38.6,-1453.2,9.8,1343,,13699,,"439.776 x 219.78 um from tile-14: crossbar selects placed up to 270 um from their operand registers, act_ret_valid's enables"
top-13,gce_top,11_global_route,-377.0,-228091,2.6,4902,,14310,,"a BUFx4f repeater for each back-row input in four rows under the tiles' halo: crowded strip top, 165 ps of clock skew at global route; HB1xp67 chains at the tree"
top-13b,gce_top,11_global_route,-295.7,-70345,2.7,11610,,15384,,"column bus registers under their tile column (plus repeaters, hold buffers barred): 6 x 768 wires across the strip"
top-13c,gce_top,11_global_route,-180.4,-64356,8.9,5541,,14093,,"repeaters in eight rows, hold buffers barred from design and setup repair: skew 86 to 170 ps"
top-14,gce_top,14_eco,10.7,0,9.7,0,0,13748,,"no repeaters; hold buffers barred from design and setup repair: global route -20.1 ps with 1,835 overflows, detailed route +10.7 ps"
top-15,gce_top,14_eco,10.6,0,8.5,0,0,13689,,"back-row drivers held to BUFx4f or INVx4 after global-route repair (1,240 strengthened); routed repair with more rounds; detailed route +10.1 ps"
rel-1,gce_tile,final,14.5,0,8.7,0,0,3114,18240,"make signoff with the release bars on a clean clone of d9e6673: layout identical to tile-14; SIGNOFF PASS (setup +22.0 ps, hold +8.7 ps, IR 0.17%, 69.93%)"
rel-1,gce_top,14_eco,10.6,0,8.5,0,0,13384,104524,"same run: layout identical to top-15; SIGNOFF PASS (setup +22.7 ps, hold +7.8 ps, IR 1.80%, slew 309.1 ps, 96,654 um2); own checks 11 of 11"
top-16,gce_top,12_detail_route,10.1,0,7.5,0,3,13681,,"hold repair without sizing down, so that no buffer becomes an HB1xp67 (rel-1's worst slew pin): tree stage +20.0 ps, global route -17.9 ps, then 3 M2 end-of-line violations at a collector register left by detailed routing; not taken"
eco-1,gce_top_eco,14_eco,12.3,0,8.3,0,0,,,"REMAINING patch by the router's netlist update from the prepared netlist (71 cells in, 8 out), then the base's routed repair: it sized and moved 82 cells of the start, which frozen placement failed; not taken"
eco-2,gce_top_eco,14_eco,10.6,0,8.5,0,0,13401,104712,"repair with every start cell locked and dont_touch: 196 cells added, 8 removed, 0 resized or moved, 1,378 nets rerouted; sign-off setup +17.6 ps (xfer_rdata[5]), hold +7.8 ps, 109.1 mW, drop 1.80%; frozen, equiv and rtl pass"
rel-1.1,gce_tile,final,14.5,0,8.7,0,0,3114,18240,"make signoff with the release bars on a clean clone of 78a50f9 (1 h 40 min): layout identical to rel-1; SIGNOFF PASS (28 passed)"
rel-1.1,gce_top,14_eco,10.6,0,8.5,0,0,13384,104524,"same run, release 1.0's top: DEF identical to rel-1; SIGNOFF PASS (30 passed; setup +22.7 ps, hold +7.8 ps)"
rel-1.1,gce_top_eco,14_eco,10.6,0,8.5,0,0,13401,104712,"same run, release 1.1's top: DEF identical to eco-2; SIGNOFF PASS (31 passed; setup +17.6 ps, hold +7.8 ps, 109.1 mW, drop 1.80%, 196 cells added, 8 removed, 1,378 nets rerouted); make checks 20 of 20"
rebuild-1.1,all,final,,,,,,,,"make release-1.1 (THREADS=8): commit 78a50f9 extracted into build/release-1.1/src and built there (tile, release 1.0's top, release 1.1's ECO top, views, hand-off) in 12 min; make release-1.1-check: the three DEFs equal rel-1.1's"
tile-g1,gce_tile,final,24.6,0,7.7,0,0,3179,18829,"release 1.2's clock gates (31 more in the tile); flow final; sign-off --only slack,electrical,clocks: setup +31.7 ps, hold +7.7 ps; --only power: 2.496 mW on the workload (5.245 in rel-1.1); idle 0.996 mW; utilization 71.38%, out of the 69.5 to 70.5% band (clock buffers, ICGs sized up to DC cells, hold buffers)"
top-g1,gce_top,final,10.6,0,8.5,0,0,69971,114332,"release 1.2's clock gates (189 in the top), tile-g1's views; 1,463 BUFx12 clock buffers, 19,616 hold buffers; sign-off --only slack,electrical,clocks: setup +11.4 ps (act_ret_data into the crossbar's input register), hold +6.5 ps, worst slew 135.4 ps; --only power: 22.7 mW own (46.2 in rel-1.1); make checks 11 of 12 (floorplan: the tile's utilization)"
tile-v3,gce_tile,final,18.1,0,9.4,0,0,3141,,"trial of tile-g1's netlist with BUFx4f, BUFx6f and BUFx12 in the tree and plain ICGs (tile-v1: BUFx4f/BUFx6f/BUFx12 alone, 70.53%, setup +24.7 ps; tile-v2: with BUFx3 too, 70.44%, +15.0 ps); utilization 69.66%; --only power: 2.035 mW on the workload, 0.596 mW idle; 316 clock buffers"
top-v3,gce_top,final,16.0,0,9.7,0,0,,,"trial on tile-v3's views with the same tree cells; 1,392 clock buffers; layout identical to top-g2"
tile-g2,gce_tile,final,18.1,0,9.4,0,0,3102,18487,"tile-v3's settings committed (0f89d54); DEF identical to tile-v3; whole sign-off with --record: SIGNOFF PASS (27 passed; setup +27.5 ps, hold +9.2 ps, 2.035 mW, drop 0.14%, utilization 69.66%, worst slew 201.3 ps); idle 0.596 mW; make checks 14 of 14"
top-g2,gce_top,final,16.0,0,9.7,0,0,13860,108703,"top-v3's settings committed (0f89d54); DEF identical to top-v3; 1,392 clock buffers, 16,774 hold buffers; whole sign-off with --record: SIGNOFF PASS (29 passed; setup +16.9 ps, hold +7.7 ps, 43.9 mW with the tiles against the goal of 98 mW, 19.5 mW own, drop 0.91%, worst slew 107.9 ps); idle 13.3 mW with the tiles (6.2 own) against the goal of 25 mW; router estimate: 22 pins past 108 ps, worst 111.0 ps"
rel-1.2,gce_tile,final,18.1,0,9.4,0,0,3102,18487,"make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release on a clean clone of b5c15b6 moved on to 1b1c0cf (1 h 34 min): DEF identical to tile-g2; SIGNOFF PASS (28 passed; setup +27.5 ps, hold +9.2 ps, 2.035 mW, drop 0.14%, mutants 96.7% with the design's bench alone); idle 0.596 mW"
rel-1.2,gce_top,final,16.0,0,9.7,0,0,13860,108703,"same run: DEF identical to top-g2; SIGNOFF PASS (30 passed; setup +16.9 ps, hold +7.7 ps, 43.9 mW with the tiles against the goal of 98 mW, drop 0.91%, worst slew 107.9 ps); idle 13.3 mW against the goal of 25 mW (IDLE GOAL PASS); make checks 14 of 14"
rebuild-1.0,all,final,,,,,,,,"make release-1.0 (THREADS=8): commit d9e6673 extracted into build/release-1.0/src and built there (tile, top, views, hand-off) in 7 min; make release-1.0-check: both DEFs equal rel-1's"
rebuild-1.2,all,final,,,,,,,,"make release-1.2 (THREADS=8): commit 1b1c0cf extracted into build/release-1.2/src and built there (tile, top, views, hand-off) in 6 min; make release-1.2-check: both DEFs equal rel-1.2's (RELEASE 1.2 DEFS EQUAL)"
layer-1.2,gce_top,final,,,,,,,,"release 1.2's layouts (rel-1.2) with the sustained-layer bench and configurations at 0.709 ns: 198.03 mW for the block with its tiles (tile 10.45 mW, top own 72.60 mW) over 9,936 cycles of steady state; goal of release 1.3 set at 221.8 mW (1.12 times); record 'Release 1.3 power'"
tile-r0,gce_tile,final,24.0,0,8.9,0,,3129,18593,"release 1.2's RTL and flow with clk at 666 ps (8 threads): flow setup +24.0 ps (-22.9 before repair at global route, operand bank select to the product rows); 1,555 hold buffers; utilization 69.74%"
top-r0,gce_top,final,-14.1,,5.9,0,,69576,109088,"release 1.2's RTL and flow with clk at 666 ps on tile-r0's views (8 threads; the same slack on 4 threads): misses only on wgt_valid into the weight FIFO gates (-10.8 ps) and the credit count; 15,498 hold buffers; path classes in the record 'Release 1.3'"
top-r1,gce_top,final,11.6,,9.0,0,,69643,110101,"top-r0 with each weight FIFO gate copied per group of at most 64 of its flip-flops (36 copies): detailed route -4.8 ps, +11.6 ps after the routed repair; 15,966 hold buffers; not taken"
top-r2,gce_top,final,10.7,,8.5,0,,69276,107820,"top-r0 with a clock tree of SLVT buffers: detailed route +17.6 ps, final +10.7 ps; 15,150 hold buffers; taken"
top-r3,gce_top,final,-265.7,,8.0,0,,69352,109231,"top-r1 and top-r2 together: a crossbar select path strung 15 repeaters at global route (-334.5 ps after repair); not taken"
top-r4,gce_top,final,12.5,,6.8,0,,69272,107614,"top-r2 with hold repair aimed at 3 ps past the check (was 10): 13,701 hold buffers (7,353 at the tree, 4,900 of them on scan inputs); taken"
top-r5,gce_top,final,15.4,,4.1,0,,69383,106560,"top-r4 without HB1xp67 and HB2xp67 for hold: 12,576 hold buffers, hold 2.7 ps thinner; not taken"
tile-r6,gce_tile,final,18.8,0,9.9,0,,3051,17335,"tile-r0 with its chains stitched gate by gate: 357 hold buffers, but utilization 68.00% on release 1.2's outline, outside the band of 69.5% to 70.5%"
top-r6,gce_top,final,19.1,,7.0,0,,68794,98499,"top-r4 with the chains gate by gate, on tile-r6's views: 3,368 hold buffers"
tile-r7,gce_tile,final,18.7,0,6.3,0,,3104,18118,"tile-r0 with hold repair at 3 ps: 1,060 hold buffers, utilization 69.18% (out of the band); not taken"
tile-r8,gce_tile,final,20.9,0,8.6,0,,3116,18445,"tile-r0 with the SLVT clock tree: 1,477 hold buffers, utilization 69.45% (out of the band); not taken"
tile-r9,gce_tile,final,18.2,0,6.5,0,,3109,18234,"tile-r0 with hold repair at 8 ps: 1,174 hold buffers, utilization 69.30% (out of the band); not taken"
top-r10,gce_top,final,10.3,,6.7,0,,,99901,"tile-r0's tile; top-r4 with the top's chains gate by gate: 6,145 hold buffers (1,192 on the result pins, whose registers arrived 7 ps before the mean); sign-off's slack check: setup +10.8 ps, hold +6.5 ps"
top-r12,gce_top,final,11.2,,7.0,0,,68849,99692,"top-r10 with the result pin gate one buffer later in the tree: 5,236 hold buffers; not taken"
top-r13,gce_top,final,10.5,,7.6,0,,68705,99858,"top-r12 with the crossbar's and the weight FIFO's gates one tree level earlier: 5,665 hold buffers; not taken"
tile-r11,gce_tile,final,20.6,0,10.2,0,,3067,17471,"tile-r6 on seven rows less (62.64 x 71.82 um): utilization 70.18%, 399 hold buffers; sign-off's slack check setup +30.4 ps, hold +10.1 ps; make checks 15 of 15 with top-r11; release 1.3's tile"
top-r11,gce_top,final,26.3,,6.9,0,,67089,94677,"top-r4 with the chains gate by gate, on tile-r11's views: 3,607 hold buffers; sign-off's slack check setup +23.1 ps, hold +6.9 ps; flat timing setup +18.3 ps, hold +6.9 ps at FF; release 1.3's top"
rel-1.3,gce_tile,final,30.4,0,10.1,0,0,3044,17471,"make signoff THREADS=8 SIGNOFF_JOBS=8 on a clean clone of 357beca (moved on to 38de415, the recorded figures, before the second call with SIGNOFF_FLAGS=--release): DEF identical to tile-r11; SIGNOFF PASS (28 passed; setup +30.4 ps, hold +10.1 ps at 666 ps, 2.105 mW, drop 0.12%, utilization 70.18%, worst slew 224.3 ps, mutants 96.7%); idle 0.649 mW, sustained layer 11.18 mW; 399 hold buffers"
rel-1.3,gce_top,final,23.1,0,6.9,0,0,12800,94677,"same run: DEF identical to top-r11; SIGNOFF PASS (30 passed; setup +23.1 ps, hold +6.9 ps at 666 ps, 44.96 mW with the tiles against 98, drop 0.99%, worst slew 117.5 ps, control mutants 95%); idle 14.51 mW against 25, sustained layer 208.92 mW against 221.8 (goals check PASS); make checks 15 of 15; 3,607 hold buffers; router estimate: 11 pins past 108 ps, worst 124.6 ps"
rebuild-1.3,all,final,,,,,,,,"make release-1.3 (THREADS=4, RELEASE_THREADS=4): commit 357beca built in build/release-1.3/src (tile, top, views, hand-off) in 6 min; make release-1.3-check: both DEFs equal rel-1.3's"
tile-s1,gce_tile,final,18.4,0,10.5,0,0,3081,17685,"release 1.4's first spares: 12 clusters of 14 cells (168) in the 266-row tile: utilization 70.50%, at the band's edge; 497 hold buffers"
tile-s3,gce_tile,final,10.6,0,10.1,0,0,3087,17733,"one row taller (267 rows), clusters by three-pass cover: 15 clusters, 210 spares, 70.38%; sign-off electrical FAIL: 11 pins of the scan enable tree at 361 ps against 320 (hold repair sized its repeaters down to HB1xp67); setup +21.9 ps, hold +9.8 ps, 2.19 mW"
tile-s4,gce_tile,final,10.6,0,10.1,0,0,3087,17733,"tile-s3 with the routed repair round: the repair saw no slew over its limit (func mode holds scan_en constant), still 361 ps at sign-off; not taken"
tile-s5,gce_tile,final,16.8,0,8.8,0,0,3094,,"tile-s3 with a 25% slew margin: 379 ps on 10 pins, an HB1xp67 at scan_en driving nine buffers; not taken"
tile-s6,gce_tile,final,22.0,0,10.5,0,0,3103,,"scan enable repeaters held from later sizing: sign-off electrical and slack pass, but utilization 70.73%, out of band"
tile-s7,gce_tile,final,6.9,0,10.4,0,0,3100,17758,"two rows taller, 62.64 x 72.63 um (269 rows): 70.13%, 14 clusters, 196 spares (1.10%), 404 hold buffers; sign-off setup +17.7 ps, hold +10.1 ps; release 1.4's tile"
top-s1,gce_top,final,11.1,0,7.4,0,0,67498,96611,"first spares: 34 clusters, trial placement without timing, 30 um reach with 5 um margin: 32 registers beyond 30 um at the routed top (worst 33.8 um)"
top-s2,gce_top,final,13.1,0,6.6,0,0,67585,97861,"8 um margin, 46 clusters: 42 registers beyond 30 um (34.9 um, crossbar columns in a channel)"
top-s3,gce_top,final,-128.4,-14204,8.0,0,0,67548,100806,"trial placement with timing in the stage's session: global route first-pass overflow 145,262 tracks, setup -128 ps; not taken"
top-s4,gce_top,final,21.7,0,6.9,0,0,67606,97987,"trial without timing in its own session, 35 um reach, 8 um margin, 35 clusters: 124 registers beyond 35 um (51.8 um, the weight FIFO between tiles 3 and 4)"
top-s6,gce_top,final,12.1,0,7.2,0,0,67559,98303,"three-pass cover with the rows, 35 um: 51 clusters, 1,224 spares (1.25%), worst register 30.1 um; 4,913 hold buffers (top-s5, 30 um: 74 clusters, 1,776 spares, stopped)"
top-s8,gce_top,final,13.3,0,5.8,0,0,67278,95795,"control units first (13 clusters within 20 um) and NOR2xp67: 58 clusters, 1,392 spares; 3,870 hold buffers"
top-s9,gce_top,final,23.4,0,6.9,0,0,67765,,"four BUFx4f a cluster: 58 clusters, 1,508 spares (1.53%); base of eco-s10 to eco-s12"
top-s11,gce_top,final,-6.1,,6.9,0,0,,99781,"on tile-s7, richer control-unit clusters (6 INVx1, 4 OAI21, 2 NAND3, 2 NOR3, 8 BUFx4f): 1,598 spares, 6,327 hold buffers over the goal of 6,000; not taken"
top-s12,gce_top,final,18.4,0,6.9,0,0,,96754,"on tile-s7: 55 clusters, 1,430 spares (1.48%), worst register 30.1 um; 3,383 hold buffers; sign-off setup +20.3 ps, hold +6.8 ps; release 1.4's top"
eco-s1,gce_top_eco,2_spares,-415.7,,7.2,0,0,,,"DROPPED cone (24 gates) on the spares nearest the bound registers' centre, on top-s6: 50 nets routed, no cell changed; NOR2xp33 spares driving long wires"
eco-s6,gce_top_eco,2_spares,-74.5,,5.8,0,0,,,"on top-s8: gates at the mean of their nets, moves and swaps among free spares, spare buffers on branches over 25 um (eco-s2 to eco-s5 on top-s6: -352 to -763 ps)"
eco-s9,gce_top_eco,2_spares,-45.5,,5.8,0,0,,,"the read merge on one AO22x1 after the hold multiplexer: the old read data keeps 53 ps, the merge costs 90 (eco-s7 -44.9, eco-s8 -35.1)"
eco-s10,gce_top_eco,2_spares,0.4,0,6.9,0,0,,,"on top-s9: the STATUS term into the early leg of bit 2's NOR, found by query; worst path a base path slowed by a tap on access_addr[9]; reviewed"
eco-s12,gce_top_eco,2_spares,-105.4,,6.9,0,0,,,"spare buffers on every branch over 12 um: more buffers on the cone's own path; not taken (eco-s11 with slack-priced taps: +0.4 ps)"
eco-s13,gce_top_eco,final,18.4,0,6.9,0,0,,,"on top-s12 after review: flop on an ungated leaf, taps over 10 um through spare buffers, AND form of the leg: 47 spares (23 gates, 23 buffers, 1 flop), no cell changed, 0 router violations; sign-off frozen, electrical, slack pass; 355 nets rerouted (goal 290); release 1.4.1's top"
eco-n1,gce_top_eco,2_spares,12.5,0,6.9,0,0,,,"eco-s13's stage with dont_touch on every other signal net during the route: 82 nets changed, 285 neighbours moved (eco-s13: 273); scratch copy of the stage, not kept"
eco-n2,gce_top_eco,2_spares,12.6,0,6.9,0,0,,,"eco-s13's stage with the ECO's nets on M4-M7: 621 neighbours moved; not kept"
eco-n3,gce_top_eco,2_spares,11.0,0,6.9,0,0,,,"the same on M5-M7: 559 neighbours moved; not kept"
eco-n4,gce_top_eco,2_spares,12.5,0,6.9,0,0,,,"the same on M2-M4: 386 neighbours moved; not kept"
eco-n5,gce_top_eco,2_spares,12.5,0,6.9,0,0,,,"the same on M2-M3: 460 neighbours moved; not kept"
eco-s14,gce_top_eco,final,18.37,0,6.86,0,0,,,"on top-s12: the cone reads the top's own decodes (scripts/eco_taps.py, proved on all 2^19 states of the access registers): 9 gates, 9 buffers, 1 flop (spare_0_1) from five clusters, no cell changed, 0 router violations; sign-off frozen (180 nets rerouted, goal 290), equiv, rtl, slack, electrical pass; own ECO checks pass, check-eq-eco without hints in 16 s; release 1.4.1's top"
rel-1.4,gce_tile,final,17.7,0,10.1,0,0,3076,17758,"sign-off in the checkout on tile-s7 after the --record runs: SIGNOFF PASS (28 passed; setup +17.7 ps, hold +10.1 ps at 666 ps, 2.247 mW, drop 0.14%, utilization 70.13%, worst slew 194.1 ps, coverage 100/100%, mutants 100/100%); idle 0.783 mW, sustained layer 11.37 mW; not a clean-checkout release run"
rel-1.4,gce_top,final,20.3,0,6.8,0,0,13078,96754,"same runs on top-s12: SIGNOFF PASS (30 passed; setup +20.3 ps, hold +6.8 ps, 46.73 mW with the tiles against 98, drop 0.90%, worst slew 100.4 ps, coverage 99.8/99.5%, mutants 100/95%); idle 16.35 mW against 25, sustained layer 211.34 mW against 221.8 (goals PASS); own checks one by one pass; flat timing +6.9 ps setup, +6.9 ps hold"
rel-1.4,gce_top_eco,final,19.6,0,6.8,0,0,13078,96754,"same runs on eco-s13: SIGNOFF OPEN (30 passed; open goals: nets_rerouted 355 against 290); frozen (base layers, placement, clock tree), equiv, rtl, gatesim, slack, electrical, drc, lvs pass; 0 cells added/moved/removed/resized; worst slew 220.3 ps; masks M2-M7, V1-V6; check-eq-eco no answer (listed)"
rel-1.4.1,gce_tile,final,17.7,0,10.1,0,0,3076,17758,"release run: make records on a clean clone of 0f657d6, record committed as 3264240, make signoff --release at 3264240 (THREADS=8, SIGNOFF_JOBS=8): SIGNOFF PASS (28 passed; setup +17.7 ps, hold +10.1 ps, 2.247 mW, drop 0.14%, 70.13%, worst slew 194.1 ps, coverage 100/100%, mutants 96.7/100%); idle 0.783 mW, sustained layer 11.37 mW; DEF equal to tile-s7"
rel-1.4.1,gce_top,final,20.3,0,6.8,0,0,13078,96754,"same release run on top-s12 (release 1.4): SIGNOFF PASS (30 passed; setup +20.3 ps, hold +6.8 ps, 46.73 mW with the tiles against 98, drop 0.90%, worst slew 100.4 ps, coverage 99.8/99.5%, mutants 100/95%); idle 16.354 mW against 25, sustained layer 211.34 mW against 221.8 (goals PASS)"
rel-1.4.1,gce_top_eco,final,19.7,0,6.8,0,0,13078,96754,"same release run on eco-s14 (release 1.4.1): SIGNOFF PASS (31 passed; frozen with base layers, placement and clock tree, equiv, rtl, gatesim, goals: 0 cells added/moved/removed/resized, 180 nets rerouted against 290; setup +19.7 ps, hold +6.8 ps, 46.73 mW, worst slew 135.2 ps, mutants 100/100%)"
rebuild-1.4.1,all,final,,,,,,,,"make release-1.4.1 (RELEASE_THREADS=8): commit 3264240 extracted into build/release-1.4.1/src and built there (tile, release 1.4's top, release 1.4.1's ECO top on it, views, hand-off) in 8 min 11 s; make release-1.4.1-check: the three DEFs equal rel-1.4.1's (RELEASE 1.4.1 DEFS EQUAL)"
top-w1,gce_top,final,13.89,0,7.27,0,0,13502,99420,"release 2.0, two rows of six on the folded RTL (DROPPED in the base layers), repairs reading the constraints on the wires; 3,752 hold buffers; sign-off on it fails electrical port_buffers: a setup repair took the buffer of act_ret_valid out"
top-w2,gce_top,final,29.26,0,7.27,0,0,13393,99840,"top-w1 with the port nets held from the repair stage on (1,671 nets); act_ret_valid drives one buffer; 4,807 hold buffers; tile DEF equal to tile-s7"
top3x4-1,gce_top_3x4,final,28.70,0,7.31,0,0,13550,97341,"release 2.0, first layout of three rows of four with the plan's settings (strip of 353 rows, input band of 24 rows, result byte registers in the tiles' bands, register port within 93 um): 294.624 x 334.26 um, 98,481 um2; 60 spare clusters (1,560 cells, worst register 31.1 um); global route usage 21.9% (M4 31.8%, M7 23.1%), 392 tracks over on 387 gcell edges; 3,524 hold buffers; 6 min 17 s at 8 threads"
so-tile-1,gce_tile,final,17.7,0,10.1,0,0,3076,17758,"sign-off in the checkout, no release bars, on the tile built again to tile-s7's DEF: SIGNOFF PASS (28 passed; 2.247 mW, drop 0.14%, 70.13%, worst slew 194.1 ps, coverage 100/100%, mutants 100/100% with the tile bench counted); idle 0.783 mW, sustained layer 11.37 mW"
so-top-w2,gce_top,final,30.7,0,7.1,0,0,13089,99840,"sign-off in the checkout with --record, no release bars, on top-w2: SIGNOFF PASS (29 passed; 47.52 mW with the tiles against 98, drop 1.06%, worst slew 117.5 ps, coverage 99.8/99.5%, mutants 100/100%); idle 16.98 mW against 25, sustained layer 211.7 mW against 221.8 (goals PASS)"
so-3x4-1,gce_top_3x4,final,28.9,0,7.2,0,0,13220,97341,"sign-off in the checkout with --record, no release bars, on top3x4-1: SIGNOFF FAIL on levels alone (the tile's GDS had been written again since its run; 28 passed: drop 0.94%, worst slew 153.5 ps, coverage 99.8/99.5%, mutants 100/100%); its power of 20.98 mW left the tiles out for the same reason; idle 16.66 mW against 25, sustained layer 214.7 mW against 221.8 (goals PASS)"
so-tile-2,gce_tile,final,17.7,0,10.1,0,0,3076,17758,"sign-off in the checkout, no release bars, on the same tile with its GDS written again without timestamps: SIGNOFF PASS (28 passed)"
so-3x4-2,gce_top_3x4,final,28.9,0,7.2,0,0,13220,97341,"sign-off in the checkout with --record, no release bars, on top3x4-1 after so-tile-2: SIGNOFF PASS (29 passed; 47.95 mW with the tiles against 98, drop 0.94%, worst slew 153.5 ps, coverage 99.8/99.5%, mutants 100/100%)"
top-w3,gce_top,final,29.26,0,7.27,0,0,13089,99840,"release 2.0 layout built again from 28a06fe (seven threads) with the hand-off views' mend: flow figures and cells of top-w2 (area here is sign-off's cell area); 4,807 hold buffers; the top's models now carry setup and hold on every scan_in (HANDOFF PASS, 1,632 slice sites from the hand-off folder)"
top3x4-2,gce_top_3x4,final,28.70,0,7.31,0,0,13220,97341,"top3x4-1 built again from 28a06fe (seven threads): same flow figures and cells (area here is sign-off's cell area); 3,524 hold buffers; HANDOFF PASS with scan arcs in every model and 1,728 slice sites from the hand-off folder"
so-tile-3,gce_tile,final,17.7,0,10.1,0,0,3076,17758,"sign-off in the checkout with --record, no release bars, on tile-s7's tile built again: SIGNOFF PASS (27 passed, record written)"
so-top-w3,gce_top,final,30.7,0,7.1,0,0,13089,99840,"sign-off in the checkout with --record, no release bars, on top-w3: SIGNOFF PASS (29 passed; 47.52 mW with the tiles against 98, drop 1.06%, worst slew 117.5 ps, coverage 99.8/99.5%, mutants 100/100%); idle 16.98 mW against 25, sustained layer 211.7 mW against 221.8 (goals PASS); make checks 24 passed, 0 failed"
so-3x4-3,gce_top_3x4,final,28.9,0,7.2,0,0,13220,97341,"sign-off in the checkout with --record, no release bars, on top3x4-2: SIGNOFF PASS (29 passed; 47.95 mW with the tiles against 98, drop 0.95% VDD and 0.79% VSS, worst slew 153.5 ps, coverage 99.8/99.5%, mutants 100/100%); idle 16.66 mW against 25, sustained layer 214.7 mW against 221.8 (goals PASS)"
rel-2.0-tile,gce_tile,final,17.7,0,10.1,0,0,3076,17758,"sign-off with --release on a clean clone of 28a06fe built by the CI dry run (DEF equal to tile-s7): SIGNOFF PASS (28 passed, record compared), 17 min"
rel-2.0-top,gce_top,final,30.7,0,7.1,0,0,13089,99840,"sign-off with --release on the same clean clone, top equal to top-w3 byte for byte: SIGNOFF PASS (30 passed, 17 recorded figures compared), 58 min"
rel-2.0-3x4,gce_top_3x4,final,28.9,0,7.2,0,0,13220,97341,"sign-off with --release on the same clean clone, top equal to top3x4-2 byte for byte: SIGNOFF PASS (30 passed), 65 min"
faults-2.0,all,final,,,,,,,,"make check-faults CHECK_THREADS=8 in the checkout at 858e714, on the layouts of tile-s7, top-w3 and top3x4-2 (DEFs 2e23e5f9, a39738e8, d7891a90): every own check fed its bad input failed as it must, 24 passed, 0 failed, in 66 min"
records-2.0,all,final,,,,,,,,"make records THREADS=8 SIGNOFF_JOBS=8 on a clean clone of c4229ae: tile and both outlines built to the DEFs of tile-s7, top-w3 and top3x4-2 (2e23e5f9, a39738e8, d7891a90) with their hand-off; recorded checks of each level (8 passed), the tile's whole sign-off SIGNOFF PASS (28 passed), both tops' power with each tile counted; RECORDS DONE, runs/signoff.csv rewritten byte for byte equal to the committed one; 141 min"
