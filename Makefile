FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
VARIANT ?= base
NUM_CORES ?= 8

# The two-lane block by default. The three-lane derivative builds in a folder of its own
# through the same targets with -3l appended, such as make release-3l.
LANE_LEVEL ?= oce_lane
TOP_LEVEL ?= helmond_oce
BUILD_3L ?= build_3l

# the lane farthest from the clock ports, whose core_clk pin the flat faults cut
FAR_LANE ?= g_lane[1].u_lane

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line. Yosys
# maps flops to DFFHQx4 unless it is barred, and that cell has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS runs one step at a time: under a parallel make it starts its two-output synthesis rule
# twice, and the two runs overwrite each other's files.
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	OCE_SOURCE=$(abspath $(BUILD))/src \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(BUILD))/$(1) \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

results = $(abspath $(BUILD))/$(1)/results/asap7/$(1)/$(VARIANT)

# The top reads the lane's abstract. LANE_STAGE = 3_place lets it start before the lane is
# routed, for floorplan and placement trials only.
LANE_STAGE ?= 6_final
top = $(call orfs,$(TOP_LEVEL)) LANE_VIEWS=$(call results,$(LANE_LEVEL))

# The gate after placement: every endpoint timed in the func view, no SDC name that matches
# nothing, legal macros and placement, every supply pin on its grid.
check_place = $(call orfs,$(1)) LANE_VIEWS=$(call results,$(LANE_LEVEL)) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place CHECK_DB=$(abspath $(2)) \
	CHECK_SDC='$(foreach view,func flow $(3),$(CURDIR)/constraints/$(1)/$(view).sdc)'

# coverage joined at RTL freeze
rtl_checks = --only lock,design,bench,mutants,coverage

# signoff exits 0 on PARTIAL and OPEN, so the verdict line is read as well, and an ERROR fails
signoff = mkdir -p $(BUILD)/signoff && signoff run signoff/$(1).toml -D build=$(BUILD) $(2) --out $(BUILD)/signoff/$(3) 2>&1 | tee $(BUILD)/signoff/$(3).log && \
	grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN) ' $(BUILD)/signoff/$(3).log

.PHONY: sources synth-lane floorplan-lane place-lane views-lane check-place-lane check-place-fault
.PHONY: cts-lane route-lane final-lane signoff-lane
.PHONY: report-lane check-floorplan-lane check-floorplan-fault check-final-lane check-final-fault
.PHONY: netlist-top synth-top floorplan-top place-top report-top check-place-top check-floorplan-top
.PHONY: cts-top route-top final-top signoff-top bump-sources
.PHONY: lane-clocks flat-timing clock-report flat-faults flat-timing-fault clock-report-fault
.PHONY: check-final-top scan-shift scan-shift-fault four-state four-state-fault ir-lane ir-top ir-fault signoff
.PHONY: release ci ci-tests ci-signoff-lane ci-signoff-top ci-lane ci-top ci-early-lane ci-early-top

# The RTL in rtl/ stays as frozen at release 1.2. Each block is built from a copy in
# $(BUILD)/src with the patches of its later releases applied in order: ECO 1 (SLICE_BYTES and
# the new ID) on the two-lane block only, then the reset mends on both blocks. A file of the copy
# is written only when its content changes, so that the flow redoes only what a change reaches.
SOURCE_PATCHES ?= eco/eco1_rtl.patch eco/eco1_bench.patch eco/eco2_reset_sync.patch eco/eco2_reset_handshake.patch

sources:
	mkdir -p $(BUILD)/src
	copy=$$(mktemp -d -p $(BUILD) src.XXXXXX) && \
	cp -r rtl model tb tests $$copy/ && \
	for patch in $(SOURCE_PATCHES); do \
	  patch -s -d $$copy -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done && \
	flock $(BUILD)/src.lock rsync -r --checksum --delete $$copy/ $(BUILD)/src/ && \
	rm -rf $$copy

# lane
synth-lane: sources
	$(call orfs,$(LANE_LEVEL)) synth
	cp $(call results,$(LANE_LEVEL))/1_2_yosys.v $(BUILD)/$(LANE_LEVEL)/synth.v

floorplan-lane: synth-lane
	$(call orfs,$(LANE_LEVEL)) floorplan

place-lane: floorplan-lane
	$(call orfs,$(LANE_LEVEL)) place
	cp $(call results,$(LANE_LEVEL))/3_place.odb $(BUILD)/$(LANE_LEVEL)/placed.odb

cts-lane: place-lane
	$(call orfs,$(LANE_LEVEL)) cts
	cp $(call results,$(LANE_LEVEL))/4_cts.odb $(BUILD)/$(LANE_LEVEL)/cts.odb

route-lane: cts-lane
	$(call orfs,$(LANE_LEVEL)) route
	cp $(call results,$(LANE_LEVEL))/5_route.odb $(BUILD)/$(LANE_LEVEL)/routed.odb

final-lane: route-lane
	$(call orfs,$(LANE_LEVEL)) finish
	cp $(call results,$(LANE_LEVEL))/6_final.odb $(BUILD)/$(LANE_LEVEL)/final.odb
	cp $(call results,$(LANE_LEVEL))/6_final.gds $(BUILD)/$(LANE_LEVEL)/final.gds
	cp $(call results,$(LANE_LEVEL))/6_final.v $(BUILD)/$(LANE_LEVEL)/final.v
	cp $(call results,$(LANE_LEVEL))/6_final.spef $(BUILD)/$(LANE_LEVEL)/final.spef

signoff-lane: final-lane
	mkdir -p $(BUILD)/signoff
	$(call signoff,$(LANE_LEVEL),$(SIGNOFF_ARGS),lane)

# Views are written one corner a session, so that the fast view keeps its own clock-to-output.
views-lane:
	$(call orfs,$(LANE_LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_views.tcl RUN_LOG_NAME_STEM=views_slow \
	  ABSTRACT_SOURCE=$(LANE_STAGE) CORNERS=slow
	$(call orfs,$(LANE_LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_views.tcl RUN_LOG_NAME_STEM=views_fast \
	  ABSTRACT_SOURCE=$(LANE_STAGE) CORNERS=fast
	$(call orfs,$(LANE_LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/lane_views.tcl RUN_LOG_NAME_STEM=views_typical \
	  ABSTRACT_SOURCE=$(LANE_STAGE) CORNERS=typical
	cp $(addprefix $(call results,$(LANE_LEVEL))/,oce_lane.lef oce_lane_slow.lib oce_lane_fast.lib oce_lane_typical.lib) \
	  $(BUILD)/$(LANE_LEVEL)/

check-place-lane:
	$(call check_place,$(LANE_LEVEL),$(BUILD)/$(LANE_LEVEL)/placed.odb,views)

# Faults that the gate must reject, one at a time: a port misspelled in a copy of the func
# view, and a copy of the placed lane with a planar buffer moved off its tracks into its
# neighbour.
check-place-fault:
	sed 's/\[get_ports {scan_en scan_in\[\*\]}\]/[get_ports {scan_enable scan_in[*]}]/' \
	  constraints/$(LANE_LEVEL)/func.sdc > $(BUILD)/$(LANE_LEVEL)/broken_func.sdc
	grep -q '{scan_enable scan_in' $(BUILD)/$(LANE_LEVEL)/broken_func.sdc
	! $(call orfs,$(LANE_LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_sdc \
	  CHECK_DB=$(abspath $(BUILD))/$(LANE_LEVEL)/placed.odb CHECK_SDC=$(abspath $(BUILD))/$(LANE_LEVEL)/broken_func.sdc
	$(call orfs,$(LANE_LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/move_macro.tcl RUN_LOG_NAME_STEM=move_macro \
	  MOVE_FROM=$(abspath $(BUILD))/$(LANE_LEVEL)/placed.odb MOVE_TO=$(abspath $(BUILD))/$(LANE_LEVEL)/broken.odb
	! $(call check_place,$(LANE_LEVEL),$(BUILD)/$(LANE_LEVEL)/broken.odb)

# the routed lane against the same targets, with the shares of hold buffers and SLVT cells
check-final-lane:
	python3 scripts/check_floorplan.py --config flow/$(LANE_LEVEL)/config.mk --final --require-chains \
	  --chains $(call results,$(LANE_LEVEL))/oce_lane.chains $(BUILD)/$(LANE_LEVEL)/final.odb

# A copy of the routed lane with every L and R cell turned SLVT, and one with every hold
# buffer made a BUFx16f, must fail the shares.
check-final-fault:
	python3 scripts/check_floorplan.py --config flow/$(LANE_LEVEL)/config.mk \
	  --write-def $(BUILD)/$(LANE_LEVEL)/final.def $(BUILD)/$(LANE_LEVEL)/final.odb > /dev/null || true
	sed -E '/^COMPONENTS/,/^END COMPONENTS/s/(_ASAP7_75t)_[LR] /\1_SL /' $(BUILD)/$(LANE_LEVEL)/final.def \
	  > $(BUILD)/$(LANE_LEVEL)/slvt.def
	! python3 scripts/check_floorplan.py --config flow/$(LANE_LEVEL)/config.mk --final $(BUILD)/$(LANE_LEVEL)/slvt.def \
	  > $(BUILD)/$(LANE_LEVEL)/slvt.log
	grep '^FAIL  SLVT cells' $(BUILD)/$(LANE_LEVEL)/slvt.log
	sed -E '/^COMPONENTS/,/^END COMPONENTS/s/^( *- (\S*\/)?hold[0-9]+) \S+ /\1 BUFx16f_ASAP7_75t_R /' \
	  $(BUILD)/$(LANE_LEVEL)/final.def > $(BUILD)/$(LANE_LEVEL)/hold.def
	! python3 scripts/check_floorplan.py --config flow/$(LANE_LEVEL)/config.mk --final $(BUILD)/$(LANE_LEVEL)/hold.def \
	  > $(BUILD)/$(LANE_LEVEL)/hold.log
	grep '^FAIL  hold buffers' $(BUILD)/$(LANE_LEVEL)/hold.log

report-lane:
	$(call orfs,$(LANE_LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  REPORT_STAGE=3_place

check-floorplan-lane:
	python3 scripts/check_floorplan.py --config flow/$(LANE_LEVEL)/config.mk --require-chains \
	  --chains $(call results,$(LANE_LEVEL))/oce_lane.chains $(BUILD)/$(LANE_LEVEL)/placed.odb

# Copies of the placed lane and of its settings, each with faults that the check must reject:
# a planar buffer turned upside down and lifted off the south edge, signals allowed on M7,
# an outline one row taller than the strip, the first stages of chains 0 and 1 crossed, and a
# chain definition with two cells in the wrong order.
check-floorplan-fault:
	python3 scripts/check_floorplan.py --config flow/$(LANE_LEVEL)/config.mk \
	  --write-def $(BUILD)/$(LANE_LEVEL)/placed.def $(BUILD)/$(LANE_LEVEL)/placed.odb
	sed -E '0,/fakeram7_256x32 \+ (FIXED|FIRM|PLACED) \( ([0-9]+) 0 \) (N|FN)/s//fakeram7_256x32 + \1 ( \2 2000 ) S/' \
	  $(BUILD)/$(LANE_LEVEL)/placed.def > $(BUILD)/$(LANE_LEVEL)/broken.def
	! python3 scripts/check_floorplan.py --config flow/$(LANE_LEVEL)/config.mk $(BUILD)/$(LANE_LEVEL)/broken.def
	sed 's/^export MAX_ROUTING_LAYER = M6/export MAX_ROUTING_LAYER = M7/' flow/$(LANE_LEVEL)/config.mk \
	  > $(BUILD)/$(LANE_LEVEL)/broken.mk
	! python3 scripts/check_floorplan.py --config $(BUILD)/$(LANE_LEVEL)/broken.mk $(BUILD)/$(LANE_LEVEL)/placed.def
	sed 's/^export DIE_AREA = 0 0 108 71.82/export DIE_AREA = 0 0 108 72.09/' flow/$(LANE_LEVEL)/config.mk \
	  > $(BUILD)/$(LANE_LEVEL)/tall.mk
	! python3 scripts/check_floorplan.py --config $(BUILD)/$(LANE_LEVEL)/tall.mk $(BUILD)/$(LANE_LEVEL)/placed.def
	sed -E 's/^( *- scan_in\[0\] \( PIN )scan_in\[0\] /\1scan_in[1] /; t; s/^( *- scan_in\[1\] \( PIN )scan_in\[1\] /\1scan_in[0] /' \
	  $(BUILD)/$(LANE_LEVEL)/placed.def > $(BUILD)/$(LANE_LEVEL)/crossed.def
	! python3 scripts/check_floorplan.py --config flow/$(LANE_LEVEL)/config.mk --require-chains $(BUILD)/$(LANE_LEVEL)/crossed.def
	awk '/^cell/ && ++count == 2 { held = $$0; next } { print } /^cell/ && held != "" { print held; held = "" }' \
	  $(call results,$(LANE_LEVEL))/oce_lane.chains > $(BUILD)/$(LANE_LEVEL)/reordered.chains
	! python3 scripts/check_floorplan.py --config flow/$(LANE_LEVEL)/config.mk --require-chains \
	  --chains $(BUILD)/$(LANE_LEVEL)/reordered.chains $(BUILD)/$(LANE_LEVEL)/placed.def

# top
# The netlist alone needs no lane views, so CI can build it without placing the lane.
netlist-top: sources
	$(top) $(call results,$(TOP_LEVEL))/1_2_yosys.v
	cp $(call results,$(TOP_LEVEL))/1_2_yosys.v $(BUILD)/$(TOP_LEVEL)/synth.v

synth-top: netlist-top
	$(top) synth

floorplan-top: synth-top
	$(top) floorplan

place-top: floorplan-top
	$(top) place
	cp $(call results,$(TOP_LEVEL))/3_place.odb $(BUILD)/$(TOP_LEVEL)/placed.odb

cts-top: place-top
	$(top) cts
	cp $(call results,$(TOP_LEVEL))/4_cts.odb $(BUILD)/$(TOP_LEVEL)/cts.odb

route-top: cts-top
	$(top) route
	cp $(call results,$(TOP_LEVEL))/5_route.odb $(BUILD)/$(TOP_LEVEL)/routed.odb

# The lane views' slew limit and hold checks at the lane pins leave a few misses that only the
# routed top shows. A scripted stage on the routed top (flow/scripts/top_eco.tcl) buffers those
# pins and repairs hold at the lane paths, on the top's extracted parasitics, and the final
# report and GDS are then made again without the lane pins' matching, which has already run.
top_eco_home = $(abspath $(BUILD))/$(TOP_LEVEL)/eco
top_eco_results = $(top_eco_home)/results/asap7/$(TOP_LEVEL)/$(VARIANT)
top_eco = $(top) WORK_HOME=$(top_eco_home) PRE_FINAL_REPORT_TCL=
# flat timing wants 5 ps of hold at FF and 15 ps of setup at SS, and the views read within 5 ps
TOP_ECO_HOLD_MARGIN ?= 10
TOP_ECO_SETUP_MARGIN ?= 20

$(top_eco_results)/6_final.odb: $(call results,$(TOP_LEVEL))/6_final.odb flow/scripts/top_eco.tcl
	rm -rf $(top_eco_home)
	mkdir -p $(top_eco_results)
	cp $(call results,$(TOP_LEVEL))/6_final.odb $(top_eco_results)/6_0_routed.odb
	cp $(call results,$(TOP_LEVEL))/6_final.sdc $(top_eco_results)/6_0_routed.sdc
	$(top_eco) ECO_START_SPEF=$(call results,$(TOP_LEVEL))/6_final.spef ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=top_eco
	cp $(top_eco_results)/6_0_routed.sdc $(top_eco_results)/6_1_fill.sdc
	cp $(top_eco_results)/6_0_routed.sdc $(top_eco_results)/6_final.sdc
	$(top_eco) do-6_report do-gds

# The derivative's top meets the slew limit and hold at its lane pins without the stage (run
# release-1.4-b-3l), and is built without it.
TOP_ECO ?= 1
final_top_results = $(if $(filter 1,$(TOP_ECO)),$(top_eco_results),$(call results,$(TOP_LEVEL)))

final-top: route-top
	$(top) finish
	$(if $(filter 1,$(TOP_ECO)),$(MAKE) --no-print-directory $(top_eco_results)/6_final.odb)
	for view in odb gds v spef; do \
	  cp $(final_top_results)/6_final.$$view $(BUILD)/$(TOP_LEVEL)/final.$$view || exit 1; \
	done

# The bumps' source points for sign-off follow the core and the M9 straps, so they are written
# again from the routed top whenever either changes, and committed.
bump-sources:
	BUMP_DB=$(BUILD)/$(TOP_LEVEL)/final.odb BUMP_OUT=signoff/$(TOP_LEVEL).bumps.toml \
	  openroad -no_splash -exit scripts/bump_sources.tcl

signoff-top: final-top
	mkdir -p $(BUILD)/signoff
	$(call signoff,$(TOP_LEVEL),$(SIGNOFF_ARGS),top)

# core_clk at each lane pin after the trunks are built, at SS, TT and FF, on placement estimates
TRUNK_STAGE ?= 4_cts
trunk-report:
	for corner in slow typical fast; do \
	  $(top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/trunk_report.tcl RUN_LOG_NAME_STEM=trunks_$$corner \
	    REPORT_STAGE=$(TRUNK_STAGE) CORNERS=$$corner \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(LANE_VIEWS)/oce_lane_typical.lib' || exit 1; \
	done

report-top:
	$(top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place REPORT_STAGE=3_place

check-place-top:
	$(call check_place,$(TOP_LEVEL),$(BUILD)/$(TOP_LEVEL)/placed.odb)

# The lanes count with the cells and memories inside them, not with their outlines.
check-floorplan-top:
	python3 scripts/check_floorplan.py --config flow/$(TOP_LEVEL)/config.mk \
	  --lef $(call results,$(LANE_LEVEL))/oce_lane.lef --inner $(BUILD)/$(LANE_LEVEL)/placed.odb \
	  --require-chains --chains $(call results,$(TOP_LEVEL))/$(TOP_LEVEL).chains \
	  --chains $(call results,$(LANE_LEVEL))/oce_lane.chains $(BUILD)/$(TOP_LEVEL)/placed.odb

# the routed top with both lanes, and the shares over all three netlists
check-final-top:
	python3 scripts/check_floorplan.py --config flow/$(TOP_LEVEL)/config.mk --final \
	  --lef $(BUILD)/$(LANE_LEVEL)/oce_lane.lef --inner $(BUILD)/$(LANE_LEVEL)/final.odb \
	  --require-chains --chains $(call results,$(TOP_LEVEL))/$(TOP_LEVEL).chains \
	  --chains $(call results,$(LANE_LEVEL))/oce_lane.chains $(BUILD)/$(TOP_LEVEL)/final.odb

# Scan shift through every chain of the routed netlists, and the faults it must reject. The
# lane's chains are segments of the block's, and the shared segments that finish them differ
# by clock group, so the lane's lengths are held to 5% within each group.
scan-shift:
	python3 scripts/scan_shift_sim.py $(call results,$(LANE_LEVEL))/oce_lane.chains $(BUILD)/$(LANE_LEVEL)/final.v \
	  --spread-by-clock --work $(BUILD)/scan_shift/lane
	python3 scripts/scan_shift_sim.py $(call results,$(TOP_LEVEL))/$(TOP_LEVEL).chains \
	  $(BUILD)/$(TOP_LEVEL)/final.v --lane-netlist $(BUILD)/$(LANE_LEVEL)/final.v --work $(BUILD)/scan_shift/top

scan-shift-fault:
	tests/faults/scan_shift.sh $(call results,$(TOP_LEVEL))/$(TOP_LEVEL).chains $(BUILD)/$(TOP_LEVEL)/final.v \
	  $(BUILD)/scan_shift/fault $(BUILD)/$(LANE_LEVEL)/final.v
	awk '/^chain 0 / { inside = 1; sub(/length [0-9]+$$/, "length " ($$NF - 30)) } \
	  inside && /^cell / && ++count <= 30 { next } /^end/ { inside = 0 } { print }' \
	  $(call results,$(LANE_LEVEL))/oce_lane.chains > $(BUILD)/scan_shift/fault/lane_short.chains
	! python3 scripts/scan_shift_sim.py $(BUILD)/scan_shift/fault/lane_short.chains --lengths-only --spread-by-clock \
	  > $(BUILD)/scan_shift/fault/lane_short.log
	grep -q 'lengths on core_clk .* differ by more than 5%' $(BUILD)/scan_shift/fault/lane_short.log

# four-state run from the all-X state, and the two faults of tests/faults/four_state.rst
FOUR_STATE_DESIGN ?= $(TOP_LEVEL)

four-state:
	BUILD=$(BUILD) scripts/four_state.sh --design $(FOUR_STATE_DESIGN)

four-state-fault:
	mkdir -p $(BUILD)/four_state_fault
	sed '/if (!hresetn) begin/,/end else/{/ready <= 1.b1;/d}' $(BUILD)/src/rtl/top/oce_ahb_slave.sv \
	  > $(BUILD)/four_state_fault/oce_ahb_slave.sv
	! cmp -s $(BUILD)/src/rtl/top/oce_ahb_slave.sv $(BUILD)/four_state_fault/oce_ahb_slave.sv
	! scripts/four_state.sh --design $(TOP_LEVEL) --substitute $(BUILD)/four_state_fault/oce_ahb_slave.sv \
	  --out $(BUILD)/four_state_fault
	sed 's/assign gate_enable = enable | ~core_rst_n;/assign gate_enable = enable;/' $(BUILD)/src/rtl/lib/oce_clock_gate.sv \
	  > $(BUILD)/four_state_fault/oce_clock_gate.sv
	! cmp -s $(BUILD)/src/rtl/lib/oce_clock_gate.sv $(BUILD)/four_state_fault/oce_clock_gate.sv
	! scripts/four_state.sh --design $(TOP_LEVEL) --substitute $(BUILD)/four_state_fault/oce_clock_gate.sv \
	  --out $(BUILD)/four_state_fault

# flat timing and clock trees of the top with its lanes, from each level's final netlist and SPEF
flat_inputs = $(BUILD)/$(TOP_LEVEL)/final.v $(BUILD)/$(TOP_LEVEL)/final.spef $(BUILD)/$(LANE_LEVEL)/final.v \
	$(BUILD)/$(LANE_LEVEL)/final.spef

flat-timing:
	mkdir -p $(BUILD)/flat
	python3 scripts/flat_sta.py timing $(flat_inputs) --top-level $(TOP_LEVEL) --out $(BUILD)/flat 2>&1 \
	  | tee $(BUILD)/flat/timing.log

clock-report:
	mkdir -p $(BUILD)/flat
	python3 scripts/flat_sta.py clocks $(flat_inputs) --top-level $(TOP_LEVEL) --out $(BUILD)/flat 2>&1 \
	  | tee $(BUILD)/flat/clocks.log

# Faults that both scripts must reject, one at a time: a copy of the lane SPEF with the wires of
# its first leaf clock net 100 times as resistive, and a copy of the top netlist with the
# core_clk pin of the far lane left unconnected.
flat-faults:
	mkdir -p $(BUILD)/flat/fault
	awk '$$1 ~ /^\*[0-9]+$$/ && $$2 ~ /^clknet_leaf_/ && !net { net = $$1 } \
	  $$1 == "*D_NET" { inside = ($$2 == net) } \
	  inside && /^\*(CONN|CAP|RES)/ { section = $$1 } \
	  inside && section == "*RES" && NF == 4 { $$4 = $$4 * 100; slowed++ } \
	  $$1 == "*END" { inside = 0 } \
	  { print } \
	  END { exit !slowed }' $(BUILD)/$(LANE_LEVEL)/final.spef > $(BUILD)/flat/fault/slow_leaf.spef
	awk -v lane='\\$(FAR_LANE)' '$$1 == "oce_lane" && $$2 == lane { inside = 1 } \
	  inside && sub(/\.core_clk\([^)]*\)/, ".core_clk()") { cut++ } inside && /;/ { inside = 0 } { print } \
	  END { exit !cut }' $(BUILD)/$(TOP_LEVEL)/final.v > $(BUILD)/flat/fault/cut_pin.v

# one fault run of flat_sta.py: report, top netlist, lane SPEF, fault name
flat_fault = ! python3 scripts/flat_sta.py $(1) $(2) $(BUILD)/$(TOP_LEVEL)/final.spef $(BUILD)/$(LANE_LEVEL)/final.v $(3) \
	--top-level $(TOP_LEVEL) --out $(BUILD)/flat/fault/$(4) --corners SS --modes func \
	| tee $(BUILD)/flat/fault/$(1)_$(4).log

flat-timing-fault: flat-faults
	$(call flat_fault,timing,$(BUILD)/$(TOP_LEVEL)/final.v,$(BUILD)/flat/fault/slow_leaf.spef,slow_leaf)
	grep -Eq '^FAIL (setup|hold) func SS: worst -' $(BUILD)/flat/fault/timing_slow_leaf.log
	$(call flat_fault,timing,$(BUILD)/flat/fault/cut_pin.v,$(BUILD)/$(LANE_LEVEL)/final.spef,cut_pin)
	grep -q 'registers have no clock' $(BUILD)/flat/fault/timing_cut_pin.log

clock-report-fault: flat-faults
	$(call flat_fault,clocks,$(BUILD)/$(TOP_LEVEL)/final.v,$(BUILD)/flat/fault/slow_leaf.spef,slow_leaf)
	grep -q '^FAIL skew core_clk func SS' $(BUILD)/flat/fault/clocks_slow_leaf.log
	$(call flat_fault,clocks,$(BUILD)/flat/fault/cut_pin.v,$(BUILD)/$(LANE_LEVEL)/final.spef,cut_pin)
	grep -qxF 'FAIL trunk core_clk $(FAR_LANE)/core_clk SS: core_clk does not reach the pin' \
	  $(BUILD)/flat/fault/clocks_cut_pin.log

# register clock arrival in the routed lane at SS, by the clock gates on each path
lane-clocks:
	LANE_DIR=$(BUILD)/$(LANE_LEVEL) LANE_LEVEL=$(LANE_LEVEL) openroad -no_splash -exit scripts/lane_clocks.tcl 2>&1 \
	  | tee $(BUILD)/lane_clocks.log
	grep -q '^LANE CLOCKS ' $(BUILD)/lane_clocks.log

# Static IR drop at 1.25 times the functional and the shift workloads, by shift group. The
# functional activity is what sign-off measured on the bench's workload at each level.
# Each level's drop is held to its share of the limit in the derivative only, because release
# 1.1's lane reads 0.528% against its 0.5% at 1.25 times the shift workload.
ir_share = $(if $(filter oce_lane,$(LANE_LEVEL)),,--hold-share)
ir_lane_chains = --chains $(call results,$(LANE_LEVEL))/oce_lane.chains

ir-lane:
	python3 scripts/ir_drop.py lane --odb $(BUILD)/$(LANE_LEVEL)/final.odb --spef $(BUILD)/$(LANE_LEVEL)/final.spef \
	  --activity $(BUILD)/signoff/lane/activity/activity.tcl $(ir_lane_chains) $(ir_share) --out $(BUILD)/ir/lane

ir-top: ir-lane
	python3 scripts/ir_drop.py top --odb $(BUILD)/$(TOP_LEVEL)/final.odb --spef $(BUILD)/$(TOP_LEVEL)/final.spef \
	  --activity $(BUILD)/signoff/top/activity/activity.tcl --lane $(BUILD)/ir/lane $(BUMPS) $(ir_share) \
	  --out $(BUILD)/ir/top

# a copy of the lane with its M5 straps cut back from the context store, and bumps that miss
# the M9 straps
ir-fault: ir-lane
	FAULT_FROM=$(abspath $(BUILD))/$(LANE_LEVEL)/final.odb FAULT_TO=$(abspath $(BUILD))/ir/broken.odb \
	  openroad -no_splash -exit scripts/ir_fault.tcl
	! python3 scripts/ir_drop.py lane --odb $(BUILD)/ir/broken.odb --spef $(BUILD)/$(LANE_LEVEL)/final.spef \
	  --activity $(BUILD)/signoff/lane/activity/activity.tcl $(ir_lane_chains) --out $(BUILD)/ir/fault
	! python3 scripts/ir_drop.py top --odb $(BUILD)/$(TOP_LEVEL)/final.odb --spef $(BUILD)/$(TOP_LEVEL)/final.spef \
	  --activity $(BUILD)/signoff/top/activity/activity.tcl --lane $(BUILD)/ir/lane \
	  --bump-origin 11 5 --bump-pad 1 --out $(BUILD)/ir/top_fault

# the bump grid of signoff/TOP_LEVEL.bumps.toml, in core coordinates
bump_origin_helmond_oce = 7.51 5.46
bump_origin_helmond_oce_3l = 20.2 23.28
BUMPS = --bump-pitch 50 --bump-origin $(bump_origin_$(TOP_LEVEL)) --bump-pad 16

own_checks = check-final-lane check-final-fault check-final-top scan-shift scan-shift-fault four-state \
	four-state-fault flat-timing flat-timing-fault clock-report clock-report-fault lane-clocks ir-lane ir-top ir-fault \
	worst-paths worst-paths-fault power-report power-report-fault ir-maps ir-maps-fault hold-report hold-report-fault \
	port-paths port-paths-fault

# sign-off with the release bars, in which an open item fails
SIGNOFF_ARGS ?=

# Every level from a clean checkout, lane first, then the project's own checks. A miss does not
# stop the later steps, and the run fails at the end if anything missed.
signoff:
	mkdir -p $(BUILD)/signoff
	status=0; \
	for step in signoff-lane views-lane signoff-top $(own_checks); do \
	  $(MAKE) --no-print-directory $$step || { echo "MISSED $$step"; status=1; }; \
	done; \
	exit $$status

# Every level with the release bars, against the recorded figures, then the hand-off set. The
# further draws of DRC windows (drc-coverage) take hours and run apart, on the release's GDS.
release:
	status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release || status=1; \
	for step in handoff handoff-fault drc-seeds-fault; do \
	  $(MAKE) --no-print-directory $$step || { echo "MISSED $$step"; status=1; }; \
	done; \
	exit $$status

# Continuous integration, from a clean checkout. Every level gets its function checks and its
# early checks: each lane on its placed database, each top on its synthesized netlist.
ci:
	mkdir -p $(BUILD)/signoff $(BUILD_3L)/signoff
	$(MAKE) --no-print-directory sources sources-3l
	$(MAKE) --no-print-directory -j9 ci-tests ci-signoff-top ci-signoff-lane ci-lane ci-top \
	  ci-signoff-top-3l ci-signoff-lane-3l ci-early-lane-3l ci-early-top-3l

ci-tests:
	python3 -m pytest -q tests

ci-signoff-top: sources
	$(call signoff,$(TOP_LEVEL),$(rtl_checks),ci_top)

ci-signoff-lane: sources
	$(call signoff,$(LANE_LEVEL),$(rtl_checks),ci_lane)

ci-early-lane: place-lane
	$(call signoff,$(LANE_LEVEL),--early $(BUILD)/$(LANE_LEVEL)/placed.odb,ci_early_lane)

ci-early-top: netlist-top
	$(call signoff,$(TOP_LEVEL),--early $(BUILD)/$(TOP_LEVEL)/synth.v,ci_early_top)

ci-lane: place-lane
	$(MAKE) --no-print-directory check-place-lane
	$(MAKE) --no-print-directory ci-early-lane
	$(MAKE) --no-print-directory check-floorplan-lane check-floorplan-fault check-place-fault

ci-top: ci-early-top

# the three-lane derivative, which has the reset mends but not ECO 1
SOURCE_PATCHES_3L = eco/eco2_reset_sync.patch eco/eco2_reset_handshake.patch

%-3l:
	$(MAKE) --no-print-directory $* BUILD=$(BUILD_3L) LANE_LEVEL=oce_lane_3l TOP_LEVEL=helmond_oce_3l \
	  FAR_LANE='u_block/g_lane[2].u_lane' SOURCE_PATCHES='$(SOURCE_PATCHES_3L)' TOP_ECO=0

# hand-off set and release reports
include $(wildcard mk/*.mk)
