export PLATFORM = asap7
export DESIGN_NAME = oce_lane
export DESIGN_NICKNAME = oce_lane

OCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export OCE_ROOT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(OCE_ROOT)/rtl/lane/*.sv)) \
                       $(sort $(wildcard $(OCE_ROOT)/rtl/lib/*.sv))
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
export POST_DETAIL_PLACE_TCL = $(OCE_ROOT)/flow/scripts/post_detail_place.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
