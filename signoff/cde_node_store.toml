include = "signoff/cde_node_store.limits.toml"
design = "designs/cde_node_store.json"

# the routed database after the second round of its scripted ECO; base is the
# one before the ECO, eco the one after its first round
[vars]
variant = "eco2"

[files]
synth = "build/cde_node_store/results/asap7/cde_node_store/base/1_2_yosys.v"
odb = "build/cde_node_store/results/asap7/cde_node_store/$variant/6_final.odb"
gds = "build/cde_node_store/results/asap7/cde_node_store/$variant/6_final.gds"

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

[[allow]]
what = "unread_input"
names = ["scan_mode", "load_data[235]", "load_data[236]", "load_data[237]", "load_data[238]", "load_data[239]", "load_data[240]", "load_data[241]", "load_data[242]", "load_data[243]", "load_data[244]", "load_data[245]", "load_data[246]", "load_data[247]", "load_data[248]", "load_data[249]", "load_data[250]", "load_data[251]", "load_data[252]", "load_data[253]", "load_data[254]", "load_data[255]"]
reason = "load beats carry the first and last flags in bits 235 and 236 for the top's load control and reserved bits above them, and the node store's boundary reset register needs no scan bypass, so the node store reads none of these"
