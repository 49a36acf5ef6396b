export DESIGN_NAME = cde_lane
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  cde_pkg.sv \
  cde_clock_gate.sv \
  cde_sram_64x256.sv \
  cde_sram_256x32.sv \
  cde_lane_multiplier.sv \
  cde_lane_bank.sv \
  cde_lane_pretest.sv \
  cde_lane_transform.sv \
  cde_lane_sat.sv \
  cde_lane_link_store.sv \
  cde_lane.sv)

export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

export PLACE_DENSITY = 0.60
export MAX_ROUTING_LAYER = M6

# scan: every flop is on core_clk
export SCAN_CHAINS = core_clk:0-7
# chains walk each clock gate's flops together, so that shift neighbours share a gated tree
export SCAN_GATE_GROUPS = 1

# clock tree: registers more than 40 um from their leaf buffer get a buffer of their own
export CLOCK_LEAF_REACH = 40
export CLOCK_LEAF_BUFFER = BUFx4_ASAP7_75t_L

# repair: room for the few input paths and slews that the first pass left a
# picosecond or two over. Hold keeps 8 ps, above the 4 to 6 ps that flat
# timing reads worse; at 15 ps most shift paths took two delay cells.
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN = 10
export HOLD_SLACK_MARGIN = 8

# repair after global routing: the whole run of the rebuilt lane (lane files of
# ac06d6f) read 362 ps of slew at SS on a 91 um net that this repair, with a
# 10% margin, had left under 288 ps, and hold -0.7 ps at FF on a path that it
# had left 8 ps clear. With 20% of slew and 14 ps of hold the slews closed,
# but a fifth delay cell on the pose inputs cost setup (-29.6 ps at SS on 12
# of them, run r of the fifth pass). With 20 ps of setup as well, the repair
# left 467 of 472 hold endpoints alone (run r2, stopped). Hold keeps 10 ps.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/pre_global_route.tcl
export GRT_SLEW_MARGIN = 20
export GRT_HOLD_SLACK_MARGIN = 10

# scripted ECO on the routed lane: hold inside the block reads a few ps worse
# in flat timing than in the block's own run
export ECO_HOLD_MARGIN = 6
