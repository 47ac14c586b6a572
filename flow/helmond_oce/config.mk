export PLATFORM = asap7
export DESIGN_NAME = helmond_oce
export DESIGN_NICKNAME = helmond_oce

OCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export OCE_ROOT

# the hardened lane, from its own build
export LANE_VIEWS ?= $(OCE_ROOT)/build/oce_lane/results/asap7/oce_lane/base

# synthesis: the lane stays a black box with the ports of its RTL, which slang still elaborates
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(OCE_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(OCE_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(OCE_ROOT)/rtl/lane/*.sv))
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
export GDS_ALLOW_EMPTY = fake.*

# floorplan: two lanes stacked over the shared strip, port buffer columns on both sides,
# 1.41:1 with the lane outline of the first synthesis
export DIE_AREA = 0 0 122.85 172.8
export CORE_AREA = 0 0.27 122.85 172.53
export FOOTPRINT_TCL = $(OCE_ROOT)/flow/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(OCE_ROOT)/flow/scripts/post_floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(OCE_ROOT)/flow/scripts/top_pdn.tcl

# placement
export PLACE_DENSITY = 0.62

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
