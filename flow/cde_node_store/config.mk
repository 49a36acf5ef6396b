export DESIGN_NAME = cde_node_store
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  cde_pkg.sv \
  cde_clock_gate.sv \
  cde_sram_256x128.sv \
  cde_store_secded_encoder.sv \
  cde_store_secded_decoder.sv \
  cde_store_request_queue.sv \
  cde_store_bank.sv \
  cde_store_crossbar.sv \
  cde_store_load_path.sv \
  cde_node_store.sv)

# three flavours gave 40% SLVT after synthesis, and the paths here have room
export ASAP7_USE_VT = LVT RVT

export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef

export PLACE_DENSITY = 0.50
export MAX_ROUTING_LAYER = M6

# scan: every flop is on core_clk
export SCAN_CHAINS = core_clk:0-3
