FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
VARIANT ?= base
NUM_CORES ?= 8

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line. Yosys
# maps flops to DFFHQx4 unless it is barred, and that cell has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(BUILD))/$(1) \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

results = $(abspath $(BUILD))/$(1)/results/asap7/$(1)/$(VARIANT)

# The top reads the lane's abstract. LANE_STAGE = 3_place lets it start before the lane is
# routed, for floorplan and placement trials only.
LANE_STAGE ?= 6_final
top = $(call orfs,helmond_oce) LANE_VIEWS=$(call results,oce_lane)

.PHONY: synth-lane floorplan-lane place-lane views-lane check-floorplan-lane check-floorplan-fault
.PHONY: synth-top floorplan-top place-top check-floorplan-top

# lane
synth-lane:
	$(call orfs,oce_lane) synth
	cp $(call results,oce_lane)/1_2_yosys.v $(BUILD)/oce_lane/synth.v

floorplan-lane: synth-lane
	$(call orfs,oce_lane) floorplan

place-lane: floorplan-lane
	$(call orfs,oce_lane) place
	cp $(call results,oce_lane)/3_place.odb $(BUILD)/oce_lane/placed.odb

# Views are written one corner a session, so that the fast view keeps its own clock-to-output.
views-lane:
	$(call orfs,oce_lane) ABSTRACT_SOURCE=$(LANE_STAGE) CORNERS=slow do-generate_abstract
	$(call orfs,oce_lane) ABSTRACT_SOURCE=$(LANE_STAGE) CORNERS=fast do-generate_abstract

check-floorplan-lane:
	python3 scripts/check_floorplan.py --config flow/oce_lane/config.mk $(BUILD)/oce_lane/placed.odb

# Copies of the placed lane and of its settings, each with faults that the check must reject:
# a planar buffer turned upside down and lifted off the south edge, and signals allowed on M7.
check-floorplan-fault:
	python3 scripts/check_floorplan.py --config flow/oce_lane/config.mk \
	  --write-def $(BUILD)/oce_lane/placed.def $(BUILD)/oce_lane/placed.odb
	sed -E '0,/fakeram7_256x32 \+ (FIXED|FIRM|PLACED) \( ([0-9]+) 0 \) (N|FN)/s//fakeram7_256x32 + \1 ( \2 2000 ) S/' \
	  $(BUILD)/oce_lane/placed.def > $(BUILD)/oce_lane/broken.def
	! python3 scripts/check_floorplan.py --config flow/oce_lane/config.mk $(BUILD)/oce_lane/broken.def
	sed 's/^export MAX_ROUTING_LAYER = M6/export MAX_ROUTING_LAYER = M7/' flow/oce_lane/config.mk \
	  > $(BUILD)/oce_lane/broken.mk
	! python3 scripts/check_floorplan.py --config $(BUILD)/oce_lane/broken.mk $(BUILD)/oce_lane/placed.def

# top
synth-top:
	$(top) synth
	cp $(call results,helmond_oce)/1_2_yosys.v $(BUILD)/helmond_oce/synth.v

floorplan-top: synth-top
	$(top) floorplan

place-top: floorplan-top
	$(top) place
	cp $(call results,helmond_oce)/3_place.odb $(BUILD)/helmond_oce/placed.odb

# The lanes count with the cells and memories inside them, not with their outlines.
check-floorplan-top:
	python3 scripts/check_floorplan.py --config flow/helmond_oce/config.mk \
	  --lef $(call results,oce_lane)/oce_lane.lef --inner $(BUILD)/oce_lane/placed.odb \
	  $(BUILD)/helmond_oce/placed.odb
