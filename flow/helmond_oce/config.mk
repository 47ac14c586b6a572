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

# floorplan
# The core of 114 x 160 um is set from the measured lane and the planned shared logic at 53%,
# 1.4:1 taller than wide, with a margin of four rows all round. Rows take 2111 sites by 592
# rows of it, 113.994 x 159.84 um.
export DIE_AREA = 0 0 116.16 162.16
export CORE_AREA = 1.08 1.08 115.08 161.08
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

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
