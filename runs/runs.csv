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
