include = "signoff/cde_top.limits.toml"
design = "design.json"
patience = 4

# the routed database after the four rounds of its scripted ECO (make
# cde_top-eco, cde_top-eco2, cde_top-eco3, then cde_top-eco4); base is the
# one before them
[vars]
variant = "eco4"

[files]
synth = "build/cde_top/results/asap7/cde_top/base/1_2_yosys.v"
odb = "build/cde_top/results/asap7/cde_top/$variant/6_final.odb"
gds = "build/cde_top/results/asap7/cde_top/$variant/6_final.gds"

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
lef = "build/cde_lane/results/asap7/cde_lane/eco/cde_lane.lef"
gds = "build/cde_lane/results/asap7/cde_lane/eco/6_final.gds"
lib = { slow = "build/cde_lane/results/asap7/cde_lane/eco/cde_lane_slow.lib", fast = "build/cde_lane/results/asap7/cde_lane/eco/cde_lane_fast.lib", typical = "build/cde_lane/results/asap7/cde_lane/eco/cde_lane_typical.lib" }

[[macro]]
name = "cde_node_store"
lef = "build/cde_node_store/results/asap7/cde_node_store/eco2/cde_node_store.lef"
gds = "build/cde_node_store/results/asap7/cde_node_store/eco2/6_final.gds"
lib = { slow = "build/cde_node_store/results/asap7/cde_node_store/eco2/cde_node_store_slow.lib", fast = "build/cde_node_store/results/asap7/cde_node_store/eco2/cde_node_store_fast.lib", typical = "build/cde_node_store/results/asap7/cde_node_store/eco2/cde_node_store_typical.lib" }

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

[[allow]]
what = "unread_input"
names = ["job_data[164]", "job_data[165]", "job_data[166]"]
reason = "the link number travels with each job beat for the producer's own use; the engine takes each link from its beat and its link root, and reports per pose, so it never reads the field"

[[allow]]
what = "unread_input"
names = [
  "job_data[176]", "job_data[177]", "job_data[178]", "job_data[179]",
  "job_data[180]", "job_data[181]", "job_data[182]", "job_data[183]",
  "job_data[184]", "job_data[185]", "job_data[186]", "job_data[187]",
  "job_data[188]", "job_data[189]", "job_data[190]", "job_data[191]",
  "job_data[192]", "job_data[193]", "job_data[194]", "job_data[195]",
  "job_data[196]", "job_data[197]", "job_data[198]", "job_data[199]",
  "job_data[200]", "job_data[201]", "job_data[202]", "job_data[203]",
  "job_data[204]", "job_data[205]", "job_data[206]", "job_data[207]",
  "job_data[208]", "job_data[209]", "job_data[210]", "job_data[211]",
  "job_data[212]", "job_data[213]", "job_data[214]", "job_data[215]",
  "job_data[216]", "job_data[217]", "job_data[218]", "job_data[219]",
  "job_data[220]", "job_data[221]", "job_data[222]", "job_data[223]",
  "job_data[224]", "job_data[225]", "job_data[226]", "job_data[227]",
  "job_data[228]", "job_data[229]", "job_data[230]", "job_data[231]",
  "job_data[232]", "job_data[233]", "job_data[234]", "job_data[235]",
  "job_data[236]", "job_data[237]", "job_data[238]", "job_data[239]",
  "job_data[240]", "job_data[241]", "job_data[242]", "job_data[243]",
  "job_data[244]", "job_data[245]", "job_data[246]", "job_data[247]",
  "job_data[248]", "job_data[249]", "job_data[250]", "job_data[251]",
  "job_data[252]", "job_data[253]", "job_data[254]", "job_data[255]",
  "tree_data[237]", "tree_data[238]", "tree_data[239]", "tree_data[240]",
  "tree_data[241]", "tree_data[242]", "tree_data[243]", "tree_data[244]",
  "tree_data[245]", "tree_data[246]", "tree_data[247]", "tree_data[248]",
  "tree_data[249]", "tree_data[250]", "tree_data[251]", "tree_data[252]",
  "tree_data[253]", "tree_data[254]", "tree_data[255]"
]
reason = "reserved bits of the job and tree-load beats, which must be 0 and are not read"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words on word addresses, so the byte offset within a word is not decoded"

[[allow]]
what = "constant_output"
names = [
  "result_data[14]", "result_data[15]", "result_data[20]", "result_data[21]",
  "result_data[22]", "result_data[23]", "result_data[24]", "result_data[25]",
  "result_data[26]", "result_data[27]", "result_data[28]", "result_data[29]",
  "result_data[30]", "result_data[31]"
]
reason = "reserved bits of the result word, always 0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so the low bit of each response is always 0"
