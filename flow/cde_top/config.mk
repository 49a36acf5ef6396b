export DESIGN_NAME = cde_top
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export VERILOG_FILES = $(PROJECT_DIR)/rtl/cde_pkg.sv \
  $(filter-out %/cde_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))

# partitions: hardened blocks, read through the views of their own runs
PARTITIONS = cde_lane cde_node_store
# (CDE_VIEWS_<block> names another variant's views, for trial runs of the top
# before a partition's final database exists; a signed-off top reads the final
# variants only)
partition_results = $(PROJECT_DIR)/build/$(1)/results/asap7/$(1)/$(or $(CDE_VIEWS_$(1)),$(shell awk '$$1 == "$(1)" {print $$2}' $(PROJECT_DIR)/flow/final_variants.txt),base)
PARTITION_LEFS = $(foreach block,$(PARTITIONS),$(call partition_results,$(block))/$(block).lef)
export SYNTH_BLACKBOXES = $(PARTITIONS)

# keeping hierarchy needs a cost for every black box, which the partitions lack
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/strip_block_parameters.tcl

# sensor: a black box with its own views
SENSOR = $(PROJECT_DIR)/views/droop_thermal_sensor/droop_thermal_sensor

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SENSOR)_SS.lib \
  $(foreach block,$(PARTITIONS),$(call partition_results,$(block))/$(block)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SENSOR)_FF.lib \
  $(foreach block,$(PARTITIONS),$(call partition_results,$(block))/$(block)_fast.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SENSOR)_TT.lib \
  $(foreach block,$(PARTITIONS),$(call partition_results,$(block))/$(block)_typical.lib)

# the partitions' SRAMs are named in their RTL, which synthesis parses for the ports
export ADDITIONAL_LIBS = $(SENSOR)_SS.lib $(foreach sram,fakeram7_64x256 fakeram7_256x32 fakeram_256x128,$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LEFS = $(SENSOR).lef $(wildcard $(PARTITION_LEFS))

# The top's own cells fill 18% of the top logic region, but global placement
# packed them at 48% into its north part, toward the lanes, where M3 and M4
# ran over (run n of the fourth pass, overflow 1,051). At 0.45 they came to
# 45% (run o, 923); at 0.40 to 42% (run q, 523), and the hold repair after
# the tree needed 1,857 cells against 3,473. With the seventh pass's plan
# (band pairs, slot-flag reductions registered), 0.40 left setup -178 ps
# after the tree's repair and overflow 46, 0.38 -8.4 ps and 125, 0.36
# -13.4 ps and 152 (runs g, k and i of the seventh pass); the overflow sits
# at the north strip's port buffers in every one of them
export PLACE_DENSITY = 0.38
# rows start 1.08 um from a partition, so that the 3.78 um north strip
# keeps ten rows for the fabric_in port buffers
export MACRO_ROWS_HALO_Y = 1.08
export MAX_ROUTING_LAYER = M7
export POST_TAPCELL_TCL = $(LEVEL_BUILD)/flop_place.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/cde_top_port_buffers.tcl
# Planned trees for the wide high-fanout nets (flow/scripts/static_trees.tcl):
# placement-time buffering follows a Steiner tree of every load, and the
# core reset ran from the synchronizer to the south-east logic, up the spine
# and back, about 1,000 um to counters 60 um away; 249 of 321 setup misses
# after the tree started there (run v). Rebuilt by place, setup after the
# tree missed on 4 endpoints instead of 181 (run a2 of the sixth pass).
export CDE_STATIC_TREES = 1
# the gates that feed only the result port's space flag stay beside it, in
# the dispatch loop (flow/scripts/pull_cones.tcl)
export CDE_PULL_CONES = u_result.space*

# repair_design buffers the long pass-through and result wires at their
# placement estimate, and some of those buffers land over the partitions
export DETAIL_PLACEMENT_ARGS = -max_displacement {200 200}

# scan: the partitions' chains take 0 to 35; the AXI gate's output is a clock of its own
export SCAN_CHAINS = core_clk:36-37 *u_axi_clock_gate*:38 fabric_clk:39
export SCAN_OUT_GATE = AND2x2_ASAP7_75t_R

# routing
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/scripts/cde_top_fastroute.tcl
# FastRoute leaves M7 over the partitions unused and sends the nets between
# them round through the channels; CUGR routes them straight over on M7
export GLOBAL_ROUTE_ARGS = -use_cugr -congestion_iterations 30 -verbose
# detailed routing runs to completion (the flow's default of 64 passes)

# the sensor's window in the grid, its own supply straps and the bump feed points
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pdn/cde_top_post_pdn.tcl

# finishing: the partitions' own GDS
export ADDITIONAL_GDS = $(foreach block,$(PARTITIONS),$(call partition_results,$(block))/6_final.gds)

# clock tree: the tree builder's latency balancing read the AXI clock's
# gated branches wrongly and delayed them by up to 1 ns (hold -1,167 ps at
# u_regs), so it is left off. After the tree, the partitions hang from the
# root path and the clock gates move up the tree, each padded to the mean
# arrival at the registers (flow/scripts/clock_balance.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" -no_insertion_delay
export CLOCK_BALANCE_PORT = core_clk
export CLOCK_BALANCE_BLOCKS = $(PARTITIONS)
export CLOCK_BALANCE_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_BALANCE_DELAY = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_REACH = 50
# Leaves 100 um or more from their level's node, behind the clock net
# repair's wire buffers, move to a nearer node of that level
# (flow/scripts/clock_rehang.tcl)
export CLOCK_REHANG_REACH = 100
# A leaf whose taps within CLOCK_BALANCE_REACH are all late may take an
# earlier tap up to 150 um away behind a buffer of its own: on run ab's
# placement the tree load port registers then read +27.3 ps against the
# mean on placement estimates, against +59.8 ps with neither step
export CLOCK_BALANCE_FEED_REACH = 150
# Clock leaves whose sinks read over 75 ps at SS (about 60 ps at TT, the
# clock slew limit) are resized or split in the tree stage until they read
# 65 ps (flow/scripts/clock_split.tcl).
export CLOCK_SPLIT_CORNER = slow
export CLOCK_SPLIT_LIMIT = 75
export CLOCK_SPLIT_TARGET = 65
export CLOCK_SPLIT_BUFFERS = BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_SPLIT_MAX = 4
# Repair after the tree, with buffer removal off: it took out the center
# channel repeaters of the wires shared by lanes 1 and 3, and nothing
# repaired the slew of the wires that were left.
export POST_CTS_REPAIR_DESIGN = 1
export SKIP_BUFFER_REMOVAL = 1
# repair after global routing buffers long wires over the partitions, where
# the legalizer finds no row (DPL-0036); timing is repaired after the tree
export SKIP_INCREMENTAL_REPAIR = 1
# Hold at the port registers: the input budgets count from a reference
# register's clock pin, and OCV (5% each way) takes no common path off
# between it and the port register, so each input bit needs about 10% of
# the insertion delay (some 37 ps at FF) in delay cells. With HB1xp67 alone
# that was three or four cells a bit, 1,400 of them beside the west pins
# (run q); with the larger delay cells freed, the tree stage's hold repair
# put in 1,090 cells against 1,857 (run s).
export CDE_HOLD_CELLS = */HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*
# hold: the shift paths between neighbouring flops need one delay cell at 8
# ps of margin and two at 15, and the center channel has rows for one
export HOLD_SLACK_MARGIN = 8
