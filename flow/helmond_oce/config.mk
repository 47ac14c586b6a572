export PLATFORM = asap7
export DESIGN_NAME = helmond_oce
export DESIGN_NICKNAME = helmond_oce

OCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export OCE_ROOT

# the hardened lane, from its own build
export LANE_VIEWS ?= $(OCE_ROOT)/build/oce_lane/results/asap7/oce_lane/base

# synthesis: the lane stays a black box with the ports of its RTL, which slang still elaborates
ifndef OCE_SOURCE
$(error OCE_SOURCE names the patched copy of the sources, such as build/src)
endif
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(OCE_SOURCE)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(OCE_SOURCE)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(OCE_SOURCE)/rtl/lane/*.sv))
export SYNTH_BLACKBOXES = oce_lane
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SDC_FILE = $(OCE_ROOT)/constraints/helmond_oce/flow.sdc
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
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/oce_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/oce_lane_fast.lib
export ADDITIONAL_LEFS = $(LANE_VIEWS)/oce_lane.lef
export ADDITIONAL_GDS = $(LANE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The outline of RTL freeze: 53% of a 1.4:1 core, taller than wide, for the placed cells and
# SRAMs of both levels, 2130 sites by 596 rows, with a margin of four rows all round.
export DIE_AREA = 0 0 117.18 163.08
export CORE_AREA = 1.08 1.08 116.10 162.00
export FOOTPRINT_TCL = $(OCE_ROOT)/flow/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(OCE_ROOT)/flow/scripts/post_floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(OCE_ROOT)/flow/scripts/top_pdn.tcl

# placement
export PLACE_DENSITY = 0.62
# chains are stitched after global placement, so repair buffers the scan nets and legalizes the
# lockup latches; the lane's chain definition comes with its views
export POST_GLOBAL_PLACE_TCL = $(OCE_ROOT)/flow/scripts/scan_stitch_top.tcl
export POST_DETAIL_PLACE_TCL = $(OCE_ROOT)/flow/scripts/post_detail_place.tcl

# clock tree
# The lane trunks are built by hand ahead of the tree and balanced after it, so the tree
# builder gets only the shared and bus registers' nets.
export PRE_CTS_TCL = $(OCE_ROOT)/flow/scripts/top_pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 24 -sink_clustering_max_diameter 25 \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -clk_nets {shared_clock bus_clock}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(OCE_ROOT)/flow/scripts/top_cts.tcl
export TOP_SDC = $(OCE_ROOT)/constraints/helmond_oce/flow.sdc
# Sign-off read hold up to 8 ps short at the lane pins at FF with a margin of 5, and 0.4 ps
# short in capture with 12 (runs top-freeze-1 and 2).
export HOLD_SLACK_MARGIN = 16
# registers stay LVT below this setup slack after the tree, as in the lane
export REGISTER_SETUP_FLOOR = 40
export REGISTER_RVT_FANOUT = 8
# hold at the lanes' data inputs, 6 ps over the margin
export LANE_INPUT_HOLD_MARGIN = 22
# The test inputs select the clock ahead of the reference pins of the port budgets, where the
# flow's own register-to-register report never ends.
export SKIP_REPORT_METRICS = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# The repair after global routing aims further below the slew limit, because the router's
# estimate of a long net's wire can read a quarter under the extraction (lane 0's scan_out[5]
# to the bridge: 19.2 fF against 25.5 fF, 326 ps at the flop's SI pin, run release-1.4-a).
export GLOBAL_ROUTE_SLEW_MARGIN = 30
export PRE_GLOBAL_ROUTE_TCL = $(OCE_ROOT)/flow/scripts/top_pre_global_route.tcl


# finish
# The stock drop analysis of the final report feeds the grid from every top strap and takes the
# memories at their Liberty power, so its figure matches neither sign-off's nor the project's
# analysis at 1.25 times the workload. It is turned off.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
# lane pins matched after routing, then threshold swaps for leakage, as in the lane
export PRE_FINAL_REPORT_TCL = $(OCE_ROOT)/flow/scripts/top_pre_final_report.tcl
export LEAKAGE_SETUP_FLOOR = 25
export LEAKAGE_HOLD_FLOOR = 10
# paths across these ports and pins keep their thresholds
export LEAKAGE_BOUNDARY = node_* code_* g_lane*/node_* g_lane*/code_* g_lane*/cfg_* g_lane*/sts_*
