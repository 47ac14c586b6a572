FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
VARIANT ?= base
NUM_CORES ?= 8

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line. Yosys
# maps flops to DFFHQx4 unless it is barred, and that cell has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS runs one step at a time: under a parallel make it starts its two-output synthesis rule
# twice, and the two runs overwrite each other's files.
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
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

# The gate after placement: every endpoint timed in the func view, no SDC name that matches
# nothing, legal macros and placement, every supply pin on its grid.
check_place = $(call orfs,$(1)) LANE_VIEWS=$(call results,oce_lane) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place CHECK_DB=$(abspath $(2)) \
	CHECK_SDC='$(foreach view,func flow $(3),$(CURDIR)/constraints/$(1)/$(view).sdc)'

rtl_checks = --only lock,design,bench,mutants

# signoff exits 0 on PARTIAL and OPEN, so the verdict line is read as well, and an ERROR fails
signoff = signoff run signoff/$(1).toml $(2) --out $(BUILD)/signoff/$(3) 2>&1 | tee $(BUILD)/signoff/$(3).log && \
	grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN) ' $(BUILD)/signoff/$(3).log

.PHONY: synth-lane floorplan-lane place-lane views-lane check-place-lane check-place-fault
.PHONY: cts-lane route-lane final-lane signoff-lane
.PHONY: report-lane check-floorplan-lane check-floorplan-fault
.PHONY: netlist-top synth-top floorplan-top place-top report-top check-place-top check-floorplan-top
.PHONY: ci ci-tests ci-signoff-lane ci-signoff-top ci-lane ci-top

# lane
synth-lane:
	$(call orfs,oce_lane) synth
	cp $(call results,oce_lane)/1_2_yosys.v $(BUILD)/oce_lane/synth.v

floorplan-lane: synth-lane
	$(call orfs,oce_lane) floorplan

place-lane: floorplan-lane
	$(call orfs,oce_lane) place
	cp $(call results,oce_lane)/3_place.odb $(BUILD)/oce_lane/placed.odb

cts-lane: place-lane
	$(call orfs,oce_lane) cts
	cp $(call results,oce_lane)/4_cts.odb $(BUILD)/oce_lane/cts.odb

route-lane: cts-lane
	$(call orfs,oce_lane) route
	cp $(call results,oce_lane)/5_route.odb $(BUILD)/oce_lane/routed.odb

final-lane: route-lane
	$(call orfs,oce_lane) finish
	cp $(call results,oce_lane)/6_final.odb $(BUILD)/oce_lane/final.odb
	cp $(call results,oce_lane)/6_final.gds $(BUILD)/oce_lane/final.gds

# The sign-off configuration reads its files from build/oce_lane, whatever BUILD is.
signoff-lane: final-lane
	mkdir -p build/oce_lane $(BUILD)/signoff
	cp $(call results,oce_lane)/1_2_yosys.v build/oce_lane/synth.v
	cp $(call results,oce_lane)/6_final.odb build/oce_lane/final.odb
	cp $(call results,oce_lane)/6_final.gds build/oce_lane/final.gds
	$(call signoff,oce_lane,,lane)

# Views are written one corner a session, so that the fast view keeps its own clock-to-output.
views-lane:
	$(call orfs,oce_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_views.tcl RUN_LOG_NAME_STEM=views_slow \
	  ABSTRACT_SOURCE=$(LANE_STAGE) CORNERS=slow
	$(call orfs,oce_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_views.tcl RUN_LOG_NAME_STEM=views_fast \
	  ABSTRACT_SOURCE=$(LANE_STAGE) CORNERS=fast
	cp $(addprefix $(call results,oce_lane)/,oce_lane.lef oce_lane_slow.lib oce_lane_fast.lib) $(BUILD)/oce_lane/

check-place-lane:
	$(call check_place,oce_lane,$(BUILD)/oce_lane/placed.odb,views)

# Faults that the gate must reject, one at a time: a port misspelled in a copy of the func
# view, and a copy of the placed lane with a planar buffer moved off its tracks into its
# neighbour.
check-place-fault:
	sed 's/\[get_ports {scan_en scan_in\[\*\]}\]/[get_ports {scan_enable scan_in[*]}]/' \
	  constraints/oce_lane/func.sdc > $(BUILD)/oce_lane/broken_func.sdc
	grep -q '{scan_enable scan_in' $(BUILD)/oce_lane/broken_func.sdc
	! $(call orfs,oce_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_sdc \
	  CHECK_DB=$(abspath $(BUILD))/oce_lane/placed.odb CHECK_SDC=$(abspath $(BUILD))/oce_lane/broken_func.sdc
	$(call orfs,oce_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/move_macro.tcl RUN_LOG_NAME_STEM=move_macro \
	  MOVE_FROM=$(abspath $(BUILD))/oce_lane/placed.odb MOVE_TO=$(abspath $(BUILD))/oce_lane/broken.odb
	! $(call check_place,oce_lane,$(BUILD)/oce_lane/broken.odb)

report-lane:
	$(call orfs,oce_lane) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  REPORT_STAGE=3_place

check-floorplan-lane:
	python3 scripts/check_floorplan.py --config flow/oce_lane/config.mk --require-chains \
	  --chains $(call results,oce_lane)/oce_lane.chains $(BUILD)/oce_lane/placed.odb

# Copies of the placed lane and of its settings, each with faults that the check must reject:
# a planar buffer turned upside down and lifted off the south edge, signals allowed on M7,
# an outline one row taller than the strip, the first stages of chains 0 and 1 crossed, and a
# chain definition with two cells in the wrong order.
check-floorplan-fault:
	python3 scripts/check_floorplan.py --config flow/oce_lane/config.mk \
	  --write-def $(BUILD)/oce_lane/placed.def $(BUILD)/oce_lane/placed.odb
	sed -E '0,/fakeram7_256x32 \+ (FIXED|FIRM|PLACED) \( ([0-9]+) 0 \) (N|FN)/s//fakeram7_256x32 + \1 ( \2 2000 ) S/' \
	  $(BUILD)/oce_lane/placed.def > $(BUILD)/oce_lane/broken.def
	! python3 scripts/check_floorplan.py --config flow/oce_lane/config.mk $(BUILD)/oce_lane/broken.def
	sed 's/^export MAX_ROUTING_LAYER = M6/export MAX_ROUTING_LAYER = M7/' flow/oce_lane/config.mk \
	  > $(BUILD)/oce_lane/broken.mk
	! python3 scripts/check_floorplan.py --config $(BUILD)/oce_lane/broken.mk $(BUILD)/oce_lane/placed.def
	sed 's/^export DIE_AREA = 0 0 108 71.82/export DIE_AREA = 0 0 108 72.09/' flow/oce_lane/config.mk \
	  > $(BUILD)/oce_lane/tall.mk
	! python3 scripts/check_floorplan.py --config $(BUILD)/oce_lane/tall.mk $(BUILD)/oce_lane/placed.def
	sed -E 's/^( *- scan_in\[0\] \( PIN )scan_in\[0\] /\1scan_in[1] /; t; s/^( *- scan_in\[1\] \( PIN )scan_in\[1\] /\1scan_in[0] /' \
	  $(BUILD)/oce_lane/placed.def > $(BUILD)/oce_lane/crossed.def
	! python3 scripts/check_floorplan.py --config flow/oce_lane/config.mk --require-chains $(BUILD)/oce_lane/crossed.def
	awk '/^cell/ && ++count == 2 { held = $$0; next } { print } /^cell/ && held != "" { print held; held = "" }' \
	  $(call results,oce_lane)/oce_lane.chains > $(BUILD)/oce_lane/reordered.chains
	! python3 scripts/check_floorplan.py --config flow/oce_lane/config.mk --require-chains \
	  --chains $(BUILD)/oce_lane/reordered.chains $(BUILD)/oce_lane/placed.def

# top
# The netlist alone needs no lane views, so CI can build it without placing the lane.
netlist-top:
	$(top) $(call results,helmond_oce)/1_2_yosys.v
	cp $(call results,helmond_oce)/1_2_yosys.v $(BUILD)/helmond_oce/synth.v

synth-top: netlist-top
	$(top) synth

floorplan-top: synth-top
	$(top) floorplan

place-top: floorplan-top
	$(top) place
	cp $(call results,helmond_oce)/3_place.odb $(BUILD)/helmond_oce/placed.odb

report-top:
	$(top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place REPORT_STAGE=3_place

check-place-top:
	$(call check_place,helmond_oce,$(BUILD)/helmond_oce/placed.odb)

# The lanes count with the cells and memories inside them, not with their outlines.
check-floorplan-top:
	python3 scripts/check_floorplan.py --config flow/helmond_oce/config.mk \
	  --lef $(call results,oce_lane)/oce_lane.lef --inner $(BUILD)/oce_lane/placed.odb \
	  --require-chains --chains $(call results,helmond_oce)/helmond_oce.chains \
	  --chains $(call results,oce_lane)/oce_lane.chains $(BUILD)/helmond_oce/placed.odb

# continuous integration, from a clean checkout
ci:
	mkdir -p $(BUILD)/signoff
	$(MAKE) --no-print-directory -j5 ci-tests ci-signoff-top ci-signoff-lane ci-lane ci-top

ci-tests:
	python3 -m pytest -q tests

ci-signoff-top:
	$(call signoff,helmond_oce,$(rtl_checks),ci_top)

ci-signoff-lane:
	$(call signoff,oce_lane,$(rtl_checks),ci_lane)

ci-lane: place-lane
	$(MAKE) --no-print-directory check-place-lane
	$(call signoff,oce_lane,--early $(BUILD)/oce_lane/placed.odb,ci_early_lane)
	$(MAKE) --no-print-directory check-floorplan-lane check-floorplan-fault check-place-fault

ci-top: netlist-top
	$(call signoff,helmond_oce,--early $(BUILD)/helmond_oce/synth.v,ci_early_top)
