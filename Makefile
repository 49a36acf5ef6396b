FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

NUM_CORES ?= 4
LEVELS := cde_node_store cde_lane cde_top
BUILD := $(CURDIR)/build
VIEW_SOURCE ?= 6_final
DATABASE ?= 3_place.odb
PYTHON ?= python3

# the platform resets DONT_USE_CELLS in its own config, so the list goes on the
# command line; DFFHQx4 and DFFLQx4 are barred because they have no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# Thread counts. The flow repeats exactly at a fixed thread count (the
# lane's tree-stage database built twice at 8 threads, seventh pass), so
# make signoff (PIN_CORES=1) builds each level at the counts that its final
# database was built with: LEVEL_STAGE_CORES, else LEVEL_CORES. Otherwise
# every step takes NUM_CORES.
PIN_CORES ?= 0
cde_node_store_CORES := 4
cde_lane_CORES := 8
cde_lane_synth_CORES := 6
# The top's layout of the RTL at 529ea61 (sixteenth pass) is built alone
# on the machine after the partitions, so it takes 10 threads to global
# routing and 14 in detailed routing and its ECO rounds (6 and 7 to 8 before);
# its fourth round, made beside a whole run of the third, takes 8.
cde_top_CORES := 10
cde_top_route_CORES := 14
cde_top_eco_CORES := 14
cde_top_eco2_CORES := 14
cde_top_eco3_CORES := 14
cde_top_eco4_CORES := 8
cores = $(if $(filter 1,$(PIN_CORES)),$(or $($(1)_$(2)_CORES),$($(1)_CORES),$(NUM_CORES)),$(NUM_CORES))

# (a later NUM_CORES in the second argument overrides the first)
orfs = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(call cores,$(1),flow) \
	DONT_USE_CELLS='$(DONT_USE)' \
	$(2)

results = $(BUILD)/$(1)/results/asap7/$(1)/base
# the final database, after a scripted ECO where the level has one
variant = $(or $(shell awk '$$1 == "$(1)" {print $$2}' flow/final_variants.txt),base)
final = $(BUILD)/$(1)/results/asap7/$(1)/$(call variant,$(1))
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base
# a variant's database folder
db_dir = $(BUILD)/$(1)/results/asap7/$(1)/$(2)
# A partial sign-off run on a level's variant, whose parasitics an ECO round
# reads: build/signoff_stages/LEVEL-VARIANT
STAGES := $(BUILD)/signoff_stages
stage = $(STAGES)/$(1)-$(2)
stage_spef = slow=$(call stage,$(1),$(2))/parasitics/SS.spef fast=$(call stage,$(1),$(2))/parasitics/FF.spef typical=$(call stage,$(1),$(2))/parasitics/TT.spef

SHARED_RTL := rtl/cde_pkg.sv rtl/cde_clock_gate.sv $(wildcard rtl/cde_sram_*.sv)
cde_node_store_RTL := $(SHARED_RTL) rtl/cde_node_store.sv $(wildcard rtl/cde_store_*.sv)
cde_lane_RTL := $(SHARED_RTL) $(wildcard rtl/cde_lane*.sv)
cde_top_RTL := $(wildcard rtl/*.sv) $(wildcard views/droop_thermal_sensor/*)

# the lane's ECO keeps margins, and its detailed routing starts afresh from the
# guides: routed into the database, a pin without an access point stopped it
# (DRT-1231) and the retry had not converged after 70 minutes
cde_lane_ECO_ARGS := ECO_SETUP_MARGIN=8 ECO_HOLD_MARGIN=6 ECO_REROUTE=all
# the top's ECO routes its changed nets into the routed database; its hold
# margin covers the few ps by which flat timing reads hold worse than the top
# alone; hold takes the delay cells that the tree stage takes
# The top times its edits with placement estimates: with the tree's leaf
# split moved into the tree stage, the global routes' estimate was first
# tried on run t's database and stopped (RSZ-0074, a signal net's guide
# reached 2 of its 3 pins). Port registers more than 35 ps after the mean
# (flow mode, whose mean counts the AXI registers too, about 10 ps later
# than sign-off's) lose the last pad before their leaf. The hold margin is
# 13 ps: with 6, sign-off read hold -2.9 ps at FF on 20 job_data port
# registers that the ECO had read met (run t), since the flow mode's later
# mean moves the port budgets' reference later by about that much; a trial
# at 15 changed 1,167 cells against 425 and still read -12.2 ps itself.
# With 10, sign-off read -0.04 ps at FF on one tree_data register (run u of
# the ninth pass); 13 leaves 3 ps over the measured offset.
cde_top_ECO_ARGS := ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=13 ECO_ESTIMATE=placement ECO_PORT_SKEW_LIMIT=35 \
	ECO_HOLD_CELLS='*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*'

# The top's second round times the first round's database with the
# parasitics of its sign-off run (make signoff runs the parasitics check on
# variant eco first) and routes its changed nets into it. Pass-through spans
# routed off M7 get repeaters along each straight run of M2, M3 or M4 over
# 90 um, about one every 90 um (run ab's second round, with one repeater
# midway along the longest M3 run, left spans that detoured about 400 um
# through the north strip, the upper spine and the center channel up to
# 43.6 ps short at SS). The round no longer balances the port registers'
# clock leaves (ECO_PORT_BRANCH_LIMIT): on run ab (twelfth pass) it picked
# the late leaves but timed its new repeaters' clock nets by placement
# estimates, and routed they took port skew at SS from 72.5 to 84.5 ps;
# their moved cells also cost a pin its access point (DRT-1231), and the
# retry left 80 routing violations.
# It also moves the gates between the sensor's outputs and the flops beside
# it to those flops, with the buffer feeding their reset (ECO_SENSOR_GATES):
# on the top of the mended RTL placement had put them 110 um east, across
# the sensor, and TEMP[0]'s route went round the die's north edge (-641 ps
# at SS into temp_sample_q[0], sixteenth pass).
cde_top_ECO2_ARGS := ECO_SPEF='$(call stage_spef,cde_top,eco)' ECO_SENSOR_GATES=1 \
	ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=13 ECO_ESTIMATE=placement ECO_PORT_SKEW_LIMIT=35 ECO_SPAN_DETOUR=90 ECO_SPAN_LAYERS='M2 M3 M4' \
	ECO_HOLD_CELLS='*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*'
# The top's third round times the second round's database with the
# parasitics of its sign-off run. It repeats only the spans that still miss
# setup (ECO_SPAN_FAILING; run ad's trial third round put 2 repeaters on
# fabric_in[52], -81.4 ps at SS after the second round, and met setup at
# every corner), and the single-load wires of the other paths under 5 ps in
# its own view (ECO_SPAN_SLACK: the first start of the round left
# result_ready to u_result.space at -8.6 ps at SS, 147 ps of it in one 194
# um wire), and the node store's return crossings whose wire left M7
# outside the blocks (ECO_SPAN_CROSSINGS), and puts a delay cell before a
# register that the hold repair leaves short (ECO_HOLD_PAD; fabric_in[16]
# read -0.13 ps at FF, its stage flop's leaf 38.8 ps after the budgets'
# reference leaf, and the repair inserted nothing before it). It also takes
# balance pads out before the partitions' clock pins (ECO_PARTITION_PADS):
# their registers arrive 50 to 88 ps after the top's mean at SS, so read
# flat the stall and result_ready paths from the top into the lanes missed
# (-52.2 ps at SS on run ad's third round); a trial round with one pad fewer
# before lanes 0 and 1 and the node store and three fewer before lanes 2 and
# 3 met flat func setup at SS (+1.3 ps) and left the top's own slack as it
# was (+16.3 / +2.7 ps; fourteenth pass record, Trial of the partition pads).
# The pads go on every register input under 10 ps of hold (ECO_HOLD_PAD_BELOW):
# the fabric_in stage flops lie within 0 to 10 ps at FF, and routing the
# round moved three of them by 4.5 to 9.2 ps (fabric_in[16] +2.7 to -1.9
# ps). Eight paths to each failing endpoint are read for the single-load
# wires (ECO_SPAN_PATHS): result_ready reaches u_result.space by two routes
# with one long wire each, and repeating the worst path's alone left the
# other at -31.9 ps at SS. Those wires take a repeater about every 60 um
# along an L from driver to load (ECO_WIRE_PATH, ECO_WIRE_DETOUR): with one
# on the M4 run alone, the 177 um wire kept 80 ps at SS, and by the routes'
# shapes on M2 to M6 one wire kept 136 um of M6 and M7 between repeaters
# (-18.2 ps). The logic before
# u_result.space, with the flop, moves about 85 um east (ECO_MOVE) to the
# buffers that bring result_ready's three routes and the result port's
# state along the south channel, and the flop to the clock leaf nearest its
# new place (ECO_EARLY_REGISTERS with a window of 60 ps): its outputs have
# 274 ps to spare, the logic's inputs from the west 103 ps and more.
cde_top_ECO3_ARGS := ECO_SPEF='$(call stage_spef,cde_top,eco2)' \
	ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=13 ECO_ESTIMATE=placement ECO_PORT_SKEW_LIMIT=35 ECO_SPAN_DETOUR=90 ECO_SPAN_LAYERS='M2 M3 M4' \
	ECO_SPAN_FAILING=1 ECO_SPAN_SLACK=5 ECO_SPAN_CROSSINGS=1 ECO_HOLD_PAD=1 ECO_HOLD_PAD_BELOW=10 \
	ECO_SPAN_PATHS=8 ECO_WIRE_PATH=1 ECO_WIRE_DETOUR=60 \
	ECO_MOVE='u_result.space*=140,153 _16324_=138,153 _16326_=139,153 _16325_=141,153 _16327_=142,153 \
	_16330_=140,152 _16331_=141,152 _16332_=142,152 place12190=143,152 place12189=143,153 rebuffer21232=137,152 wire16125=150,152' \
	ECO_EARLY_REGISTERS='u_result.space*' ECO_EARLY_WINDOW=60 \
	ECO_PARTITION_PADS='u_lane_0=1 u_lane_1=1 u_lane_2=3 u_lane_3=3 u_node_store=1' \
	ECO_HOLD_CELLS='*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*'
# The fourth round makes its listed edits alone (ECO_REPAIR=none), for flat
# timing, which read the third round at -12.0 ps at SS on result_ready into
# u_result.space and -7.8 ps on disp_pose into lane 3 while the top's own
# sign-off met both (+12.4 and +41.8 ps): the two BUFx6f in series before
# u_result.space and the repeater 23 um after another on result_ready's
# span go (ECO_REMOVE_BUFFERS), and lanes 2 and 3 take back one BUFx4 pad
# each before their clock pins (ECO_CLOCK_PADS). The flop's own clock stays:
# the top's sign-off reads it 31.9 ps after the mean at SS, against 50 ps
# allowed for a port register.
cde_top_ECO4_ARGS := ECO_SPEF='$(call stage_spef,cde_top,eco3)' ECO_ESTIMATE=placement ECO_REPAIR=none \
	ECO_REMOVE_BUFFERS='place12190 place12189 wire21217' \
	ECO_CLOCK_PADS='u_lane_2/core_clk=BUFx4_ASAP7_75t_L u_lane_3/core_clk=BUFx4_ASAP7_75t_L'
# the node store's second round is timed with the flow's own extraction and
# routed afresh from the guides, since routing a few nets into the first
# round's database diverged
cde_node_store_ECO2_ARGS := ECO_HOLD_MARGIN=6 ECO_ESTIMATE=placement ECO_REROUTE=all

cde_node_store_OUTLINE_STATS := cde_node_store cde_lane
cde_lane_OUTLINE_STATS := cde_node_store cde_lane
cde_top_OUTLINE_STATS := cde_node_store cde_lane cde_top

.PHONY: all
all: cde_node_store-place cde_lane-place cde_top-yosys

# per level: synthesis, outline, floorplan with scan swap, macros and pins, placement
define level_rules

$(call results,$(1))/1_2_yosys.v: $$($(1)_RTL) flow/$(1)/config.mk flow/common.mk flow/sdc/$(1).sdc
	$$(call orfs,$(1),clean_synth)
	$$(call orfs,$(1),$$@ NUM_CORES=$$(call cores,$(1),synth))

$(call results,$(1))/1_synth.odb: $(call results,$(1))/1_2_yosys.v
	$$(call orfs,$(1),synth NUM_CORES=$$(call cores,$(1),synth))

.PHONY: $(1)-synth
$(1)-synth: $(call results,$(1))/1_synth.odb
	@$(MAKE) --no-print-directory cells SUMMARY=$(1)

$(BUILD)/$(1)/outline.mk: $(foreach level,$($(1)_OUTLINE_STATS),$(call results,$(level))/1_synth.odb) flow/floorplan/outline.py
	$(PYTHON) flow/floorplan/outline.py $(1) \
		$(foreach level,$($(1)_OUTLINE_STATS),--stat $(level)=$(call reports,$(level))/synth_stat.txt) \
		$(foreach lef,$(wildcard $(call results,cde_lane)/cde_lane.lef $(call results,cde_node_store)/cde_node_store.lef),--lef $(lef)) \
		--out $(BUILD)/$(1)

$(call results,$(1))/2_1_floorplan.odb: $(call results,$(1))/1_synth.odb $(BUILD)/$(1)/outline.mk flow/scripts/scan_swap.tcl flow/scripts/check_sdc.tcl
	$$(call orfs,$(1),do-2_1_floorplan)

$(BUILD)/$(1)/macro_place.tcl: $(call results,$(1))/2_1_floorplan.odb flow/floorplan/place.py
	openroad -python -exit flow/floorplan/place.py $(1) \
		--odb $(call results,$(1))/2_1_floorplan.odb \
		--plan $(BUILD)/$(1)/outline.json \
		--out $(BUILD)/$(1)

.PHONY: $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-finish $(1)-timing $(1)-views $(1)-eco $(1)-eco2 $(1)-eco3 $(1)-eco4
$(1)-floorplan: $(BUILD)/$(1)/macro_place.tcl
	$$(call orfs,$(1),floorplan)

$(1)-place: $(1)-floorplan
	$$(call orfs,$(1),place)

$(1)-cts: $(1)-place
	$$(call orfs,$(1),cts)

$(1)-route: $(1)-cts
	$$(call orfs,$(1),grt)
	$$(call orfs,$(1),route NUM_CORES=$$(call cores,$(1),route))

$(1)-finish: $(1)-route
	$$(call orfs,$(1),finish NUM_CORES=$$(call cores,$(1),route))

# slack and area of a stage's database, with the constraints as committed
$(1)-timing:
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl DATABASE=$$(DATABASE))

# block views for the top, from the database named by VIEW_SOURCE
$(1)-views:
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl VIEW_SOURCE=$$(VIEW_SOURCE) FLOW_VARIANT=$(call variant,$(1)) CORNERS=slow)
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl VIEW_SOURCE=$$(VIEW_SOURCE) FLOW_VARIANT=$(call variant,$(1)) CORNERS=fast)
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl VIEW_SOURCE=$$(VIEW_SOURCE) FLOW_VARIANT=$(call variant,$(1)) CORNERS=typical)

# Scripted ECO on a routed partition, written as the variant eco and timed
# with the parasitics of the partition's last whole sign-off run
$(1)-eco:
	$$(call orfs,$(1),run NUM_CORES=$$(call cores,$(1),eco) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco CORNERS='slow fast typical' ECO_SPEF='$(call stage_spef,$(1),base)' $$($(1)_ECO_ARGS))
	$$(call orfs,$(1),do-6_report NUM_CORES=$$(call cores,$(1),eco) FLOW_VARIANT=eco)
	$$(call orfs,$(1),do-gds NUM_CORES=$$(call cores,$(1),eco) FLOW_VARIANT=eco)

# A second round on the ECO's database, for what its routing moved, with the
# level's own arguments ($(1)_ECO2_ARGS)
$(1)-eco2:
	$$(call orfs,$(1),run NUM_CORES=$$(call cores,$(1),eco2) FLOW_VARIANT=eco2 RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco CORNERS='slow fast typical' ECO_FROM=eco $$($(1)_ECO2_ARGS))
	$$(call orfs,$(1),do-6_report NUM_CORES=$$(call cores,$(1),eco2) FLOW_VARIANT=eco2)
	$$(call orfs,$(1),do-gds NUM_CORES=$$(call cores,$(1),eco2) FLOW_VARIANT=eco2)

# A third round on the second round's database ($(1)_ECO3_ARGS)
$(1)-eco3:
	$$(call orfs,$(1),run NUM_CORES=$$(call cores,$(1),eco3) FLOW_VARIANT=eco3 RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco CORNERS='slow fast typical' ECO_FROM=eco2 $$($(1)_ECO3_ARGS))
	$$(call orfs,$(1),do-6_report NUM_CORES=$$(call cores,$(1),eco3) FLOW_VARIANT=eco3)
	$$(call orfs,$(1),do-gds NUM_CORES=$$(call cores,$(1),eco3) FLOW_VARIANT=eco3)

# A fourth round on the third round's database ($(1)_ECO4_ARGS)
$(1)-eco4:
	$$(call orfs,$(1),run NUM_CORES=$$(call cores,$(1),eco4) FLOW_VARIANT=eco4 RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco CORNERS='slow fast typical' ECO_FROM=eco3 $$($(1)_ECO4_ARGS))
	$$(call orfs,$(1),do-6_report NUM_CORES=$$(call cores,$(1),eco4) FLOW_VARIANT=eco4)
	$$(call orfs,$(1),do-gds NUM_CORES=$$(call cores,$(1),eco4) FLOW_VARIANT=eco4)

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# hand-off to chip integration: each level's GDS, abstract, timing views,
# netlist, parasitics and constraints, the sensor's views, and a manifest
HANDOFF := $(BUILD)/handoff
SENSOR_VIEWS := $(addprefix views/droop_thermal_sensor/droop_thermal_sensor,.lef _SS.lib _TT.lib _FF.lib _stub.v)

.PHONY: handoff $(foreach level,$(LEVELS),$(level)-handoff)
handoff: $(foreach level,$(LEVELS),$(level)-handoff)
	rm -rf $(HANDOFF)/droop_thermal_sensor
	mkdir -p $(HANDOFF)/droop_thermal_sensor
	cp $(SENSOR_VIEWS) $(HANDOFF)/droop_thermal_sensor/
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) $(foreach level,$(LEVELS),--level $(level)=$(call variant,$(level)))

# The parasitics are those of the level's last whole sign-off run, so that
# run must come after the final database is written. The flow's corners
# slow, typical and fast are handed off as SS, TT and FF. The views are
# files of their own (view_rules below): written again here only when the
# final database is newer, since the top's synthesized database, outline
# and whole run depend on the partitions' views.
$(foreach level,$(LEVELS),$(eval $(level)-handoff: $(call final,$(level))/$(level)_typical.lib))
$(foreach level,$(LEVELS),$(level)-handoff): %-handoff:
	rm -rf $(HANDOFF)/$* $(HANDOFF)/manifest.json
	mkdir -p $(HANDOFF)/$*
	cp $(call final,$*)/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(call final,$*)/$*.lef $(HANDOFF)/$*/$*.lef
	cp $(call final,$*)/$*_slow.lib $(HANDOFF)/$*/$*_SS.lib
	cp $(call final,$*)/$*_typical.lib $(HANDOFF)/$*/$*_TT.lib
	cp $(call final,$*)/$*_fast.lib $(HANDOFF)/$*/$*_FF.lib
	cp $(call final,$*)/6_final.v $(HANDOFF)/$*/$*.v
	@for corner in SS TT FF; do \
		spef=$(SIGNOFF_OUT)/$*/parasitics/$$corner.spef; \
		if [ ! -s $$spef ]; then echo "handoff: $$spef is missing; run signoff run signoff/$*.toml first"; exit 1; fi; \
		if [ ! $$spef -nt $(call final,$*)/6_final.odb ]; then echo "handoff: $$spef is older than $(call final,$*)/6_final.odb"; exit 1; fi; \
		echo cp $$spef $(HANDOFF)/$*/$*_$$corner.spef; \
		cp $$spef $(HANDOFF)/$*/$*_$$corner.spef || exit 1; \
	done
	cp flow/sdc/$*.sdc $(HANDOFF)/$*/$*.sdc

# every level from the checkout to GDS, the sign-off runs and the own scripts.
# Each stage is a file: a routed database's GDS, a partial run's parasitics,
# the partitions' views, a whole run's exit code. A stopped make signoff,
# started again in the same checkout and build folder, goes on from the
# first stage whose file is missing or older than its inputs; make -j 3
# builds the two partitions side by side, the lane's ECO round after the
# node store's.
SIGNOFF_OUT := $(BUILD)/signoff
# flags of the whole runs, such as --release or -j 6
SIGNOFF_FLAGS ?=
final_gds = $(call final,$(1))/6_final.gds
PARTIAL_CHECKS := parasitics,slack,clocks,electrical

define stage_rules
# the routed base database: the flow to its last step
$(call db_dir,$(1),base)/6_final.gds: $(BUILD)/$(1)/macro_place.tcl
	$$(MAKE) $(1)-finish
# a partial run on it, for the first ECO round
$(call stage,$(1),base)/parasitics/SS.spef: $(call db_dir,$(1),base)/6_final.gds
	signoff run signoff/$(1).toml -D variant=base --only $(PARTIAL_CHECKS) --out $(call stage,$(1),base) || true
	test -s $$@
# the first ECO round
$(call db_dir,$(1),eco)/6_final.gds: $(call db_dir,$(1),base)/6_final.gds $(call stage,$(1),base)/parasitics/SS.spef flow/scripts/eco.tcl
	$$(MAKE) $(1)-eco
# the whole run, whose exit code is written beside its folder, which it empties
$(SIGNOFF_OUT)/$(1).exit: $(call final_gds,$(1))
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) ; echo $$$$? > $$@
endef
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level))))

# each level's views from its final database (the typical one is written
# last); the top reads the partitions' views, the hand-off every level's
define view_rules
$(call final,$(1))/$(1)_typical.lib: $(call final_gds,$(1))
	$$(MAKE) $(1)-views
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))
PARTITION_VIEWS := $(foreach level,cde_node_store cde_lane,$(call final,$(level))/$(level)_typical.lib)

# the top's database after synthesis (which reads the partitions' Liberty
# and LEF views), its outline, floorplan and whole run wait for the views
$(call results,cde_top)/1_synth.odb: $(PARTITION_VIEWS)
$(BUILD)/cde_top/outline.mk: $(PARTITION_VIEWS)
$(SIGNOFF_OUT)/cde_top.exit: $(PARTITION_VIEWS)

# further rounds: the node store's second, the top's second to fourth, each
# top round after a partial run for the parasitics of the one before
$(call db_dir,cde_node_store,eco2)/6_final.gds: $(call db_dir,cde_node_store,eco)/6_final.gds
	$(MAKE) cde_node_store-eco2
# the lane's ECO routing waits for the node store's rounds, since side by
# side they fill the machine's memory
$(call db_dir,cde_lane,eco)/6_final.gds: | $(call db_dir,cde_node_store,eco2)/6_final.gds
$(call stage,cde_top,eco)/parasitics/SS.spef: $(call db_dir,cde_top,eco)/6_final.gds
	signoff run signoff/cde_top.toml -D variant=eco --only parasitics --out $(call stage,cde_top,eco) || true
	test -s $@
$(call db_dir,cde_top,eco2)/6_final.gds: $(call db_dir,cde_top,eco)/6_final.gds $(call stage,cde_top,eco)/parasitics/SS.spef
	$(MAKE) cde_top-eco2
$(call stage,cde_top,eco2)/parasitics/SS.spef: $(call db_dir,cde_top,eco2)/6_final.gds
	signoff run signoff/cde_top.toml -D variant=eco2 --only parasitics --out $(call stage,cde_top,eco2) || true
	test -s $@
$(call db_dir,cde_top,eco3)/6_final.gds: $(call db_dir,cde_top,eco2)/6_final.gds $(call stage,cde_top,eco2)/parasitics/SS.spef
	$(MAKE) cde_top-eco3
$(call stage,cde_top,eco3)/parasitics/SS.spef: $(call db_dir,cde_top,eco3)/6_final.gds
	signoff run signoff/cde_top.toml -D variant=eco3 --only parasitics --out $(call stage,cde_top,eco3) || true
	test -s $@
$(call db_dir,cde_top,eco4)/6_final.gds: $(call db_dir,cde_top,eco3)/6_final.gds $(call stage,cde_top,eco3)/parasitics/SS.spef
	$(MAKE) cde_top-eco4

.PHONY: signoff
signoff: export PIN_CORES = 1
signoff: $(foreach level,$(LEVELS),$(SIGNOFF_OUT)/$(level).exit)
	status=0; \
	for level in $(LEVELS); do \
		code=$$(cat $(SIGNOFF_OUT)/$$level.exit); \
		echo "$$level: signoff run exit code $$code"; \
		test "$$code" = 0 || status=1; \
	done; \
	$(MAKE) handoff || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# the project's own checks: targets that sign-off does not measure, scan
# shift through every chain, the four-state run and flat timing
TARGET_LEVELS ?= $(LEVELS)

.PHONY: targets scan-sim four-state flat-timing flat-timing-test own-checks
targets:
	bash scripts/targets/run.sh $(TARGET_LEVELS)

scan-sim:
	@status=0; for level in $(LEVELS); do \
		$(PYTHON) scripts/scan_shift_sim.py $$level --out $(BUILD)/scan_sim || status=1; \
	done; exit $$status

four-state:
	$(PYTHON) scripts/four_state_sim.py --out $(BUILD)/four_state

flat-timing:
	FLAT_THREADS=$(NUM_CORES) bash scripts/flat_timing.sh

flat-timing-test:
	FLAT_THREADS=$(NUM_CORES) bash scripts/flat_timing.sh test

# the sensor pins' worst slacks for the sensor note, from the top's sign-off run
.PHONY: sensor-slack
sensor-slack:
	SENSOR_THREADS=$(NUM_CORES) bash scripts/sensor_slack.sh

OWN_CHECKS ?= targets scan-sim four-state flat-timing flat-timing-test
own-checks:
	@echo "own checks: $(or $(OWN_CHECKS),none)"; \
	status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check: FAILED"; status=1; }; \
	done; exit $$status

# the top reads the partitions as black boxes until their abstracts exist
.PHONY: cde_top-yosys
cde_top-yosys: $(call results,cde_top)/1_2_yosys.v

# lane through global placement, with the flow's own checks
.PHONY: ci-flow
ci-flow: cde_lane-floorplan
	$(call orfs,cde_lane,3_3_place_gp)
	$(call orfs,cde_lane,run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl CI_DATABASE=3_3_place_gp.odb)

SUMMARY ?= $(LEVELS)

.PHONY: cells
cells:
	@for level in $(SUMMARY); do \
		stat=$(call reports,$$level)/synth_stat.txt; \
		test -f $$stat || continue; \
		awk -v level=$$level ' \
			/=== design hierarchy ===/ { total = 0; slvt = 0 } \
			$$NF == "cells" && $$1 ~ /^[0-9]+$$/ { total = $$1 } \
			$$NF ~ /_SL$$/ && $$1 ~ /^[0-9]+$$/ { slvt += $$1 } \
			END { printf "%s: %d cells after synthesis, %.1f%% SLVT\n", level, total, 100 * slvt / total }' $$stat; \
	done

# the CI test command
.PHONY: test
test:
	bash scripts/ci_test.sh
