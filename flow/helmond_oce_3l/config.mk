export PLATFORM = asap7
export DESIGN_NAME = helmond_oce_3l
export DESIGN_NICKNAME = helmond_oce_3l

OCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export OCE_ROOT

# the hardened lane, from its own build
export LANE_VIEWS ?= $(OCE_ROOT)/build_3l/oce_lane_3l/results/asap7/oce_lane_3l/base

# synthesis: the lane stays a black box with the ports of its RTL, which slang still elaborates
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(OCE_ROOT)/rtl/top3l/helmond_oce_3l.sv \
                       $(sort $(wildcard $(OCE_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(OCE_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(OCE_ROOT)/rtl/lane/*.sv))
export SYNTH_BLACKBOXES = oce_lane
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SDC_FILE = $(OCE_ROOT)/constraints/helmond_oce_3l/flow.sdc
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
# 53% of a 1.4:1 core, taller than wide, for the placed cells and SRAMs of both levels with
# three lanes, 2600 sites by 728 rows, with a margin of four rows all round.
export DIE_AREA = 0 0 142.56 198.72
export CORE_AREA = 1.08 1.08 141.48 197.64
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
# Lane 2's pins are 208 um of trunk from the clock pins. On the placed top with release 1.1's
# trunks its core_clk pin came at 144.2 ps at SS against the plan's 145 ps (run top3l-trunks-1),
# where release 1.1 gained 8 to 18 ps more after routing. The top's clock nets are therefore
# routed on M6 and M7, the trunks over two stages get BUFx16f drivers, and the reset
# synchronizer at a trunk's end hangs on the net before the last stage, which took 16 ps at
# that pin for its wire.
export MIN_CLK_ROUTING_LAYER = M6
export CLOCK_WIRE_LAYER = M6
export LONG_TRUNK_MASTER = BUFx16f_ASAP7_75t_SL
export TRUNK_SIDE_LOADS_EARLY = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 24 -sink_clustering_max_diameter 25 \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -clk_nets {u_block/shared_clock u_block/bus_clock}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(OCE_ROOT)/flow/scripts/top_cts.tcl
export TOP_SDC = $(OCE_ROOT)/constraints/helmond_oce_3l/flow.sdc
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
export LEAKAGE_BOUNDARY = node_* code_* *g_lane*/node_* *g_lane*/code_* *g_lane*/cfg_* *g_lane*/sts_*
