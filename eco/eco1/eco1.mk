# ECO 1 on release 1.2's two-lane block: SLICE_BYTES in each lane and the new ID at the top.
# The frozen flow rebuilds release 1.2 in $(BUILD). The patches in eco/ go onto a copy of the
# sources in $(ECO), and every ECO result is written there. $(ECO) must lie inside the checkout,
# because the ECO's design descriptions name the patched copy by a relative path.
ECO := build_eco1
ECO_SRC = $(ECO)/src

.PHONY: eco1-sources eco1-synth

eco1-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	for patch in $(sort $(wildcard eco/eco1_*.patch)); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done

# the patched RTL through the frozen synthesis settings, the netlist that equivalence proves against
eco_verilog = $(foreach folder,$(1),$(sort $(wildcard $(abspath $(ECO_SRC))/rtl/$(folder)/*.sv)))

eco1-synth: eco1-sources
	$(call orfs,$(LANE_LEVEL)) WORK_HOME=$(abspath $(ECO))/synth/$(LANE_LEVEL) \
	  VERILOG_FILES='$(call eco_verilog,lane lib)' synth
	$(call orfs,$(TOP_LEVEL)) WORK_HOME=$(abspath $(ECO))/synth/$(TOP_LEVEL) LANE_VIEWS=$(call results,$(LANE_LEVEL)) \
	  VERILOG_FILES='$(call eco_verilog,top lib lane)' $(abspath $(ECO))/synth/$(TOP_LEVEL)/results/asap7/$(TOP_LEVEL)/$(VARIANT)/1_2_yosys.v
	mkdir -p $(ECO)/$(LANE_LEVEL) $(ECO)/$(TOP_LEVEL)
	cp $(ECO)/synth/$(LANE_LEVEL)/results/asap7/$(LANE_LEVEL)/$(VARIANT)/1_2_yosys.v $(ECO)/$(LANE_LEVEL)/synth.v
	cp $(ECO)/synth/$(TOP_LEVEL)/results/asap7/$(TOP_LEVEL)/$(VARIANT)/1_2_yosys.v $(ECO)/$(TOP_LEVEL)/synth.v

# The patch's own logic, mapped on the kit's SS cells, with LVT flops as in the lane
eco_patch = $(ECO)/patch
eco_lib = $(FLOW_HOME)/platforms/asap7/lib/NLDM

eco1-patch: eco1-synth
	rm -rf $(eco_patch)
	mkdir -p $(eco_patch)
	cp $(eco_lib)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(eco_patch)/sequential.lib
	for group in SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122; do \
	  zcat $(eco_lib)/asap7sc7p5t_$$group.lib.gz > $(eco_patch)/$$group.lib || exit 1; \
	done
	cp eco/eco1_lane_patch.v eco/eco1_length_adder.v eco/eco1_patch_synth.ys $(eco_patch)/
	cd $(eco_patch) && yosys -q -l synth.log eco1_patch_synth.ys
	python3 scripts/eco_patch_cells.py $(eco_patch)/eco1_lane_patch.json --synth $(ECO)/$(LANE_LEVEL)/synth.v \
	  --prefix u_lane_regs/ --cell-prefix u_lane_regs/eco1 --out $(eco_patch)/lane_cells.tcl

# The lane's ECO on its routed release database, then the flow's final report and GDS. The
# final report's leakage swaps are left out, because they would resize cells that the ECO
# does not touch.
eco_results = $(abspath $(ECO))/$(1)/results/asap7/$(1)/$(VARIANT)
eco_orfs = $(call orfs,$(1)) WORK_HOME=$(abspath $(ECO))/$(1)

ECO_LANE_SETUP_MARGIN ?= 28
ECO_LANE_HOLD_MARGIN ?= 6

eco1-lane-stage:
	rm -rf $(ECO)/$(LANE_LEVEL)/results $(ECO)/$(LANE_LEVEL)/logs $(ECO)/$(LANE_LEVEL)/reports $(ECO)/$(LANE_LEVEL)/objects
	$(call eco_orfs,$(LANE_LEVEL)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco1_lane.tcl RUN_LOG_NAME_STEM=eco1_lane \
	  ECO_START=$(call results,$(LANE_LEVEL)) ECO_PATCH_CELLS=$(abspath $(eco_patch))/lane_cells.tcl \
	  ECO_SETUP_MARGIN=$(ECO_LANE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_LANE_HOLD_MARGIN)
	$(call eco_orfs,$(LANE_LEVEL)) PRE_FINAL_REPORT_TCL= do-6_report do-gds
	for view in odb gds v spef; do \
	  cp $(call eco_results,$(LANE_LEVEL))/6_final.$$view $(ECO)/$(LANE_LEVEL)/final.$$view || exit 1; \
	done

# function checks of the ECO on the patched copy, run in CI
.PHONY: ci-signoff-eco1-lane ci-signoff-eco1-top

ci-signoff-eco1-lane: eco1-sources
	$(call signoff,$(LANE_LEVEL)_eco1,$(rtl_checks),ci_eco1_lane)

ci-signoff-eco1-top: eco1-sources
	$(call signoff,$(TOP_LEVEL)_eco1,$(rtl_checks),ci_eco1_top)

# The ECO's lane views have their checks found again, as the derivative's lane views do. The
# clock ranges hold the slews of the top's trunks at the lane pins, which make port-paths checks.
ECO_LANE_VIEW_CLOCK_SLEW = slow {24 50} typical {22 48} fast {20 46}
ECO_LANE_VIEW_INPUT_SLEW = 160 3

.PHONY: eco1-lane eco1-lane-views eco1 signoff-eco1-lane signoff-eco1-top signoff-eco1 release-eco1

eco1-lane-views:
	$(MAKE) --no-print-directory views-lane BUILD=$(ECO) LANE_VIEW_CLOCK_SLEW='$(ECO_LANE_VIEW_CLOCK_SLEW)' \
	  LANE_VIEW_INPUT_SLEW='$(ECO_LANE_VIEW_INPUT_SLEW)'

eco1-lane: eco1-patch
	$(MAKE) --no-print-directory eco1-lane-stage
	$(MAKE) --no-print-directory eco1-lane-views

eco1: eco1-lane
	$(MAKE) --no-print-directory eco1-top

# sign-off of both ECO levels, with the release databases as the frozen start
eco_signoff = signoff run signoff/$(1).toml -D build=$(BUILD) -D eco=$(ECO) $(SIGNOFF_ARGS) --out $(ECO)/signoff/$(2) 2>&1 \
	| tee $(ECO)/signoff/$(2).log && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN) ' $(ECO)/signoff/$(2).log

signoff-eco1-lane:
	mkdir -p $(ECO)/signoff
	$(call eco_signoff,$(LANE_LEVEL)_eco1,lane)

signoff-eco1-top:
	mkdir -p $(ECO)/signoff
	$(call eco_signoff,$(TOP_LEVEL)_eco1,top)

# both levels and the project's own checks on the ECO's databases
signoff-eco1:
	status=0; \
	for step in signoff-eco1-lane signoff-eco1-top; do \
	  $(MAKE) --no-print-directory $$step || { echo "MISSED $$step"; status=1; }; \
	done; \
	for step in $(own_checks) port-paths; do \
	  $(MAKE) --no-print-directory $$step BUILD=$(ECO) FOUR_STATE_DESIGN=$(TOP_LEVEL)_eco1 || { echo "MISSED $$step"; status=1; }; \
	done; \
	exit $$status

# Release 1.3 from a clean checkout: release 1.2's two-lane databases from the frozen flow, the
# ECO's stages on them, sign-off of both ECO levels with the release bars and the project's own
# checks, then the hand-off set of the ECO'd block. A miss does not stop the later steps.
release-eco1:
	$(MAKE) --no-print-directory final-lane
	$(MAKE) --no-print-directory views-lane
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory eco1
	status=0; \
	$(MAKE) --no-print-directory signoff-eco1 SIGNOFF_ARGS=--release || status=1; \
	for step in handoff handoff-fault drc-seeds-fault; do \
	  $(MAKE) --no-print-directory $$step BUILD=$(ECO) || { echo "MISSED $$step"; status=1; }; \
	done; \
	exit $$status
