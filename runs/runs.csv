run,rtl,stage,walkers,cells,cell_area_um2,core_um,utilization_pct,wns_func_ps,tns_func_ps,wns_mbist_ps,tns_mbist_ps,hold_ps,placement_overflow,route_overflow,drc,ir_estimate_vdd_pct,ir_estimate_vss_pct,record
grid_plan,in writing,place,16,104705,14812,211.68,66.9,-64.1,-2319.3,-64.1,-1836.2,-6.5,0.099,not run,not run,3.0,4.4,grid_sizing.rst
grid_m5_2p16,in writing,place,16,104705,14812,211.68,66.9,13.8,0.0,14.2,0.0,-6.5,0.099,not run,not run,2.5,2.4,grid_sizing.rst
full_m7_10p8,elaborated,place,16,100472,14547,209.52,67.2,17.5,0.0,17.5,0.0,-6.5,0.100,not run,not run,2.4,3.0,grid_sizing.rst
full_m7_5p4,elaborated,place,16,100472,14547,209.52,67.2,25.3,0.0,26.8,0.0,-6.5,0.100,not run,not run,2.1,2.7,grid_sizing.rst
full_merged_wrappers,elaborated,place,16,101018,14567,209.52,,-39.1,-631.7,-44.7,-577.8,-6.5,0.100,not run,not run,,,placement.rst
full_kept_wrappers,elaborated,place,16,100713,14625,209.52,67.5,16.0,0.0,16.0,0.0,-6.5,0.100,not run,not run,2.0,2.7,placement.rst
full_effort_normal,elaborated,place,16,91149,13455,205.20,,-46.2,-1007.0,,,-6.5,0.100,not run,not run,,,placement.rst
full_effort_high,elaborated,place,16,90781,13398,205.20,67.2,17.3,0.0,22.7,0.0,-6.5,0.100,not run,not run,1.9,2.3,placement.rst
full_6_walkers,elaborated,place,6,75630,11094,196.56,66.1,22.3,0.0,22.3,0.0,-6.5,0.100,not run,not run,,,placement.rst
place_w9,elaborated,place,9,79441,11760,198.7,66.6,22.3,0.0,22.3,0.0,-6.5,,not run,not run,,,sizing.rst
cts_leaf_hang,elaborated,cts,16,,,205.20,68.7,17.2,0.0,17.2,0.0,9.9,,not run,not run,,,clock_tree.rst
cts_macro_buffers,elaborated,cts,16,,,205.20,68.6,18.4,0.0,28.3,0.0,9.7,,not run,not run,,,clock_tree.rst
route_w16,elaborated,route,16,,,205.20,69.1,25.5,0.0,25.5,0.0,5.6,,0,20,,,routing.rst
route_gap48,elaborated,route,9,,,198.72,,21.6,0.0,21.6,0.0,8.3,,0,12,,,routing.rst
route_gap96,elaborated,route,9,,,198.72,,32.3,0.0,32.3,0.0,9.2,,0,0,,,routing.rst
final_port_buffers,elaborated,final,9,92556,14249,198.72,68.3,4.8,0.0,4.8,0.0,5.2,,0,0,,,signoff_electrical.rst
final_hold15,elaborated,final,9,93300,14331,198.72,68.5,18.4,0.0,18.4,0.0,10.4,,0,0,,,signoff_electrical.rst
cts_nearest_leaf_w9,elaborated,cts,9,,,198.72,,23.2,0.0,23.2,0.0,14.9,,not run,not run,,,clock_tree.rst
final_w9,elaborated,final,9,93297,14384,198.72,68.6,24.2,0.0,25.9,0.0,13.6,,0,0,,,routing.rst
final_m2_rails,elaborated,final,9,,,198.72,,16.0,0.0,16.0,0.0,14.0,,,0,,,signoff.rst
final_gated,gated macro clocks,final,9,79227,14465,198.72,,30.4,0.0,30.4,0.0,7.3,,0,0,,,signoff.rst
final_slew_free,gated macro clocks,final,9,79227,14545,198.72,,18.6,0.0,21.6,0.0,10.9,,0,0,,,signoff.rst
cts_gate_on_net,gated macro clocks,cts,9,,,198.72,68.5,21.6,0.0,21.6,0.0,4.6,,not run,not run,,,clock_tree.rst
cts_gate_buffer,gated macro clocks,cts,9,,,198.72,68.3,16.9,0.0,16.9,0.0,12.4,,not run,not run,,,clock_tree.rst
route_gate_on_net,gated macro clocks,route,9,,,198.72,69.0,18.6,0.0,21.6,0.0,10.9,,0,0,,,clock_tree.rst
route_gate_buffer,gated macro clocks,route,9,,,198.72,68.8,34.1,0.0,34.1,0.0,9.7,,0,0,,,clock_tree.rst
eco_noop,gated macro clocks,eco,9,,,198.72,,18.6,0.0,25.1,0.0,10.9,,,0,,,eco.rst
signoff_record,DR-19 split (7781290),final,9,95481,14646,198.72,69.3,24.7,0.0,24.7,0.0,8.9,,0,0,1.50,1.85,release.rst
metal_revision_1,metal revision 1 patch,metal-eco,9,,,198.72,,20.8,0.0,27.8,0.0,10.7,,,0,,,metal_eco.rst
signoff_record_1_1,spares and metal revision (f980078),final,9,97869,14833,198.72,69.7,20.8,0.0,27.8,0.0,10.7,,0,0,1.49,1.89,release_1_1.rst
grid1400_baseline,spares and metal revision (f980078),final,9,97869,,198.72,,,,,,,,,,2.12,3.04,grid_1400.rst
grid1400_m7_macro_m5_m6,spares and metal revision (f980078),final,9,97869,,198.72,,,,,,,,,,1.99,2.70,grid_1400.rst
place_1400_medium,release 1.1 RTL at 714 ps,place,9,81409,11988,198.72,62.1,-62.8,-2654.0,-62.8,-2651.8,21.0,,,,,,grade_1400.rst
place_1400_high,release 1.1 RTL at 714 ps,place,9,81095,11956,198.72,62.0,14.1,0.0,14.1,0.0,9.6,,,,,,grade_1400.rst
place_1400_grid,release 1.1 RTL at 714 ps (8ec9c89),place,9,81095,11956,198.72,62.0,-13.1,-17.6,-13.1,-17.6,9.3,,,,,,grade_1400.rst
signoff_1400,release 1.1 RTL at 714 ps (8ec9c89),final,9,99362,14986,198.72,70.1,29.9,0.0,29.9,0.0,11.0,,0,0,1.49,1.88,grade_1400.rst
release_1_2_1200,spares and metal revision (a8a7f4b),final,9,97869,14833,198.72,69.7,20.8,0.0,27.8,0.0,10.7,,0,0,1.49,1.89,release_1_2.rst
release_1_2_1400,release 1.1 RTL at 714 ps (a8a7f4b),final,9,99362,14986,198.72,70.1,29.9,0.0,29.9,0.0,11.0,,0,0,1.49,1.88,release_1_2.rst

signoff_metal_eco,metal revision 1 of release 1.3 (1530272),metal-eco,9,97869,14833,198.72,69.7,20.8,0.0,27.8,0.0,10.8,,0,0,1.49,1.89,metal_eco.rst
signoff_1400_metal_eco,metal revision 1 of release 1.3 (1530272),metal-eco,9,99362,14986,198.72,70.1,29.9,0.0,29.9,0.0,11.1,,0,0,1.49,1.88,metal_eco.rst
release_1_3_1200,spares and metal revision (97a4dfc),final,9,97869,14833,198.72,69.7,20.8,0.0,27.8,0.0,10.7,,0,0,1.49,1.89,release_1_3.rst
release_1_3_1200_metal_eco,metal revision 1 of release 1.3 (97a4dfc),metal-eco,9,97869,14833,198.72,69.7,20.8,0.0,27.8,0.0,10.8,,0,0,1.49,1.89,release_1_3.rst
release_1_3_1400,release 1.1 RTL at 714 ps (97a4dfc),final,9,99362,14986,198.72,70.1,29.9,0.0,29.9,0.0,11.0,,0,0,1.49,1.88,release_1_3.rst
release_1_3_1400_metal_eco,metal revision 1 of release 1.3 (97a4dfc),metal-eco,9,99362,14986,198.72,70.1,29.9,0.0,29.9,0.0,11.1,,0,0,1.49,1.88,release_1_3.rst
signoff_metal_eco_mutant_99,metal revision 1 of release 1.3 with the bench case of mutant 99 (b506cbc),metal-eco,9,97869,14833,198.72,69.7,20.8,0.0,27.8,0.0,10.8,,0,0,1.49,1.89,metal_eco.rst
signoff_1400_metal_eco_mutant_99,metal revision 1 of release 1.3 with the bench case of mutant 99 (b506cbc),metal-eco,9,99362,14986,198.72,70.1,29.9,0.0,29.9,0.0,11.1,,0,0,1.49,1.88,metal_eco.rst
release_1_3_054918e_1200,spares and metal revision (054918e),final,9,97869,14833,198.72,69.7,20.8,0.0,27.8,0.0,10.7,,0,0,1.49,1.89,release_1_3.rst
release_1_3_054918e_1200_metal_eco,metal revision 1 of release 1.3 with the bench case of mutant 99 (054918e),metal-eco,9,97869,14833,198.72,69.7,20.8,0.0,27.8,0.0,10.8,,0,0,1.49,1.89,release_1_3.rst
release_1_4_1200,release 1.4 (edc3ac9),eco,9,100870,16791,198.72,74.2,14.3,0.0,14.3,0.0,10.1,0.099,0,0,1.49,1.91,release_1_4.rst
release_1_4_1400,release 1.4 (edc3ac9),eco,9,98784,16957,198.72,74.6,15.4,0.0,15.4,0.0,12.9,0.099,0,0,1.50,1.94,release_1_4.rst
