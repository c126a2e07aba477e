include = "signoff/abf_lane.limits.toml"
design = "designs/abf_lane.json"

[files]
synth = "build/flow-lane/results/ihp-sg13g2/abf_lane/base/1_2_yosys.v"
odb = "build/flow-lane/results/ihp-sg13g2/abf_lane/base/6_final.odb"
gds = "build/flow-lane/results/ihp-sg13g2/abf_lane/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The output FIFO memory of the top, which the testbench around the lane needs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORT BUDGETS
# Link ports keep 1.0 ns of wire inside the lane, with the port flop's share of
# setup and derate, 1.725 ns in all. Scan ports and the synchronized core
# reset take half the period, as the constraints derive.

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.636]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.636]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 3.636]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.327]
output_ns = [0.0, 5.327]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "rst_core_n"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 38.055]
output_ns = [0.0, 38.055]
driver = "sg13g2_buf_2"
load_ff = 10

[[mode]]
name = "func"
sdc = ["flow/constraints/abf_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/abf_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after global placement; the RTL declares the scan ports and ties scan_out low"

[[timing.macro_pin]]
name = ["u_beam/u_weights/u_macro/A_DOUT*", "u_store/u_store_even/u_macro/A_DOUT*", "u_store/u_store_odd/u_macro/A_DOUT*"]
reason = "the SRAM views give max_capacitance 6.4e-14 under a pF unit, a limit that no load meets; each output drives only its wrapper register beside the pins"
