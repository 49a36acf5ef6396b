include = "signoff/cde_lane.limits.toml"
design = "designs/cde_lane.json"

# the routed database after its scripted ECO (make cde_lane-eco); base is the
# one before it
[vars]
variant = "eco"

[files]
synth = "build/cde_lane/results/asap7/cde_lane/base/1_2_yosys.v"
odb = "build/cde_lane/results/asap7/cde_lane/$variant/6_final.odb"
gds = "build/cde_lane/results/asap7/cde_lane/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/cde_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cde_lane.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after synthesis and the chains are stitched in placement"

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "droop_thermal_sensor"
model = ["tb/cde_tb_pkg.sv", "tb/droop_thermal_sensor_model.sv"]

# partition budget: 650 ps of outside delay on every port
[[timing.port]]
name = "*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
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

[[allow]]
what = "unread_input"
names = ["scan_mode", "ret_data[255]"]
reason = "bit 255 of the return word is always 0, and the lane's boundary reset register needs no scan bypass, so the lane reads neither"
