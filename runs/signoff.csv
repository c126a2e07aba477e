name,figure,value
abf_lane,bench_cycles_per_gate,912
abf_lane,cell_area_um2,589709
abf_lane,core_area_um2,1.11767e+06
abf_lane,die_area_um2,1.15425e+06
abf_lane,excepted_endpoints,0
abf_lane,exceptions,4
abf_lane,hold_slack_ns,0.016593
abf_lane,period_ns,7.272
abf_lane,power_mw,19.1112
abf_lane,setup_slack_ns,0.123479
abf_lane,synth_cells,26669
abf_lane,timed_endpoints,29240
abf_lane,wire_length_um,1.63825e+06
abf_top,bench_cycles_per_gate,912
abf_top,cell_area_um2,2.02837e+06
abf_top,core_area_um2,7.84614e+06
abf_top,die_area_um2,7.85646e+06
abf_top,excepted_endpoints,33056
abf_top,exceptions,24
abf_top,hold_slack_ns,0.056805
abf_top,max_delays_ns,7.272
abf_top,period_ns,7.272
abf_top,power_mw,171.054
abf_top,setup_slack_ns,-0.526112
abf_top,synth_cells,83283
abf_top,timed_endpoints,96469
abf_top,wire_length_um,8.15551e+06
