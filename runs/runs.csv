level,run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
abf_lane,lane_first_pass,d57652a+,place,-2.297,-327.9,-0.420,,,761609
abf_lane,lane_first_pass,d57652a+,cts,-1.591,-225.5,-0.122,,,805946
abf_lane,lane_first_pass,d57652a+,grt,-2.983,-959.5,-0.013,0,,811001
abf_lane,lane_first_pass,d57652a+,final,-2.268,-583.1,-0.210,,0,811034
abf_lane,lane_ci_placement,91f1f9b,place,0.031,0,-0.293,0.194,,536750
abf_top,top_trial_placement,d840e3c,place,-1.67,-25.8,-2.41,0.19,,1659000
abf_top,top_second_placement,1c0ac21,place,-2.23,-202.2,-2.39,0.194,,2158890
abf_lane,lane_signoff_first,d57652a+,signoff,-2.594,-596.6,-0.122,,8,
abf_top,top_flow_trial,1c0ac21,grt,,,,not converged,,
abf_top,top_third_placement,8af5dde,place,-0.38,-2.97,-0.41,0.100,,
abf_lane,lane_second_pass,72155ad+,place,0.16,0,,,,729400
abf_lane,lane_second_pass,72155ad+,cts,0.005,0,-0.054,,,
abf_lane,lane_second_pass,72155ad+,grt,,,,39,,
abf_lane,lane_second_pass,dcd7f34+,place,-0.04,-0.13,,,,729242
abf_lane,lane_second_pass,dcd7f34+,cts,0.001,0,-0.088,,,765906
abf_lane,lane_second_pass,dcd7f34+,grt,-0.19,-5.80,-0.098,0,,774580
abf_lane,lane_second_pass,dcd7f34+,route,-0.09,-0.18,-0.02,0,0,
abf_lane,lane_second_pass,dcd7f34+,final,-0.19,-1.80,,,0,779229
abf_lane,lane_second_pass,dcd7f34+,signoff,-0.477,-16.08,0.066,,0,
abf_top,top_third_placement,8af5dde,cts,-0.549,-9.9,0.050,,,
abf_top,top_third_placement,8af5dde,grt,,,,105 gcells,,
abf_top,top_fourth_placement,ec37926,place,-0.45,-2.78,-0.42,,,
abf_top,top_fifth_placement,191d954,place,-1.026,-13.28,-0.34,,,
abf_top,top_fifth_placement,3250928,cts,-0.76,-94.5,0.05,,,
abf_top,top_fifth_placement,3250928,grt,,,,3172 gcells (stopped),,
abf_top,top_sixth_placement,d6055bd,place,-0.40,-1.08,-0.61,,,
abf_lane,lane_third_pass,d6055bd,signoff,-0.349,-12.46,0.064,,0,
abf_top,top_seventh_placement,27dab02,place,-0.19,-1.03,-0.26,,,
abf_top,top_seventh_tree_route,21fc508,cts,-0.575,-13.6,-0.193,,,
abf_top,top_seventh_tree_route,57bcd7b,grt,-0.835,-434.5,0.05,0 gcells,,
abf_top,top_first_route,fba4a54,place,-2.181,-31.7,,,,
abf_top,top_first_route,fba4a54,cts,-0.146,-0.4,-0.086,,,
abf_top,top_first_route,fba4a54,grt,,,,0 gcells,,
abf_top,top_first_route,fba4a54,route,,,,,0,
abf_top,top_first_route,fba4a54,signoff,-2.907,-1130,-2.636,,1,2514958
abf_lane,lane_clean_rebuild,fba4a54,signoff,-0.349,-12.46,0.064,,0,
abf_top,top_second_route,b9e7241,place,-0.424,-5.6,,,,
abf_top,top_second_route,b9e7241,cts,-0.286,-1.3,0.032,,,
abf_top,top_second_route,b9e7241,grt,,,,0 gcells,,
abf_top,top_second_route,b9e7241,route,,,,,0,
abf_top,top_second_route,b9e7241,signoff,-3.362,-1566,-2.609,,,
abf_top,top_new_outline_placement,2b8a5dd,place,-0.38,-63.57,-0.53,,,
abf_top,top_new_outline_placement,ce0acea,place,-0.70,-237.63,-0.42,,,
abf_lane,lane_fourth_pass,fd1f71e,signoff,-0.378,-10.74,0.055,,0,590335
abf_lane,lane_fifth_pass,fa61d11,signoff,-0.371,,0.017,,0,589557
abf_top,top_timing_cut_placement,df84107,place,-0.35,-1.48,-0.58,,,
abf_top,top_timing_cut_placement,df84107 routability off,place,-0.44,-3.76,-0.60,,,
abf_top,top_timing_cut_placement,1f5342a,place,-0.17,-2.40,-0.40,,,
abf_lane,lane_fifth_pass_eco,069be51,signoff,-0.187,-1.514,0.017,,0,589709
abf_lane,lane_link_budget,3b39c0b,signoff,0.123,0,0.017,,0,589709
abf_top,top_wide_spine,54cee2c,cts,-0.202,-3.1,-0.044,,,
abf_top,top_wide_spine,54cee2c,grt,,,,255 (GRT-0116),,
abf_top,top_wide_spine,7081640,cts,-0.141,-0.3,0.050,,,
abf_top,top_wide_spine,7081640,grt,,,,101 gcells at iteration 30 (stopped),,
abf_top,top_wide_spine,402dba7,cts,-0.014,0.0,-0.161,,,
abf_top,top_wide_spine,402dba7,grt,,,,780 gcells at iteration 20 (stopped),,
abf_top,top_wide_spine,5b3b62d,cts,-0.141,-0.3,0.050,,,
abf_top,top_wide_spine,5b3b62d,grt,,,,0 gcells,,
abf_top,top_wide_spine,5b3b62d,route,-2.705,-313.5,-0.879,,0,
abf_top,top_wide_spine,67696a0,signoff,-2.231,-242.2,0.066,,,2037200
abf_top,top_routing_capacity,33e5aea,cts,-0.198,-0.5,0.050,,,
abf_top,top_routing_capacity,33e5aea,grt,,,,0 gcells,,
abf_top,top_routing_capacity,b3b019a,route,-1.72,-472.08,-0.22,,0,
abf_top,top_routing_capacity,faef500,signoff,-1.930,-73.5,0.067,,,2014200
abf_top,top_routing_capacity,faef500 sizing trial,signoff,-0.959,-34.1,0.067,,,
abf_top,top_size_stage,uncommitted first run,signoff,-0.953,-33.6,-0.0003,,,
abf_top,top_size_stage,uncommitted second run,signoff,-0.955,-33.8,-0.069,,,
abf_top,top_size_stage,a8e767c,signoff,-0.957,-34.5,0.067,,,
abf_top,top_size_stage,1547bf6 whole run (database of a8e767c),signoff,-0.957,-34.5,0.067,,0,2018456
abf_top,top_size_chains,ebef171 (whole run),signoff,-0.782,-29.07,0.057,,0,2018919
abf_top,top_size_chains,30a7014 (whole run),signoff,-0.737,-28.62,0.067,,0,2019033
abf_top,top_skew_electrical,f73f1b0 (whole run stopped after 21 checks),signoff,-0.537,-7.74,,,,
abf_top,top_skew_electrical,5100729 (whole run; drc deck ended by memory limit),signoff,-0.523,-7.70,0.057,,,2027270
abf_top,top_electrical_split,da5a59b (whole run),signoff,-0.526,-7.51,0.057,,0,2028370
abf_lane,top_register_reset,a6d57a2 (clean build),signoff,0.123,0,0.017,,0,5.8971e5
abf_top,top_register_reset,a6d57a2,place,-0.171,-1.3,,,,
abf_top,top_register_reset,a6d57a2,cts,-0.346,-5.6,0.050,,,
abf_top,top_register_reset,a6d57a2,grt,,,,0 gcells,,
abf_top,top_register_reset,a6d57a2,route (after repair),-1.515,-31.9,0.050,,0,
abf_top,top_register_reset,ef6ba8d,place,-0.226,-1.2,,,,
abf_top,top_register_reset,ef6ba8d,cts,-0.543,-6.1,0.050,,,
abf_top,top_register_reset,ef6ba8d,grt,,,,0 gcells,,
abf_top,top_register_reset,a6d57a2 (signoff --only),signoff,-1.102,-40.07,0.040,,,2052000
abf_lane,top_reset_layout,7fd0a4a (RTL of ef6ba8d),signoff,0.123,0,0.017,,0,5.8971e5
abf_top,top_reset_layout,7fd0a4a,route (after repair),-1.458,-17.2,0.050,,0,
abf_top,top_reset_layout,7fd0a4a,eco (after repair),-1.408,-106.4,0.050,,0,
abf_lane,top_overlap_layout,7c5145a (clean build),route,,,,,0,
abf_top,top_overlap_layout,2be9e0f (clean build),place,-1.359,-172.7,,,,
abf_top,top_overlap_layout,2be9e0f (clean build),cts,-1.650,-428.1,0.050,,,
abf_top,top_overlap_layout,2be9e0f (clean build),grt,,,,0 gcells,,
abf_top,top_dead_ends,scratch placement of 2be9e0f's floorplan with the dead ends blocked,place,-0.495,-4.0,,,,
abf_top,top_dead_ends,8ec6e24 (tree stage on 2be9e0f's placement; not carried on),cts,-1.681,-352.5,,,,
abf_top,top_dead_ends,c6e1c34 (floorplan on),place,-0.495,-4.0,,,,
abf_top,top_dead_ends,1f732cc (floorplan on; dead ends released after global placement),place,-0.495,-4.0,,,,
abf_top,top_dead_ends,1f732cc (floorplan on),cts,-0.442,-3.1,0.050,,,
abf_top,top_dead_ends,1f732cc (floorplan on),grt,,,,0 gcells,,
abf_top,top_dead_ends,c8196d5 (tree stage on; legalized tree read with propagated clocks),cts,-0.909,-85.4,0.050,,,
abf_top,top_dead_ends,c8196d5 (tree stage on),grt,,,,0 gcells,,
abf_top,top_dead_ends,c8196d5 (tree stage on; routed, extracted, before route repair),route,-1.77,-852.3,-0.48,,0,
abf_top,top_dead_ends,c8196d5 (tree stage on; route repair own timing before its reroute),route-repair,-0.727,-14.7,0.050,,,
abf_lane,top_clean_build,d232883 (clean build),signoff,0.123,0,0.017,,0,5.8971e5
abf_top,top_clean_build,d232883 (clean build),place,-0.495,-4.0,,,,
abf_top,top_clean_build,d232883 (clean build),grt,,,,0 gcells,,
abf_top,top_clean_build,d232883 (clean build; routed before route repair),route,-1.77,-852.3,-0.48,,0,
abf_top,top_clean_build,d232883 (clean build; route repair own timing before its reroute),route-repair,-0.727,-14.7,0.050,,,
abf_top,top_clean_build,d232883 (clean build; route repair reroute after pass 5),route-repair,,,,,5602,
abf_lane,top_bank_corners,1ace2fc (clean build),signoff,0.123,0,0.017,,0,5.8971e5
abf_top,top_bank_corners,1ace2fc (clean build; tree stage before its hold repair),cts,-0.179,-1.7,,,,
abf_top,top_bank_corners,1ace2fc (clean build),grt,,,,0 gcells,,
abf_top,top_bank_corners,1ace2fc (clean build; routed before route repair),route,-3.42,-574.75,-0.16,,0,
abf_top,top_bank_corners,1ace2fc (clean build; route repair own timing before its reroute),route-repair,-0.651,-13.4,,,,
abf_top,top_bank_corners,1ace2fc (clean build; route repair reroute after pass 3),route-repair,,,,,12418,
