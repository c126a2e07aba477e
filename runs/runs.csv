level,run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
abf_lane,lane_first_pass,d57652a+,place,-2.297,-327.9,-0.420,,,761609
abf_lane,lane_first_pass,d57652a+,cts,-1.591,-225.5,-0.122,,,805946
abf_lane,lane_first_pass,d57652a+,grt,-2.983,-959.5,-0.013,0,,811001
abf_lane,lane_first_pass,d57652a+,final,-2.268,-583.1,-0.210,,0,811034
