# The derivative's top is the two-lane block's top with the settings below.
include $(dir $(lastword $(MAKEFILE_LIST)))../helmond_oce/config.mk

export DESIGN_NAME = helmond_oce_3l
export DESIGN_NICKNAME = helmond_oce_3l
export LANE_VIEWS = $(OCE_ROOT)/build_3l/oce_lane_3l/results/asap7/oce_lane_3l/base
export VERILOG_FILES := $(OCE_SOURCE)/rtl/top3l/helmond_oce_3l.sv $(VERILOG_FILES)
export SDC_FILE = $(OCE_ROOT)/constraints/helmond_oce_3l/flow.sdc
export TOP_SDC = $(OCE_ROOT)/constraints/helmond_oce_3l/flow.sdc

# floorplan
# 53% of a 1.4:1 core, taller than wide, for the placed cells and SRAMs of both levels with
# three lanes, 2600 sites by 728 rows, with a margin of four rows all round.
export DIE_AREA = 0 0 142.56 198.72
export CORE_AREA = 1.08 1.08 141.48 197.64

# placement
export POST_GLOBAL_PLACE_TCL = $(OCE_ROOT)/flow/scripts/top_post_global_place.tcl

# clock tree
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 24 -sink_clustering_max_diameter 25 \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -clk_nets {u_block/shared_clock u_block/bus_clock}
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
# Lane pins are matched after routing under the plan's 145 ps. The two-lane limit of 115 ps
# stopped every swap here, and lane 1's pins stayed 11.4 ps off their aim at FF, which flat
# timing read as -7.0 ps of hold between them (run top3l-over2). Under a flat limit of 142 ps
# lane 0's array_clk pin already stood at 148.9 ps, so no swap was allowed, and its pins stayed
# 9.2 ps off their aim: flat hold +1.1 ps at FF, and the clock report read 153.7 ps against 145
# (run release-1.2-a). The matching therefore speeds up a pin past the limit first, and counts
# with each pin what the clock report reads inside the lane beyond it, 4.2 to 4.5 ps behind
# array_clk and 5.8 to 6.5 ps behind core_clk (the delay buffer hung on that pin 19 um inside),
# measured in run release-1.2-a, under a limit 1 ps inside the plan's.
export LANE_PIN_LIMIT = 144
export LANE_PIN_INSIDE = core_clk 6.5 array_clk 4.5
export LANE_PIN_OVER_LIMIT = 1

# routing
# The global router may route over the lanes on M7, which their abstract leaves free
# (flow/scripts/top_pre_global_route.tcl).
export ROUTE_OVER_LANES = 1

# finish
# paths across these ports and pins keep their thresholds
export LEAKAGE_BOUNDARY = node_* code_* *g_lane*/node_* *g_lane*/code_* *g_lane*/cfg_* *g_lane*/sts_*
