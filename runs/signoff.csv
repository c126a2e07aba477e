name,figure,value
abf_lane,bench_cycles_per_gate,868
abf_lane,cell_area_um2,587211
abf_lane,core_area_um2,1.11767e+06
abf_lane,die_area_um2,1.15425e+06
abf_lane,excepted_endpoints,0
abf_lane,exceptions,4
abf_lane,hold_slack_ns,0.063554
abf_lane,period_ns,7.272
abf_lane,power_mw,19.4407
abf_lane,setup_slack_ns,-0.348845
abf_lane,synth_cells,26845
abf_lane,timed_endpoints,29240
abf_lane,wire_length_um,1.67153e+06
