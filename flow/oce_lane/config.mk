export PLATFORM = asap7
export DESIGN_NAME = oce_lane
export DESIGN_NICKNAME = oce_lane

OCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export OCE_ROOT

# synthesis, from the patched copy of the RTL that make writes (OCE_SOURCE)
ifndef OCE_SOURCE
$(error OCE_SOURCE names the patched copy of the sources, such as build/src)
endif
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(OCE_SOURCE)/rtl/lane/*.sv)) \
                       $(sort $(wildcard $(OCE_SOURCE)/rtl/lib/*.sv))
export SDC_FILE = $(OCE_ROOT)/constraints/oce_lane/flow.sdc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# libraries: LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical corner serves only the timing view for power at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The outline is the lane strip of the top's floorplan, 2000 sites by 266 rows. Rows stop one
# row short of the south and north edges, so that no rail lies on the outline and loses its
# vias, while the memories stand on the south edge with their pins on M4 tracks.
export DIE_AREA = 0 0 108 71.82
export CORE_AREA = 0 0.27 108 71.55
export FOOTPRINT_TCL = $(OCE_ROOT)/flow/scripts/lane_floorplan.tcl
export POST_FLOORPLAN_TCL = $(OCE_ROOT)/flow/scripts/post_floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(OCE_ROOT)/flow/scripts/lane_pdn.tcl

# placement
export PLACE_DENSITY = 0.62
# chains are stitched after global placement, so repair buffers the scan nets
export POST_GLOBAL_PLACE_TCL = $(OCE_ROOT)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(OCE_ROOT)/flow/scripts/post_detail_place.tcl

# clock tree
# Buffers and clock gates are SLVT, and the tree builder's delay buffers ahead of the ungated
# registers are trimmed. With LVT buffers the laser table's gated branches took the array_clk
# tree to 223.3 ps at SS against the plan's 210 ps, and the block's core_clk skew to 80.5 ps
# (run release-1.4-a).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CLOCK_GATE_VT = SL
export TRIM_DELAY_BUFFERS = 1
# The stock clusters of about eight registers gave the ungated registers 156 leaf buffers and
# 134 dummy loads. Leaves of up to 24 registers within 25 um need 58 and 12.
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 25
export PRE_CTS_TCL = $(OCE_ROOT)/flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(OCE_ROOT)/flow/scripts/cts.tcl
export LANE_SDC = $(OCE_ROOT)/constraints/oce_lane/flow.sdc
# Hold margin: the 5 ps that sign-off must keep at FF, the largest gap from this stage's estimate
# to sign-off's extraction at endpoints repaired near the margin (6.9 ps, lane-close-2), and
# the 2.3 ps that the lane loses in flat timing (top-close-5).
export HOLD_SLACK_MARGIN = 14.2
# Registers stay LVT on paths with less setup slack than this after the tree. Sign-off read
# setup 19.5 ps below this estimate in lane-close-2, and must keep 15 ps.
export REGISTER_SETUP_FLOOR = 40
export REGISTER_RVT_FANOUT = 8

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# Extraction after detailed routing reads slews about 7% over the global-route estimate, which
# put 337 pins over the slow corner's limit (run lane-route-2); repair leaves a fifth spare.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(OCE_ROOT)/flow/scripts/pre_global_route.tcl

# finish
# The stock drop analysis of the final report feeds the grid from every top strap and takes the
# memories at their Liberty power, so its figure matches neither sign-off's nor the project's
# analysis at 1.25 times the workload. It is turned off.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
# Threshold swaps for leakage keep setup at SS at this floor on the flow's extraction, which read
# the same worst slack as sign-off in lane-close-2. Paths from the lane's inputs lost 6 ps more
# in flat timing than in the lane (trial lane-hold-1), against the specification's 15 ps.
export PRE_FINAL_REPORT_TCL = $(OCE_ROOT)/flow/scripts/pre_final_report.tcl
export LEAKAGE_SETUP_FLOOR = 25
export LEAKAGE_HOLD_FLOOR = 10
# paths across these ports and pins keep their thresholds
export LEAKAGE_BOUNDARY = node_* code_* cfg_* sts_*

# timing views
# write_timing_model finds the check arcs without the derates and at ideal slews, and gives the
# fast view's outputs their latest arrival, so the views read paths into the lane up to 56.5 ps
# (setup, SS) and 20.5 ps (hold, FF) better than flat timing (run record port-views). The
# checks are found again with the derates of ports.sdc, setup at the largest data slew and the
# smallest clock slew and hold the other way round, and the fast view's outputs take the
# earliest arrival (flow/scripts/view_checks.tcl). The clock ranges hold the slews of the top's
# trunks at the lane pins of either block (25.0 to 47.1 ps at SS and 21.2 to 43.3 ps at FF on
# the derivative). The largest data slew becomes each data pin's max_transition, and the
# smallest lies below the 4.5 ps read at a node pin.
export LANE_VIEW_CLOCK_SLEW = slow {24 50} typical {22 48} fast {20 46}
export LANE_VIEW_INPUT_SLEW = 160 3
