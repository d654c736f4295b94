run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,taps,commit
synth_taps6,synthesis,,,,,,634077,38716,6,9c18235
synth_taps8,synthesis,,,,,,675011,42074,8,9c18235
synth_taps10,synthesis,,,,,,719876,45517,10,9c18235
place_platform_sram,detailed placement,0.647,0.000,-0.588,0.099,,827949,,8,9c18235
place_taps8,detailed placement,0.959,0.000,-0.563,0.100,,806534,47970,8,9c18235
place_taps6,detailed placement,0.938,0.000,-0.606,0.100,,770409,44172,6,9c18235
place_low_core,detailed placement,0.532,0.000,-0.566,0.099,,804284,47546,8,9c18235
place_taps8_final,detailed placement,1.048,0.000,-0.584,0.099,,821082,47813,8,9c18235
cts_leaf_gates,clock tree,-5.838,-22332.857,0.150,,,,,6,c761f86
route_first,final,1.198,0.000,-0.135,0,0,,,6,c761f86
route_modes,final,1.054,0.000,0.043,0,0,,,6,c761f86
route_balanced,final,1.033,0.000,0.066,0,0,813835,46034,6,10dca71
signoff_pass,sign-off,1.033,0.000,0.066,0,0,813835,46034,6,e718225
clock_max_rc,final,1.033,0.000,0.077,0,0,,,6,4316f98
signoff_resets,sign-off,1.052,0.000,0.053,0,0,800277,46179,6,74f21ea
route_scan_in,final,0.988,0.000,0.082,0,0,,,6,2608a67
release_1_0,sign-off,1.036,0.000,0.080,0,0,798630,46038,6,a801318
drc_extra_release,drc extra rules,,,,,0,,,6,a801318
eco_1_1,eco and final,1.036,0.000,0.080,0,0,798735,46034,6,36d1c20
release_1_1,sign-off,1.036,0.000,0.080,0,0,798735,46034,6,36d1c20
drc_extra_eco,drc extra rules,,,,,0,,,6,62a3999
release_1_0_clean,sign-off,1.036,0.000,0.080,0,0,798630,46038,6,343dba3
release_1_1_clean,sign-off,1.036,0.000,0.080,0,0,798735,46034,6,343dba3
grade_paths_r11,timing at 7.692 ns,0.014,0.000,0.082,,,798735,,6,36d1c20
grade_130_layout,route and final,0.123,0.000,0.088,0,0,,,6,aeac580
grade_paths_130,timing at 7.692 ns,0.123,0.000,0.088,,,,,6,534b176
grade_130_record,sign-off,0.122,0.000,0.085,0,0,810456,46018,6,54348df
drc_extra_130,drc extra rules,,,,,0,,,6,a9f62c8
release_1_0_run3,sign-off,1.036,0.000,0.080,0,0,798630,46038,6,a9f62c8
release_1_1_run3,sign-off,1.036,0.000,0.080,0,0,798735,46034,6,a9f62c8
release_1_2_clean,sign-off,0.122,0.000,0.085,0,0,810456,46018,6,a9f62c8
breakdown_r11_g130,power breakdown,,,,,,,,6,a9f62c8
tree_resize_g130,tree sizing judged on a copy,,,,,,,,6,a9f62c8
lp_try1,final stage and sign-off power on a scratch copy,0.196,0.000,0.091,0,0,,,6,41a4573
lp_130lp_first,sign-off,0.197,0.000,0.063,0,0,799446,45986,6,dde67f5
cts_probe_8696,tree stage alone (grade placement at 8.696 ns),,,,,,,,6,03b0fd9
cts_probe_7692,tree stage alone (release 1.0 placement at 7.692 ns),,,,,,,,6,03b0fd9
gp_130lp,path picture of release 1.3's final folder at 7.692 ns,0.196,0.000,0.066,,,,,6,566817a
drc_extra_130lp,drc extra rules,,,,,0,,,6,dde67f5
breakdown_r11_130lp,power breakdown,,,,,,,,6,a55b255
release_1_0_run4,sign-off,1.036,0.000,0.080,0,0,798630,46038,6,566817a
release_1_1_run4,sign-off,1.036,0.000,0.080,0,0,798735,46034,6,566817a
release_1_2_run2,sign-off,0.122,0.000,0.085,0,0,810456,46018,6,566817a
release_1_3_clean,sign-off,0.197,0.000,0.063,0,0,799446,45986,6,566817a
sp_first,sign-off,0.067,0.000,0.082,0,0,824630,48030,6,da5bb6c
sp_second,sign-off,0.117,0.000,0.082,0,0,825338,47941,6,c196d19
release_1_4_clean,sign-off,0.117,0.000,0.082,0,0,825338,47941,6,ee7b8db
ar_place_judge,placement (ideal clocks),0.228,0.000,,0,,787760,44895,6,3ccef21
ar_first,sign-off,0.208,0.000,0.088,0,0,821773,47830,6,3ccef21
release_1_5_clean,sign-off,0.208,0.000,0.088,0,0,821773,47830,6,98567e8
sq_place_judge_column,placement (ideal clocks),-0.445,-0.826,,0,,789819,45350,6,0a399fe
sq_place_judge_south,placement (ideal clocks),0.222,0.000,,0,,788607,45042,6,f21a91b
sq_release_layout,sign-off,0.147,0.000,0.086,0,0,820717,47754,6,7bc42df
release_1_6_clean,sign-off,0.147,0.000,0.086,0,0,820717,47754,6,95d5527
metal_bit0_recorded,sign-off (change in metal),0.147,0.000,0.086,0,0,820717,47754,6,d0547af
release_1_7_clean,sign-off (change in metal),0.147,0.000,0.086,0,0,820717,47754,6,8fc8bed
r18_first,views (spare check failed: clk_adc flop 628 um from a spare flop),,,,,,,,6,7792d93 (working tree)
r18_spares,sign-off (goals failed: power 62.317 mW),0.210,0.000,0.085,0,0,831674,48418,6,7792d93 (working tree)
r18_two_entries,sign-off (goals failed: power 62.548 mW; write buffer of two entries),0.111,0.000,0.092,0,0,824516,47993,6,7792d93 (working tree)
r18_tree_inv4,power slack clocks electrical (leaf driver inv_4; two-entry buffer),0.130,0.000,0.079,,,,48211,6,7792d93 (working tree)
r18_tree_slew120,power slack clocks electrical (leaf slew 120 ps; two-entry buffer),0.213,0.000,0.076,,,,47765,6,7792d93 (working tree)
r18_release_layout,sign-off,0.260,0.000,0.081,0,0,825483,48238,6,d570b4d
r19_first,sign-off (goals failed: power 62.424 mW; own utilisation check failed: 63.25% with the spares; the run's RTL checks read a stale source folder),0.100,0.000,0.086,0,0,854499,50022,6,1ef5b31 (working tree)
r19_outline,sign-off (goals failed: power 62.430 mW; 452 rows by 3563 sites),0.206,0.000,0.089,0,0,853956,49842,6,75224ea
r19_gate,views (clock report failed: latest leaf 2.796 ns; skew 0.541 ns; write buffer behind a leaf gate),,,,0,,,,6,65e2726
r19_release_layout,sign-off,0.155,0.000,0.092,0,0,857914,50119,6,3f612f2
