include = "signoff/cde_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cde_top/results/asap7/cde_top/base/1_2_yosys.v"
odb = "build/cde_top/results/asap7/cde_top/base/6_final.odb"
gds = "build/cde_top/results/asap7/cde_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/cde_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cde_top.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "droop_thermal_sensor"
lef = "views/droop_thermal_sensor/droop_thermal_sensor.lef"
lib = { slow = "views/droop_thermal_sensor/droop_thermal_sensor_SS.lib", typical = "views/droop_thermal_sensor/droop_thermal_sensor_TT.lib", fast = "views/droop_thermal_sensor/droop_thermal_sensor_FF.lib" }
model = ["tb/cde_tb_pkg.sv", "tb/droop_thermal_sensor_model.sv"]

[[macro]]
name = "cde_lane"
lef = "build/cde_lane/results/asap7/cde_lane/base/cde_lane.lef"
gds = "build/cde_lane/results/asap7/cde_lane/base/6_final.gds"
lib = { slow = "build/cde_lane/results/asap7/cde_lane/base/cde_lane_slow.lib", fast = "build/cde_lane/results/asap7/cde_lane/base/cde_lane_fast.lib", typical = "build/cde_lane/results/asap7/cde_lane/base/cde_lane_typical.lib" }

[[macro]]
name = "cde_node_store"
lef = "build/cde_node_store/results/asap7/cde_node_store/eco/cde_node_store.lef"
gds = "build/cde_node_store/results/asap7/cde_node_store/eco/6_final.gds"
lib = { slow = "build/cde_node_store/results/asap7/cde_node_store/eco/cde_node_store_slow.lib", fast = "build/cde_node_store/results/asap7/cde_node_store/eco/cde_node_store_fast.lib", typical = "build/cde_node_store/results/asap7/cde_node_store/eco/cde_node_store_typical.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after synthesis and the chains are stitched in placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into a two-flop synchronizer on its own clock"

# ports the specification gives no budget: the clock enable, resets, clocks
# and test ports, and every port in shift mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[coverage.exclude]]
module = "cde_lane"
text = ["if (pop_valid && pop_thread == 3'(t)) begin"]
reason = "a thread enters POP_BUSY by its own stack read, and pop_valid with that thread number follows in the very next cycle, so the state never waits for it"

[[coverage.exclude]]
module = "cde_lane"
text = ["default: begin"]
reason = "the thread state is a 4-bit register written only with the eleven named codes and reset to IDLE, so no input reaches the other five codes"
