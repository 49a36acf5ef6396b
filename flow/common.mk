export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export LEVEL_BUILD = $(PROJECT_DIR)/build/$(DESIGN_NAME)

export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SDC_FILE is gone by the clock tree stage, so the hooks read the constraints under a name of their own
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/$(DESIGN_NAME).sdc
export CDE_SDC = $(SDC_FILE)

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
# typical, only for the partitions' timing views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/set_rc.tcl

# floorplan
-include $(LEVEL_BUILD)/outline.mk
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/check_sdc.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_BUILD)/macro_place.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn/$(DESIGN_NAME).tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(LEVEL_BUILD)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/post_global_place.tcl
# the chains are stitched after port buffering, so their ports get a buffer of their own
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/connect_supplies.tcl
export SKIP_REPORT_METRICS = 1

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0
# hold inside a partition reads a few ps worse when it is timed flat with the top
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = M2

# finishing: no net may share an instance's name in the written netlist
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/unique_net_names.tcl

# finishing: the kit's SRAMs and the sensor come as abstracts only
export GDS_ALLOW_EMPTY = (fakeram.*|droop_thermal_sensor)
