include = "signoff/abf_top.limits.toml"
design = "designs/abf_top.json"
name = "abf_top"
patience = 3

[files]
synth = "build/flow-top/results/ihp-sg13g2/abf_top/base/1_2_yosys.v"
odb = "build/flow-top/results/ihp-sg13g2/abf_top/base/6_final.odb"
gds = "build/flow-top/results/ihp-sg13g2/abf_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The lane's snapshot store, named at both levels
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "abf_lane"
lef = "build/top-lane-views/abf_lane.lef"
gds = "build/top-lane-views/abf_lane.gds"
lib = { slow = "build/top-lane-views/abf_lane_slow.lib", typical = "build/top-lane-views/abf_lane_typ.lib", fast = "build/top-lane-views/abf_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/abf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/abf_top.shift.sdc"]

# Ports that the specification gives no budget: scan ports in functional mode,
# and every port in shift, where all clocks run at 40 ns. Drivers and loads are
# those of the SDC.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.636]
output_ns = [0.0, 3.636]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[20]", "scan_in[21]", "scan_in[22]", "scan_in[23]",
         "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]"]
stage = "layout"
reason = "the flow swaps the top's own flops for scan flops at the floorplan and stitches its eight chains by location after global placement; the RTL declares these ports and ties their outputs low, while bits 15 to 0 are the lanes' chains, wired in the RTL"
