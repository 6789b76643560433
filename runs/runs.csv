run,record,commit,lanes,stage,cells,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_tracks,drc,area_um2
lanes4_trial_synthesis,trial_synthesis.rst,7c8001c,4,synth,160759,,,,,,73639
lanes2_trial_synthesis,trial_synthesis.rst,7c8001c,2,synth,131614,,,,,,69099
lanes4_place_serpentine,lanes4_place.rst,f0abac3,4,place,160759,-26.5,-748.4,-5.2,159,,79180
lanes4_place,lanes4_place.rst,fb00fd0,4,place,160759,-0.3,-0.3,-5.8,61,,79176
lanes4_synthesis,trial_synthesis.rst,1cee63d,4,synth,140826,,,,,,71127
lanes2_synthesis,trial_synthesis.rst,1cee63d,2,synth,109783,,,,,,66415
lanes4_place,lanes4_place.rst,1cee63d,4,place,140826,0.9,0,-6.1,68,,76177
lanes2_place,lanes4_place.rst,1cee63d,2,place,109783,17.9,0,-6.3,congested,,71667
lanes2_place_lane4_order,lanes2_place.rst,ab106b8,2,place,94530,13.8,0,-4.4,0,,
lanes2_place,lanes2_place.rst,ab106b8,2,place,94530,18.4,0,-7.5,0,,67501
lanes2_route_gap14nm,lanes2_route.rst,worktree,2,route,100213,12.8,0,8.0,0,21,
lanes2_route_gap68nm,lanes2_route.rst,ab106b8,2,route,94530,12.5,0,9.4,0,5,
lanes2_route_func_only,lanes2_route.rst,ab106b8,2,route,94530,14.4,0,-204.5,0,0,
lanes2_route_both_modes,lanes2_route.rst,ab106b8,2,route,94530,6.1,0,6.5,0,0,
lanes2_final,lanes2_route.rst,ab106b8,2,final,94530,6.1,0,6.5,0,0,21324
lanes2_final,lanes2_route.rst,d8be94f,2,final,94447,13.3,0,5.1,0,0,20994
lanes2_freeze,lanes2_freeze.rst,7beab18,2,final,92984,7.1,0,3.7,0,0,20872
signoff_freeze,signoff_freeze.rst,7beab18,2,signoff,92965,11.8,0,1.9,0,0,20875
lanes2_bypass,lanes2_bypass.rst,45db5df,2,final,92754,15.8,0,7.5,0,0,20896
hold_base,hold.rst,7beab18,2,route,92754,20.0,0,7.8,0,0,
hold_route,hold.rst,worktree,2,final,92754,13.6,0,6.0,0,0,20600
hold_eco,hold.rst,643fed4,2,final,92754,13.6,0,6.0,0,0,20602
hold_margins,hold.rst,ff87bba,2,final,92754,19.0,0,7.2,0,0,20726
hold_final,hold.rst,176987e,2,final,92754,19.0,0,7.2,0,0,20730
signoff_hold_final,hold.rst,176987e,2,signoff,92754,28.0,0,3.4,,,20730
lanes2_release,lanes2_release.rst,5feaa4e,2,final,92754,19.0,0,7.2,0,0,20730
signoff_release,lanes2_release.rst,5feaa4e,2,signoff,92735,28.0,0,3.4,0,0,20733
release_v1.0,lanes2_release.rst,6dcea44,2,signoff,92735,28.0,0,3.4,0,0,20733
release_9ed53e4,lanes2_release.rst,9ed53e4,2,signoff,92735,28.0,0,3.4,0,0,20733
lanes2_v1_1,lanes2_v1_1.rst,56f4e96,2,final,94455,22.9,0,7.2,0,0,20756
signoff_v1_1,lanes2_v1_1.rst,56f4e96,2,signoff,94436,31.0,0,4.8,0,0,20759
release_v1_1,lanes2_v1_1.rst,1a6fbec,2,signoff,94436,31.0,0,4.8,0,0,20759
tree_base,lanes2_v1_2.rst,56f4e96,2,cts,94455,5.0,0,8.0,,,
tree_slew55,lanes2_v1_2.rst,worktree,2,cts,94455,,,,,,
tree_clus,lanes2_v1_2.rst,worktree,2,cts,94455,,,,,,
tree_leaf,lanes2_v1_2.rst,worktree,2,cts,94455,,,,,,
tree_leafclus,lanes2_v1_2.rst,worktree,2,cts,94455,,,,,,
tree_nets,lanes2_v1_2.rst,worktree,2,cts,94455,,,,,,
tree_d1,lanes2_v1_2.rst,worktree,2,cts,90505,-497.4,-186451.6,0.0,,,
tree_d2,lanes2_v1_2.rst,worktree,2,cts,90505,-10.7,-19.7,8.2,,,
tree_d3,lanes2_v1_2.rst,worktree,2,cts,90505,18.3,0,8.0,,,
tree_d4,lanes2_v1_2.rst,worktree,2,cts,90505,17.9,0,8.0,,,
tree_d5,lanes2_v1_2.rst,worktree,2,cts,90505,17.1,0,8.1,,,
tree_d6,lanes2_v1_2.rst,worktree,2,cts,90505,19.1,0,8.1,,,
tree_d7,lanes2_v1_2.rst,worktree,2,cts,90505,15.7,0,8.1,,,
tree_d8,lanes2_v1_2.rst,worktree,2,cts,90505,6.7,0,8.0,,,
tree_d8_final,lanes2_v1_2.rst,worktree,2,final,90505,17.9,0,7.1,,0,18542
tree_k45,lanes2_v1_2.rst,worktree,2,cts,90505,18.1,0,8.0,,,
tree_k40,lanes2_v1_2.rst,worktree,2,cts,90505,16.8,0,8.0,,,
tree_d11,lanes2_v1_2.rst,worktree,2,cts,90505,5.8,0,8.1,,,
lanes2_v1_2,lanes2_v1_2.rst,fb55f43,2,final,90505,22.6,0,7.5,0,0,18544
signoff_v1_2,lanes2_v1_2.rst,fb55f43,2,signoff,90486,28.7,0,5.6,0,0,18547
tree_e1,lanes2_v1_2.rst,worktree,2,cts,90505,13.6,0,8.2,,,
base_7d819a3,lanes2_v1_3.rst,7d819a3,2,final,107855,9.1,0,7.1,,0,18835
base_3dcfdb2,lanes2_v1_3.rst,3dcfdb2,2,final,108661,17.6,0,7.2,,0,18957
base_v1_3,lanes2_v1_3.rst,065c29a,2,final,108027,16.3,0,7.6,,0,18916
patch_v1_3,lanes2_v1_3.rst,7a1769e,2,final,108027,16.3,0,7.6,,0,18916
hold_plant,lanes2_v1_3.rst,worktree,2,final,107855,-2.6,-2.6,7.7,,0,18835
hold_guard_plant,lanes2_v1_3.rst,worktree,2,final,108027,-109.0,-109.0,8.2,,0,18916
hold_guard,lanes2_v1_3.rst,worktree,2,final,108027,16.3,0,8.2,,0,18916
signoff_base_v1_3,lanes2_v1_3.rst,065c29a,2,signoff,90845,21.9,0,4.1,0,0,18932
lanes2_v1_3,lanes2_v1_3.rst,6aec842,2,final,108027,16.3,0,7.6,,0,18916
signoff_v1_3,lanes2_v1_3.rst,6aec842,2,signoff,91022,21.9,0,4.3,0,0,18932
faults_v1_3,lanes2_v1_3.rst,5a26798,2,signoff,,,,,,,
release_v1_3,lanes2_v1_3.rst,03272f5,2,signoff,91022,21.9,0,4.3,0,0,18932
trial_1500,lanes2_v1_4.rst,84d7dd4,2,cts,,-69.8,-6983.9,8.1,,,
a1_1500,lanes2_v1_4.rst,86e3b87,2,final,114455,17.3,0,7.3,,0,20071
a2_1500,lanes2_v1_4.rst,62359be,2,final,114468,17.3,0,7.3,,0,20072
lanes2_v1_4,lanes2_v1_4.rst,e4fc3ae,2,final,114468,17.3,0,7.3,,0,20072
signoff_1500_v1_4,lanes2_v1_4.rst,e4fc3ae,2,signoff,92539,19.4,0,1.2,0,0,20087
signoff_v1_4,lanes2_v1_4.rst,e4fc3ae,2,signoff,92539,92.7,0,1.2,0,0,20087
lanes2_ports_a0,lanes2_ports.rst,a45488c,2,final,109263,5.5,0,7.2,,0,19372
signoff_1500_ports_a0,lanes2_ports.rst,a45488c,2,signoff,,,,-0.4,,,
lanes2_ports,lanes2_ports.rst,b73cc77,2,final,109271,5.5,0,7.2,,0,19372
slack_ports,lanes2_ports.rst,b73cc77,2,signoff,,13.3,0,4.7,,,
signoff_1500_ports,lanes2_ports.rst,b73cc77,2,signoff,92337,13.3,0,4.7,0,0,19388
signoff_ports,lanes2_ports.rst,b73cc77,2,signoff,92337,86.6,0,4.7,0,0,19388
lanes2_bistfix_a0,lanes2_bistfix.rst,0c3ab47,2,final,111848,14.6,0,7.2,,0,20028
lanes2_bistfix,lanes2_bistfix.rst,16f6204,2,final,111839,7.1,0,7.6,,0,19831
slack_bistfix,lanes2_bistfix.rst,16f6204,2,signoff,,9.6,0,3.1,,,
signoff_1500_bistfix,lanes2_bistfix.rst,16f6204,2,signoff,91945,9.6,0,3.1,0,0,19847
signoff_bistfix,lanes2_bistfix.rst,16f6204,2,signoff,91945,82.9,0,3.1,0,0,19847
