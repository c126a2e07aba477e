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
