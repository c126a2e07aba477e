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

# CROSSINGS
# The schemes of the specification's section "Clocks and resets". The resets'
# entries are for the functional mode: in test mode scan_mode bypasses every
# reset synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.write_gray", "u_input_fifo.write_pointer[3]", "u_input_fifo.read_gray", "u_input_fifo.read_pointer[3]"]
reason = "the input FIFO's Gray-coded pointers, each through a two-flop synchronizer; bit 3 of a binary pointer equals bit 3 of its Gray code, so synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_request", "u_reg_port.core_ack", "u_reg_port.port_clear", "u_reg_port.go"]
reason = "the register port's four-phase request and acknowledge, the clear of its state when the core and register resets are low together, and the flag that holds its core side while the register side is in reset or its clear is being decided, each a level through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_running", "u_fabric_reset_sync.sync_out"]
reason = "each side of the input FIFO tells the other that it is out of reset, a level that stays high until that side's next reset"

[[crossing]]
scheme = "synchroniser"
from = ["rst_fabric_n"]
to = ["u_fabric_reset_sync.stage1"]
modes = ["func"]
reason = "the fabric reset read as a level in clk_fabric behind the core reset, so that the core side learns when the write side runs"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_reg_n"]
to = ["u_core_reset.u_level_sync.stage1", "u_reg_port.u_reset_level_sync.stage1"]
modes = ["func"]
reason = "the core reset read as a level in clk_core, so that it asserts and releases on clock edges, and the register reset read as a level in clk_reg, so that the register port starts no access during it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_fabric_core_reset.stage1", "u_fabric_core_reset.stage2", "u_reg_core_reset.stage1", "u_reg_core_reset.stage2", "u_output_live.stage1", "u_output_live.stage2"]
modes = ["func"]
reason = "the core reset's copies for the input FIFO's write side, for the register port's view of it in clk_reg and for mom_tvalid assert asynchronously and are released through their synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset.stage1", "u_fabric_reset.stage2"]
modes = ["func"]
reason = "the fabric reset asserts asynchronously and is released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.stage1", "u_reg_reset.stage2"]
modes = ["func"]
reason = "the register reset asserts asynchronously and is released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.storage"]
to = ["u_input_fifo.read_beat"]
reason = "FIFO words, read only at addresses that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.address_seen", "u_reg_port.write_seen", "u_reg_port.write_data_seen"]
to = ["u_reg_port.access_address", "u_reg_port.access_write", "u_reg_port.access_write_data"]
reason = "the register access, loaded in clk_reg only as the port starts an access while the core side is idle, cleared by neither reset alone, and taken in clk_core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data_held"]
to = ["u_reg_port.reg_rdata"]
reason = "read data, held in clk_core while the acknowledge is high and taken in clk_reg on the synchronized acknowledge"
