run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place_01_first_placement,0d035c3,global placement,-0.397,-89.8,-0.005,0.95%,,17475
place_02_global_placement,4b55419,global placement,-0.182,-409.2,-0.009,0.79%,,17697
place_03_global_placement,ebc8fbb,global placement,-0.200,-370.7,-0.009,0.74%,,17700
place_03_detailed_placement,ebc8fbb,detailed placement,-0.203,-366.9,,,,17700
place_04_segments_12,f00074a,detailed placement,-0.067,-0.29,-0.009,,,16841
cts_01_register_tree,d6413bf,clock tree,-0.044,-0.13,-0.044,,,18234
cts_02_second_hold_pass,0841b40,clock tree,-0.044,-0.13,0.013,,,18275
grt_01_global_route,4cd4003,global route,-0.068,-3.66,-0.010,0,,18275
place_05_timing_fixes,1b079b8,detailed placement,-0.003,-0.003,-0.009,,,16843
ci_01_time_split,1b079b8,global placement,,,,,,
cts_03_branch_buffers,0639b9b,clock tree,-0.030,-0.09,0.013,,,18192
full_01_first_pass,c499a2a,clock tree,0.000,0,0.013,,,18173
full_01_first_pass,c499a2a,global route,-0.032,-1.23,-0.017,0,,18285
full_01_first_pass,c499a2a,detailed route,-0.023,-0.08,-0.018,0,0,18173
ci_03_whole_ci,cc6b492,global placement,,,,,,
full_02_second_pass,62ed091,clock tree,0.020,0,0.017,,,18711
full_02_second_pass,62ed091,global route,-0.018,-0.31,0.003,0,,18711
full_02_second_pass,62ed091,detailed route,-0.011,-0.019,-0.002,0,0,18711
ir_01_register_file_grid,248cd2e,power grid rebuilt on the routed database,,,,,,
cts_04_own_tree,97ca408,clock tree (trial on full_02 placement),,,,,,
cts_05_tree_shift,0eda129,clock tree with margins 20/20 (stopped at global route),0.020,0,0.018,,,
full_03_third_pass,0eda129,detailed placement,-0.006,-0.008,,,,16858
full_03_third_pass,0eda129,clock tree,0.040,0,0.010,,,17563
full_03_third_pass,0eda129,global route,-0.023,-0.062,-0.010,0,,17563
place_06_density,881bc53,global route (PLACE_DENSITY 0.62 and hold margin 20 ps),-0.071,-0.380,-0.002,0,,18252
place_06_density,881bc53,detailed placement (PLACE_DENSITY 0.56),-0.009,-0.124,-0.009,,,16876
place_06_density,881bc53,clock tree (PLACE_DENSITY 0.56),0.020,0,0.016,,,18322
place_06_density,881bc53,global route (PLACE_DENSITY 0.56),-0.018,-0.123,0.002,0,,18322
full_03_third_pass,0eda129,detailed route (killed at 49 GB in iteration 8),,,,,73,17563
full_03_third_pass,8b14b85,global route (spacing rule; stopped for the 20 um leaves),-0.065,-0.345,-0.020,0,,17563
full_03_third_pass,667f142,global route (20 um leaves; stopped for the merged run-gate group),-0.064,-0.346,-0.019,0,,17333
full_03_third_pass,7c27c4d,clock tree (third tree stage),0.034,0,0.010,,,17340
full_03_third_pass,7c27c4d,global route,-0.015,-0.066,-0.019,0,,17340
full_03_third_pass,7c27c4d,detailed route,,,,,0,17340
full_03_third_pass,7c27c4d,final report,0.007,0,-0.015,,0,17340
full_03_third_pass,49d3d07,sign-off run (setup SS met; hold FF -15.1 ps; slew and clock slew misses),0.007,0,-0.015,,0,17340
eco_01_clock_balance,eb1327f,ECO on full_03_third_pass (balance and repair; stopped in routing iteration 1 to free memory),0.007,0,-0.015,,,17340
full_04_release,b143c20,clock tree (clean checkout; 2 leaves split; 2340 hold buffers),0.037,0,0.009,,,17160
full_04_release,b143c20,global route,-0.052,-0.186,,0,,
full_04_release,b143c20,detailed route,,,,,0,
full_04_release,b143c20,final report,-0.022,-0.049,-0.012,,0,17368
full_04_release,78b6b79,ECO (stopped in detailed routing with DRT-1231),,,,,,
full_04_release,ef44a08,sign-off run on the final database (SIGNOFF OPEN; slack clocks electrical open),-0.022,-0.049,-0.012,,0,17368
full_05_clean_pass,27125f6,clock tree (first attempt; one register on a branch net; register skew 56.9 ps; stopped in detailed routing),0.039,0,0.009,,,
full_05_clean_pass,b2a7c97,clock tree (clean checkout; 6 leaves split; 5 leaf buffers moved; 2252 hold buffers),0.039,0,0.009,,,17163
full_05_clean_pass,b2a7c97,global route,0.004,0,,0,,
full_05_clean_pass,b2a7c97,detailed route,,,,,0,
full_05_clean_pass,b2a7c97,final report,0.015,0,-0.008,,0,17372
full_05_clean_pass,b2a7c97,ECO (366 hold buffers; whole block routed again from the guides),0.0155,0,0.0044,,0,17399
full_05_clean_pass,b787760,sign-off run on the ECO database with --record (SIGNOFF OPEN; clocks open: TT clock slew of one leaf),0.015,0,0.004,,0,17399
cts_07_dummy_loads,e86a691,clock tree (trial on the placement of full_05_clean_pass; leaves with dummy loads moved; 2355 hold buffers),0.039,0,0.010,,,
full_06_clean_pass,41ed373,clock tree (clean checkout; 23 leaves split; 19 leaf buffers moved with their dummy loads; 2359 hold buffers),0.039,0,0.010,,,17163
full_06_clean_pass,41ed373,global route,0.010,0,,0,,
full_06_clean_pass,41ed373,detailed route,,,,,0,
full_06_clean_pass,41ed373,final report,0.026,0,-0.004,,0,17384
full_06_clean_pass,41ed373,ECO (whole-tree balance; 340 hold buffers; register skew 45.6 ps over 44.4),0.024,0,0.0045,,0,17409
full_06_clean_pass,41ed373,sign-off step of make signoff (SIGNOFF FAIL: stale clock slew rows and old timing models; TT clock slew 34.7 ps),0.024,0,0.0045,,0,17409
eco_02_leaf_balance,c7e54c5,ECO on the base database of full_06_clean_pass (leaf balance; 46 leaf delay buffers; 338 hold buffers; register skew 48.2 ps over 44.4; hold -0.9 ps at FF),0.020,0,-0.0009,,0,
eco_02_leaf_balance,c7e54c5,sign-off step of make signoff (SIGNOFF FAIL: hold/FF -0.9 ps; stale clock slew rows; old timing models),0.020,0,-0.0009,,0,
cts_08_first_level_groups,8dc3b59,tree stage of HEAD on its own placement (base; register skew 36.6 ps tree stage / 53.8 ps global route; worst local tree 37.1 ps; 2359 hold buffers),0.039,0,0.0099,,,
cts_08_first_level_groups,8dc3b59,tree stage variant A (buffer distance 15 um; not committed; 40.4 / 46.6 ps; worst tree 38.9 ps; 2343 hold buffers),0.026,0,0.0100,,,
cts_08_first_level_groups,8dc3b59,tree stage variant D40 (branch buffers centred; not committed; 39.2 / 48.3 ps; worst tree 36.3 ps; 2363 hold buffers),0.039,0,0.0087,,,
cts_08_first_level_groups,8dc3b59,tree stage variant D15 (centred and buffer distance 15 um; not committed; 50.9 / 53.6 ps; worst tree 29.3 ps; 2492 hold buffers),0.031,0,0.0099,,,
cts_08_first_level_groups,8dc3b59,tree stage variant F1 (leaf move stops 10 um short; not committed; 36.9 / 51.6 ps; worst tree 48.6 ps; TT clock slew 52.0 ps),0.039,0,0.0090,,,
cts_08_first_level_groups,8dc3b59,tree stage variant F2 (D15 centred after the macro hang and F1; not committed; 46.1 / 47.8 ps; worst tree 29.9 ps; 2444 hold buffers),0.039,0,0.0072,,,
cts_08_first_level_groups,8dc3b59,tree stage variant G2 (first-level groups at group centres; not committed; 42.9 / 53.9 ps; worst tree 24.4 ps; 2911 hold buffers),0.040,0,0.0089,,,
cts_08_first_level_groups,16b5092,tree stage variant G1 (first-level groups beside the driver; committed; 35.9 / 55.5 ps; worst tree 26.1 ps; 2206 hold buffers),0.027,0,0.0094,,,
cts_08_first_level_groups,16b5092,tree stage variant G3 (G1 with group buffers halfway to their groups; not committed; 37.0 / 49.2 ps; worst tree 35.3 ps; TT clock slew 51.6 ps; 2787 hold buffers),0.039,0,0.0090,,,
full_07_clean_pass,16b5092,tree stage (first-level groups; 2206 hold buffers; register skew 35.8 ps),0.027,0,0.0094,,,
full_07_clean_pass,16b5092,base final report (global route no overflow; 0 router violations),0.0246,0,-0.0084,0,0,
full_07_clean_pass,16b5092,ECO (whole-tree balance; 305 hold buffers; register skew 41.6 ps),0.0242,0,0.0060,,0,17405
full_07_clean_pass,16b5092,sign-off step of make signoff (SIGNOFF FAIL: data slew 327.8 ps on one net; old timing models; TT clock slew 40.5 ps),0.0242,0,0.0060,,0,17405
grt_02_fanout_slew,dcffa0c,global route (slew at loads of 1344 nets with 20 or more loads against placement; worst ratio 2.06 on u_cfg_cdc/net10515; timing not read),,,,0,,17383
eco_03_window_balance,12b07b5,ECO clock balance alone on the base database of full_08_clean_pass (no routing; clk skew 42.4 -> 29.6 ps derated; 69 delay buffers added and 14 taken out),,,,,,
full_08_clean_pass,f47b2be,tree stage (RTL bdf362d; fanout limit 32; 2399 hold buffers; own register skew 47.1 ps),0.0150,0,0.0099,,,
full_08_clean_pass,f47b2be,base final report (global route no overflow; 0 router violations; own register skew 67.3 ps),-0.0037,-0.0037,-0.0066,0,0,
full_08_clean_pass,f47b2be,ECO (balance by means; 426 hold buffers; own register skew 40.6 ps),0.0126,0,0.0050,,0,17634
full_08_clean_pass,f47b2be,sign-off step of make signoff (SIGNOFF FAIL: rebuilt and record only; data slew 281.4 ps; TT clock slew 42.4 ps),0.0126,0,0.0050,,0,17634
cts_09_frozen_window,30424af,tree stage (window balance and clock freeze; own register skew 26.4 ps),0.0123,0,0.0099,,,
full_09_window_tree,30424af,base final report (global route no overflow; 0 router violations; own register skew 39.7 ps; stopped in the ECO),-0.0018,-0.0018,-0.0035,0,0,
full_10_hold_round,d72918f,base final report of a clean build (0 overflow; 0 router violations; own register skew 26.4 ps at the tree stage and 38.3 ps routed); the ECO hold round tried alone on it and stopped in its routing (609 violations after pass 1),-0.0023,-0.0023,-0.0055,0,0,
full_11_signoff,2793925,eco final report of a clean build (0 overflow; 0 router violations; hold round with 40 buffers and a second whole routing; SIGNOFF PASS; own register skew 26.4 ps at the tree stage and 31.5 ps final),0.0203,0,0.0086,0,0,14736
