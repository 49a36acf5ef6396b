include = "signoff/cde_node_store.limits.toml"
design = "designs/cde_node_store.json"

[files]
synth = "build/cde_node_store/results/asap7/cde_node_store/base/1_2_yosys.v"
odb = "build/cde_node_store/results/asap7/cde_node_store/base/6_final.odb"
gds = "build/cde_node_store/results/asap7/cde_node_store/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/cde_node_store.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cde_node_store.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after synthesis and the chains are stitched in placement"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"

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
