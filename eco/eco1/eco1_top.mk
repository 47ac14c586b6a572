# ECO 1 at the top: release 1.2's routed top with the new ID, the lane's new views and GDS, and
# the top's chain definition written again from the lane's. It runs after the lane's stage,
# whose results stand in $(ECO)/$(LANE_LEVEL) under the file names of $(BUILD)/$(LANE_LEVEL).
ECO_LANE = $(abspath $(ECO))/$(LANE_LEVEL)
ECO_LANE_CHAINS ?= $(call eco_results,$(LANE_LEVEL))/oce_lane.chains
eco_lane_views = $(addprefix $(ECO_LANE)/,oce_lane.lef oce_lane_slow.lib oce_lane_typical.lib oce_lane_fast.lib \
	final.gds final.v)

# The new views read within 5 ps of flat timing at the lane pins. Flat timing wants 5 ps of hold
# at FF and 15 ps of setup at SS, so paths to and from the lanes are held to 10 and 20 ps.
ECO_TOP_HOLD_MARGIN ?= 10
ECO_TOP_SETUP_MARGIN ?= 20

# The release's final report would match the lane pins again by resizing the trunk buffers,
# and the ECO keeps the top's clock tree, so the ECO's report runs without that hook.
eco_top = $(call orfs,$(TOP_LEVEL)) WORK_HOME=$(abspath $(ECO))/$(TOP_LEVEL) LANE_VIEWS=$(ECO_LANE) \
	ADDITIONAL_GDS=$(ECO_LANE)/final.gds PRE_FINAL_REPORT_TCL=
eco_top_results = $(call eco_results,$(TOP_LEVEL))

.PHONY: eco1-top eco1-top-layout eco1-top-chains eco1-top-timing eco1-scan-shift eco1-handoff-chains
.PHONY: eco1-chains-test eco1-chains-fault

eco1-top: eco1-top-layout eco1-top-chains eco1-top-timing

eco1-top-layout: $(call results,$(TOP_LEVEL))/6_final.odb $(BUILD)/$(TOP_LEVEL)/final.spef $(eco_lane_views)
	mkdir -p $(eco_top_results)
	rm -f $(addprefix $(eco_top_results)/,6_1_fill.odb 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds \
	  6_1_merged.gds)
	cp $(call results,$(TOP_LEVEL))/6_final.odb $(eco_top_results)/6_0_release.odb
	cp $(call results,$(TOP_LEVEL))/6_final.sdc $(eco_top_results)/6_0_release.sdc
	$(eco_top) ECO_START_SPEF=$(abspath $(BUILD))/$(TOP_LEVEL)/final.spef ECO_HOLD_MARGIN=$(ECO_TOP_HOLD_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO_TOP_SETUP_MARGIN) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco1_top.tcl RUN_LOG_NAME_STEM=eco1_top
	cp $(eco_top_results)/6_0_release.sdc $(eco_top_results)/6_1_fill.sdc
	cp $(eco_top_results)/6_0_release.sdc $(eco_top_results)/6_final.sdc
	$(eco_top) do-6_report do-gds
	cp $(eco_top_results)/6_final.odb $(ECO)/$(TOP_LEVEL)/final.odb
	cp $(eco_top_results)/6_final.gds $(ECO)/$(TOP_LEVEL)/final.gds
	cp $(eco_top_results)/6_final.v $(ECO)/$(TOP_LEVEL)/final.v
	cp $(eco_top_results)/6_final.spef $(ECO)/$(TOP_LEVEL)/final.spef

eco1-top-chains: $(call results,$(TOP_LEVEL))/$(TOP_LEVEL).chains $(call results,$(LANE_LEVEL))/oce_lane.chains \
	$(ECO_LANE_CHAINS)
	mkdir -p $(eco_top_results)
	python3 scripts/eco_chains.py $(call results,$(TOP_LEVEL))/$(TOP_LEVEL).chains \
	  $(call results,$(LANE_LEVEL))/oce_lane.chains $(ECO_LANE_CHAINS) --out $(eco_top_results)/$(TOP_LEVEL).chains

# Setup at SS and hold at FF on the ECO's SPEF, one corner a session, in each mode. With
# TIMING_TOP=$(BUILD)/$(TOP_LEVEL), ECO_LANE=$(abspath $(BUILD))/$(LANE_LEVEL) and TIMING_NAME=release
# the same report is made of the release, whose folders are only read.
TIMING_TOP ?= $(ECO)/$(TOP_LEVEL)
TIMING_NAME ?= eco1

eco1-top-timing:
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    $(eco_top) OPENROAD_EXE=$$(command -v sta) ECO_MODE=$$mode CORNERS=$$corner \
	      ECO_NETLIST=$(abspath $(TIMING_TOP))/final.v ECO_SPEF=$(abspath $(TIMING_TOP))/final.spef \
	      run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco1_top_timing.tcl RUN_LOG_NAME_STEM=$(TIMING_NAME)_timing_$${mode}_$$corner \
	      || exit 1; \
	  done; \
	done
	grep -h '^ECO ' $(abspath $(ECO))/$(TOP_LEVEL)/logs/asap7/$(TOP_LEVEL)/$(VARIANT)/$(TIMING_NAME)_timing_*.log \
	  | tee $(abspath $(ECO))/$(TOP_LEVEL)/$(TIMING_NAME)_timing.txt

# the chain checks of the release on the ECO's netlists and definitions
eco1-scan-shift:
	$(MAKE) --no-print-directory scan-shift BUILD=$(ECO)

eco1-handoff-chains:
	$(MAKE) --no-print-directory handoff-chains BUILD=$(ECO)

# A lane definition made from the release's, with six stages ahead of each core_clk chain as
# the lane's stage adds them, must give the release's top definition with the same six stages
# ahead of each of the lane segments in top chains 0 to 15.
eco_chains_test = $(abspath $(ECO))/chains_test

eco1-chains-test:
	mkdir -p $(eco_chains_test)
	awk '{ print } /^chain [0-7] / { for (bit = 0; bit < 6; bit++) \
	  printf "cell u_lane_regs/slice_bytes\\[%d\\]$$_DFF_P_\n", 6 * $$2 + bit }' \
	  $(call results,$(LANE_LEVEL))/oce_lane.chains \
	  | awk '/^chain [0-7] / { $$NF += 6 } { print }' > $(eco_chains_test)/lane.chains
	awk '{ print } /^chain ([0-9]|1[0-5]) / { for (bit = 0; bit < 6; bit++) \
	  printf "cell g_lane\\[%d\\].u_lane/u_lane_regs/slice_bytes\\[%d\\]$$_DFF_P_\n", int($$2 / 8), 6 * ($$2 % 8) + bit }' \
	  $(call results,$(TOP_LEVEL))/$(TOP_LEVEL).chains \
	  | awk '/^chain ([0-9]|1[0-5]) / { $$NF += 6 } { print }' > $(eco_chains_test)/expected.chains
	python3 scripts/eco_chains.py $(call results,$(TOP_LEVEL))/$(TOP_LEVEL).chains \
	  $(call results,$(LANE_LEVEL))/oce_lane.chains $(eco_chains_test)/lane.chains --out $(eco_chains_test)/top.chains
	cmp $(eco_chains_test)/expected.chains $(eco_chains_test)/top.chains
	python3 scripts/scan_shift_sim.py $(eco_chains_test)/top.chains $(BUILD)/$(TOP_LEVEL)/final.v --lengths-only

# Faults that the script must reject, one at a time: an old lane definition with two stages of
# chain 2 swapped, so that it no longer matches the top's lane segments, and a new one that
# lacks a flop of the old.
eco1-chains-fault: eco1-chains-test
	awk '/^cell/ && ++count == 1000 { held = $$0; next } { print } /^cell/ && held != "" { print held; held = "" }' \
	  $(call results,$(LANE_LEVEL))/oce_lane.chains > $(eco_chains_test)/swapped.chains
	! cmp -s $(call results,$(LANE_LEVEL))/oce_lane.chains $(eco_chains_test)/swapped.chains
	! python3 scripts/eco_chains.py $(call results,$(TOP_LEVEL))/$(TOP_LEVEL).chains $(eco_chains_test)/swapped.chains \
	  $(eco_chains_test)/lane.chains --out $(eco_chains_test)/fault.chains > $(eco_chains_test)/swapped.log 2>&1
	grep 'match 0 chains' $(eco_chains_test)/swapped.log
	awk '/^cell/ && ++count == 2000 { next } { print }' $(eco_chains_test)/lane.chains \
	  | awk '/^chain 5 / { $$NF -= 1 } { print }' > $(eco_chains_test)/short.chains
	! python3 scripts/eco_chains.py $(call results,$(TOP_LEVEL))/$(TOP_LEVEL).chains \
	  $(call results,$(LANE_LEVEL))/oce_lane.chains $(eco_chains_test)/short.chains \
	  --out $(eco_chains_test)/fault.chains > $(eco_chains_test)/short.log 2>&1
	grep "1 of the old lane's flops are missing" $(eco_chains_test)/short.log
