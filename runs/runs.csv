run,level,stage,core_um,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
tile_first_placement,npu_tile,placed,124.20x170.10,51381,5957,45.9,12.1,0,,,,"48,520 cells at synthesis; WNS -99.2 before setup repair"
tile_sized,npu_tile,placed,130.03x159.84,46227,5491,44.4,16.6,0,,,,"width from cell area; WNS -8.4 before setup repair"
tile_sized_later_rtl,npu_tile,placed,131.33x159.84,45746,5579,44.4,20.1,0,,0,,"overflow and WNS -19.2 from a trial global route"
cluster_first_placement,npu_cluster,placed,627.97x212.49,19165,,,12.0,0,,,,"tile 126.36x172.26; WNS -99.1 before setup repair"
cluster_new_rtl,npu_cluster,placed,627.97x212.49,18921,,,-7.4,-26.1,,,,"WNS -112.9 before setup repair"
cluster_sized_tile,npu_cluster,placed,638.33x202.23,19088,2078,72.3,-13.2,-60.7,,,,"tile 132.19x162.00; WNS -141.5 before setup repair"
cluster_later_tile,npu_cluster,placed,643.52x202.23,18716,2009,72.3,3.7,0,,0,,"tile 133.49x162.00; overflow and WNS -50.0 from a trial global route"
tile_lanes12,npu_tile,placed,117.50x159.84,38591,4683,44.9,13.8,0,,0,,"LANES 12; WNS -25.7 before setup repair; -4.6 from a trial global route"
cluster_lanes12,npu_cluster,placed,588.22x202.23,18287,1952,71.5,11.3,0,,0,,"tile 119.66x162.00; WNS -25.7 before setup repair; -34.5 from a trial global route"
tile_scan,npu_tile,placed,117.50x159.84,38696,5062,46.9,14.2,0,,,,"scan flops swapped after floorplan and 4 chains stitched after global placement; WNS -42.2 before setup repair"
cluster_scan,npu_cluster,placed,588.22x202.23,,2236,71.8,-12.4,-53.9,,,,"16 chains through the tiles; all failing paths from lnk_kind and lnk_addr pins into the store and broadcast state"
tile_tree_leaf_memories,npu_tile,cts,117.50x159.84,,,,,,,,,"memories on the nearest leaf, clocked last; 3,211 hold endpoints; hold repair stopped at 7,891 buffers (RSZ-0060)"
tile_tree_early_memories,npu_tile,cts,117.50x159.84,,,,-96.9,,+14.8,,,"memories 100 ps ahead; 6,097 hold buffers, 1,899 chains of them on SI; gating checks of the valid pins 97 ps short"
tile_tree_restitched,npu_tile,cts,117.50x159.84,,,,-29.6,-1235.7,+14.8,,,"chains restitched in tree order, valid pins at 400 ps; 3,908 hold buffers"
tile_routed,npu_tile,eco,117.50x159.84,43324,,49,-4.0,-8.2,-13.7,0,0,"extracted, SS and FF; detailed route 9 iterations, 1 h 14 min at 8 threads; ECO rounds off"
cluster_tree_cts_views,npu_cluster,cts,588.22x202.23,,,,+13.8,0,+12.5,,,"tile views from the tile's tree stage; 7,246 hold buffers at a 40% limit"
cluster_routed,npu_cluster,eco,588.22x202.23,27062,,72,-19.7,-133.1,-68.2,0,0,"tile views from the tile's tree stage; extracted, SS and FF; detailed route 5 iterations, 1 h 21 min at 6 threads; ECO rounds off"
tile_tree_balanced,npu_tile,cts,117.50x159.84,,,,-40.3,-1988.5,+14.7,,,"chains by clock gate, gates and leaves moved to the mean arrival; 4,450 hold buffers (5,207 before the move, setup -76.5)"
tile_second_pass,npu_tile,eco,117.50x159.84,43933,,50,-35.7,-342.9,-3.0,0,0,"extracted, SS and FF; detailed route 7 iterations, 43 min at 8 threads; two ECO rounds (-28.1/-50.7 before)"
cluster_tree_aligned,npu_cluster,cts,588.22x202.23,,,,-63.1,-76.6,+14.9,,,"tile pins aligned to 507-521 ps, memories aligned; 8,586 hold buffers at a 70% limit; tile views from the tile's tree stage"
cluster_second_pass,npu_cluster,eco,588.22x202.23,29727,,73,+12.2,0,+1.5,0,0,"extracted, SS and FF, against the tile's tree-stage views; detailed route 5 iterations, 46 min at 6 threads; two ECO rounds (+16.7/-35.2 before)"
tile_tree_own_trial,npu_tile,cts,117.50x159.84,,,,+10.9,0,+15.0,,,"trial on the second pass's placed tile: own tree, gates split to 24, leaves of 20, six loads a branch; registers 218.8-273.2 ps (estimate); 2,362 hold buffers"
cluster_trunk_trial,npu_cluster,cts,588.22x202.23,,,,+61.1,0,+14.9,,,"trial on the second pass's placed top with the second pass's routed tile views: own trunk; tile pins 213.5-214.7 ps, top registers 486-548 ps; 4,529 hold buffers"
tile_third_pass,npu_tile,eco,121.82x159.84,41864,5360,46.8,+11.6,0,+8.1,0,0,"own tree, 20 ps input minimum, memory straps; extracted, SS and FF; detailed route 7 iterations, 14 min at 8 threads; two ECO rounds (+11.4/-13.5 before); whole sign-off run SIGNOFF PASS"
cluster_third_pass,npu_cluster,eco,605.50x202.23,21722,3121,73,+47.5,0,-1.5,0,0,"own trunk, bus rules, chains through the tiles first; extracted, SS and FF; detailed route 7 iterations, 36 min at 8 threads; two ECO rounds (+41.5/-58.8 before); whole sign-off run SIGNOFF OPEN (ir, output hold, port skew, clock slew)"
tile_fourth_pass,npu_tile,eco,118.80x159.84,41963,5372,48.0,+20.4,0,+9.2,0,0,"core 2,200 sites for 48%; hold misses that a round left unchanged mended at the pin; extracted, SS and FF; detailed route 16 min at 8 threads; two ECO rounds (+20.4/-21.6 before); whole sign-off run SIGNOFF PASS"
cluster_fourth_pass,npu_cluster,eco,593.41x202.23,28516,3209,72.8,+9.7,0,+6.9,0,0,"denser M7 to M9 grid with each bump on two M9 straps, SLVT trunk, clock trim on extracted parasitics in the ECO stage; extracted, SS and FF; detailed route 52 min at 8 threads; three ECO rounds (+12.2/-37.9 before); whole sign-off run SIGNOFF FAIL (one data pin slew, two stale pending rows; clocks open)"
cluster_fifth_pass,npu_cluster,eco,593.41x202.23,,,,+26.2,,-47.9,0,0,"fourth pass's detailed route; ECO with per-tile clock pin stages, measured stage delay, clock gates' taps following their lower taps, leaf split, slew repair into the tiles and 18 ps hold uncertainty at the tile clock pins; first round only (hold counts the 18 ps); the second round's detailed route stopped with a segmentation fault in pin access and the database was lost; flow reverted"
cluster_patch_stage,npu_cluster,patch,593.41x202.23,,,,+9.3,0,+4.6,0,0,"patch stage in make after the ECO stage (+9.7/+6.9): 3 leaves split, one early leaf delayed, 3 slew nets, 306 hold buffers, 617 nets rerouted; partial sign-off (clocks, electrical, slack) clears the three pending rows of the top; the tile ECO reran to a different database, so no whole run this build"
cluster_launch_lag,npu_cluster,patch,593.41x202.23,27801,3326,72.8,+27.6,0,+6.2,0,0,"empty-folder build; tile-launch registers 60 ps late at SS; ECO stopped at DRT-1231 (rerouted) and crashed in round 2 (pin access), patch/final/GDS by hand on round 1; whole sign-off run SIGNOFF FAIL on port register skew only (72.2 ps); flat timing clean in setup and hold, launch check 18.9 ps against 20 ps"
tile_empty_folder,npu_tile,eco,118.80x159.84,41963,5372,48.0,+20.4,0,+9.2,0,0,"empty-folder build at 8 threads, 35 min; final.odb byte for byte the fourth pass's; whole sign-off run SIGNOFF PASS"
cluster_port_lag,npu_cluster,patch,593.41x202.23,29522,3455,72.9,+41.8,0,+3.3,0,0,"top rebuilt from floorplan by make at a470c1e on the same tile; port registers 40.3 ps late at SS, ECO rounds in sessions of their own (no crash), patch counts scan chain ends as port registers; whole sign-off SIGNOFF PASS (port skew 30.8 ps), flat timing PASS (launch 35.0 ps)"
release_1.0_tile,npu_tile,eco,118.80x159.84,41963,5372,48.0,+20.4,0,+9.2,0,0,"release 1.0 (623e528): make signoff from a fresh clone at 8 threads; final.odb byte for byte the empty-folder build's; SIGNOFF PASS in make signoff and with --release"
release_1.0_top,npu_cluster,patch,593.41x202.23,29522,3455,72.9,+41.8,0,+3.3,0,0,"release 1.0 (623e528): same netlist as cluster_port_lag; make signoff 14 of 14 steps passed (SIGNOFF PASS, flat timing, own checks); --release run in runs/release_1.0.rst"
cluster_scan_order,npu_cluster,eco,593.41x202.23,25903,,,+34.1,0,+3.0,0,0,"trial on the placed top: scan segments ordered by clock arrival after the tree, input hold left to the ECO stage; hold buffers 420 at the tree stage, 3,508 at ECO and 3,570 after patch (5,485, 7,461 and 7,521 in the release); after patch setup +16.3, hold +1.1; signoff --only slack,clocks,electrical: setup -1.3 ps on lnk_kind[1], rest pass"
tile_release_rebuild,npu_tile,eco,118.80x159.84,41963,5372,48.0,+20.4,0,+9.2,0,0,"release 1.0 tile flow (482b005) from an empty folder on a second machine at 8 threads, 66 min; final.odb byte for byte release 1.0's; 3,041 hold buffers; hold census of both levels (runs/tile_hold_census.rst)"
tile_1.1_first,npu_tile,eco,118.80x159.84,39448,5204,47.1,+19.3,0,+8.0,0,0,"1.1 flow at b55b85d, 8 threads: delay cells, scan order by clock, input hold at ECO, 12 ps tree margin; 495 hold cells; one DRT-1231 stop in ECO round 1; whole sign-off SIGNOFF FAIL on input hold (53 endpoints, -7.6 ps at SS: ECO read the SDC before the SPEF) and record"
tile_1.1_fix,npu_tile,eco,118.80x159.84,39622,5222,47.2,+2.3,0,+7.9,0,0,"same routed tile, ECO and final again by hand at 7 threads with the constraints read after the parasitics (02c9205); 669 hold cells; signoff --only slack,clocks,electrical pass; power 63.224 mW (1.090 mW leakage)"
cluster_1.1_first,npu_cluster,eco,593.41x202.23,21801,2916,,+47.3,0,-66.3,0,,"1.1 flow at 7029a38 on the first 1.1 tile's views, 8 threads; 329 hold cells at the tree stage, 757 in ECO round 1, which stopped on DRT-1231 at u_mouth3/tile_wgt_data[70] SI; stopped unfinished at the session's end; figures are before the ECO stage"
tile_1.1_second,npu_tile,final,118.80x159.84,39622,5161,47.2,+2.3,0,+7.9,0,0,"1.1 flow at 1b4a7a1 from an empty folder on a new machine, 8 threads, 36 min; same stage figures as tile_1.1_fix; 669 hold cells; whole sign-off SIGNOFF PASS; power 63.224 mW (1.090 mW leakage)"
cluster_1.1_second,npu_cluster,final,593.41x202.23,22964,2867,72.5,+12.3,0,+4.9,0,0,"1.1 flow at 1b4a7a1 on tile_1.1_second's views, 8 threads; 474 hold cells at the tree stage, 1,549 in all; ECO round 1 stopped once on DRT-1231 and left 336 router violations, cleared in round 2; whole sign-off SIGNOFF FAIL on clock pin slew (118.0 ps at TT, 4 pins); flat timing FAIL on input hold (-14.3 ps SS, -7.0 ps FF); power 283.0 mW"
cluster_eco_clock_rules,npu_cluster,eco,593.41x202.23,,,,+15.5,0,+8.0,0,0,"ECO stage of ebc84a9 on cluster_1.1_second's droute.odb, 6 threads, scratch folder: clock non-default rule taken off before each ECO route, sessions one after another; rounds routed in 6, 4 and 4 iterations with no DRT-1231 stop"
cluster_clock_split,npu_cluster,final,593.41x202.23,22962,,,+11.5,0,+4.2,0,0,"patch and final stages with the clock leaf split at the widest gap, on cluster_eco_clock_rules's ECO database, 8 threads, scratch folder; 6 leaves split; signoff --only clocks,slack,electrical pass, clock pin slew 33.8 ps at TT"
cluster_flat_input_trial,npu_cluster,final,593.41x202.23,,,,+11.7,0,+4.2,0,0,"patch stage with input hold against the tiles' registers (76 pins, 124 BUFx2 stages at the pins) on cluster_eco_clock_rules's ECO database, 4 threads, scratch folder; flat timing PASS (hold +12.8 ps SS, +4.2 ps FF, +0.2 ps shift FF); signoff --only clocks,slack,electrical pass"
cluster_1.1_candidate,npu_cluster,final,593.41x202.23,23230,2888,72.5,+19.2,0,+4.0,0,0,"1.1 candidate: clean clone of 396e541, empty build, 8 threads; patch stage at c48475f; tile byte-identical to tile_1.1_second; 1,764 hold cells; ECO 2 rounds, no DRT-1231; whole sign-off SIGNOFF PASS at both levels; flat timing PASS; power 283.1 mW (0.592 mW leakage); 6 threads gave the same databases"
